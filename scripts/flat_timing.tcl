set unconstrained_limit 0               ;# endpoints with no check

if {[catch {
  source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

  # ENDPOINTS
  # The clock gates' SE pins freed by the session are held still by the
  # tester and have no input delay.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set lines [split [sta::redirect_string_end] \n]
  set free_pins [lmap pin $gate_pins {get_full_name $pin}]
  set listed {}
  set spare_pins 0
  foreach line $lines {
    if {[regexp {^  (\S+)$} $line -> name] && $name ni $free_pins} {
      # Spare flops have their clock tied off, and the floorplan check
      # holds their ties, so their pins are counted apart.
      if {[string match spare_* [lindex [split $name /] end-1]]} {
        incr spare_pins
        continue
      }
      lappend listed $name
    }
  }
  puts "spare flop pins without a clock: $spare_pins"

  # check_setup also lists an endpoint reached only from an unclocked input,
  # even where the SDC bounds that path. Such an endpoint is bounded, not
  # unconstrained, when every path into it starts at a port that the SDC
  # bounds with set_max_delay -ignore_clock_latency and frees of hold, and
  # its worst setup path is timed against that bound.
  set bounded {}
  set unconstrained {}
  foreach name $listed {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set starts {}
    foreach path_end [find_timing_paths -to $endpoint -path_delay max -unconstrained -endpoint_path_count 100 -unique_paths_to_endpoint] {
      lappend starts [get_full_name [[[$path_end path] start_path] pin]]
    }
    set starts [lsort -unique $starts]
    set timed [find_timing_paths -to $endpoint -path_delay max]
    set foreign [lmap start $starts {expr {$start in $asynchronous_ports ? [continue] : $start}}]
    if {[llength $starts] > 0 && [llength $foreign] == 0 && [llength $timed] == 1 && [$timed is_path_delay]} {
      lappend bounded [list $name [join $starts ,] [expr {1e12 * [$timed slack]}]]
    } else {
      lappend unconstrained $name
    }
  }
  puts "endpoints bounded by the SDC from [join $asynchronous_ports {, }]: [llength $bounded]"
  foreach item $bounded {
    puts [format "  %s from %s, slack %.1f ps" {*}$item]
  }
  puts "unconstrained endpoints: [llength $unconstrained] (limit $unconstrained_limit)"
  foreach name [lrange $unconstrained 0 19] {
    puts "  $name"
  }

  # SLACK
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "flat %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
      $setup [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      $hold [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    if {$setup < 0} {
      lappend failures [format "setup %.1f ps at %s" $setup $corner]
    }
    if {$hold < 0} {
      lappend failures [format "hold %.1f ps at %s" $hold $corner]
    }
  }
  if {[llength $unconstrained] > $unconstrained_limit} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
  }

  # PATHS
  # Endpoints inside each copy form a group of their own, so the end report
  # gives the worst path into each copy beside the top's clock groups.
  foreach copy $copy_names {
    group_path -name $copy -to [get_cells $copy/*]
  }
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  report_checks -path_delay max -scenes $slow -group_path_count 1 -format end
  report_checks -path_delay min -scenes $fast -group_path_count 1 -format end
  if {[llength $copies] > 0} {
    set boundary [get_pins -of_objects $copies]
    puts "paths across the $partition boundary"
    report_checks -path_delay max -scenes $slow -through $boundary -group_path_count 10 -sort_by_slack -format summary
    report_checks -path_delay min -scenes $fast -through $boundary -group_path_count 10 -sort_by_slack -format summary
    report_checks -path_delay max -scenes $slow -through $boundary -format full_clock_expanded -fields {fanout capacitance slew}
    report_checks -path_delay min -scenes $fast -through $boundary -format full_clock_expanded -fields {fanout capacitance slew}
  }
  report_checks -path_delay max -scenes $slow -format full_clock_expanded -fields {fanout capacitance slew}
  report_checks -path_delay min -scenes $fast -format full_clock_expanded -fields {fanout capacitance slew}

  if {[llength $failures] > 0} {
    error [join $failures ", "]
  }
} message]} {
  puts "flat timing $mode [join $corners /]: FAIL ($message)"
  exit 1
}
puts "flat timing $mode [join $corners /]: PASS"
