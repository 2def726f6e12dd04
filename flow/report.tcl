source [file join [file dirname [info script]] common.tcl]

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
open_checkpoint [file join $build_dir final.odb] $sdc_file
set spef [file join $build_dir final.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# SLACK
set summary [file join $report_dir final_${mode}_[join $corners _].rpt]
set handle [open $summary w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set line [format "final %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  puts $line
  puts $handle $line
}

# CLOCKS
# Slew at the register clock pins, the worst over the corners loaded.
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "final %s, %s: clock slew %.1f ps at %s" $mode [join $corners /] $worst $worst_pin]
puts $line
puts $handle $line
close $handle
report_clock_skew -setup -scenes [lindex $corners 0]
report_clock_skew -hold -scenes [lindex $corners end]
report_clock_min_period

# PATHS
set report [file join $report_dir final_${mode}_[join $corners _]_paths.rpt]
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 30 -sort_by_slack -format summary > $report
report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 30 -sort_by_slack -format summary >> $report
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir final_${mode}_[join $corners _]_electrical.rpt]
report_design_area
