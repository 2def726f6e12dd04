set port_share 0.05                     ;# of the period, for port registers around their mean arrival
set cone_limit 1000                     ;# paths read into one output port

proc statistics {instances} {
  global arrival
  set values [lmap instance $instances {set arrival($instance)}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

  # A pin's arrival property is the worst over every loaded corner, so each
  # corner is read in a run of its own.
  if {[llength $corners] != 1} {
    error "one corner per run, CORNER is '$corners'"
  }
  set corner $corners

  # Insertion delay is read without the OCV derates, as the tree was built.
  unset_timing_derate

  # REGISTERS
  # Flops only. The clock gates and the SRAMs are left out, as sign-off
  # leaves out macros.
  set macros {}
  foreach level $levels {
    lappend macros {*}$level_macros($level)
  }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[get_property [get_cells $instance] ref_name] in $macros} {
      continue
    }

    # Spare flops have their clock tied off
    if {[string match spare_* [lindex [split $instance /] end]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      error "$name is clocked by [llength $clocks] clocks"
    }
    set register_clock($instance) [lindex $clocks 0]
    set arrival($instance) [get_property $pin arrival_max_rise]
    lappend registers $instance
  }
  if {[llength $registers] == 0} {
    error "no registers found"
  }

  # PORT REGISTERS
  # Registers that capture from an input port or launch into an output port
  # on a path timed against a clock. A path bounded by set_max_delay from an
  # asynchronous input does not count from the mean arrival, so it is left
  # out.
  set port_register [dict create]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      continue
    }
    set name [get_full_name [$path_end pin]]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[info exists register_clock($instance)]} {
      dict set port_register $instance 1
    }
  }
  set paths_per_port [dict create]
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count $cone_limit -unique_paths_to_endpoint] {
    dict incr paths_per_port [get_full_name [$path_end pin]]
    if {[$path_end is_path_delay]} {
      continue
    }
    set name [get_full_name [[[$path_end path] start_path] pin]]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[info exists register_clock($instance)]} {
      dict set port_register $instance 1
    }
  }
  dict for {port count} $paths_per_port {
    if {$count >= $cone_limit} {
      error "$port has $count or more paths into it, more than are read"
    }
  }
  if {[dict size $port_register] == 0} {
    error "no register on a port path"
  }

  # GROUPS
  # The top's own registers are those outside the partition copies. Port
  # registers are judged for the partition alone, for the top's own (the
  # registers that its sign-off sees) and for the flat design. A copy's own
  # port registers sit on the top's scan paths and are judged within flat.
  if {$top eq $partition} {
    set groups [list $partition]
    set members($partition) $registers
  } else {
    set groups [list $top {*}$copy_names flat]
    foreach group $groups {
      set members($group) {}
    }
    foreach instance $registers {
      set owner $top
      foreach copy $copy_names {
        if {[string match $copy/* $instance]} {
          set owner $copy
        }
      }
      lappend members($owner) $instance
      lappend members(flat) $instance
    }
  }
  set judged [lmap group $groups {expr {$group in $copy_names ? [continue] : $group}}]

  # REPORT
  puts "clock report $mode $corner, $build_root/$top, rising clock arrivals at the flops in ps, without derates"
  puts [format "%-12s %-10s %6s %7s %7s %7s %6s %6s %7s %9s %6s %s" level clock flops min mean max skew \
    "port" spread "from mean" limit ""]
  set worst_lines {}
  set clock_names [lsort -unique [lmap instance $registers {set register_clock($instance)}]]
  foreach clock $clock_names {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$port_share * $period}]
    foreach group $groups {
      set flops [lmap instance $members($group) {expr {$register_clock($instance) eq $clock ? $instance : [continue]}}]
      if {[llength $flops] == 0} {
        continue
      }
      lassign [statistics $flops] low mean high skew
      set line [format "%-12s %-10s %6d %7.1f %7.1f %7.1f %6.1f" $group $clock [llength $flops] $low $mean $high $skew]
      set ports [lmap instance $flops {expr {[dict exists $port_register $instance] ? $instance : [continue]}}]
      if {$group ni $judged || [llength $ports] == 0} {
        puts [format "%s %6d" $line [llength $ports]]
        continue
      }
      lassign [statistics $ports] port_low port_mean port_high spread
      set distance 0.0
      foreach instance $ports {
        set offset [expr {abs($arrival($instance) - $port_mean)}]
        if {$offset >= $distance} {
          set distance $offset
          set farthest $instance
        }
      }
      set verdict [expr {$distance > $limit ? "FAIL" : "PASS"}]
      puts [format "%s %6d %7.1f %9.1f %6.1f %s" $line [llength $ports] $spread $distance $limit $verdict]
      lappend worst_lines [format "  %s %s: farthest %s at %.1f ps, port mean %.1f ps" $group $clock $farthest \
        $arrival($farthest) $port_mean]
      if {$verdict eq "FAIL"} {
        set over {}
        foreach instance $ports {
          set offset [expr {$arrival($instance) - $port_mean}]
          if {abs($offset) > $limit} {
            lappend over [list $instance $offset [expr {abs($offset)}]]
          }
        }
        lappend failures [format "%s %s port registers %.1f ps from their mean, limit %.1f ps, %d of %d over" \
          $group $clock $distance $limit [llength $over] [llength $ports]]
        foreach item [lrange [lsort -real -decreasing -index 2 $over] 0 9] {
          lappend worst_lines [format "    %s %+.1f ps" {*}[lrange $item 0 1]]
        }
      }
    }
  }
  foreach line $worst_lines {
    puts $line
  }

  if {[llength $failures] > 0} {
    error [join $failures ", "]
  }
} message]} {
  puts "clock report $mode $corners: FAIL ($message)"
  exit 1
}
puts "clock report $mode $corners: PASS"
