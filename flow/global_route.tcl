source [file join [file dirname [info script]] common.tcl]

# The global router keeps a pointer to the congestion report's name, not a
# copy, so a name given as a temporary value is freed when the command
# returns and a later route writes under stray bytes. The incremental
# route's name is therefore kept in a variable for the session and set
# before -start_incremental. As a fallback, report files written since the
# stage began under another name are found by content and moved to the
# report's place.
proc move_stray_congestion_reports {since target} {
  set found 0
  foreach name [glob -nocomplain -types f -directory [pwd] -tails * .*] {
    if {[file mtime $name] < $since || [file size $name] == 0} {
      continue
    }
    set handle [open $name]
    set head [read $handle 16]
    close $handle
    if {$head eq "violation type: "} {
      file rename -force $name $target
      incr found
    }
  }
  return $found
}

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
set stage_start [clock seconds]
open_checkpoint [file join $build_dir cts.odb] $sdc_file

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that it can't
# resolve, so a written database has none unless the level allows it.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion_report [file join $report_dir congestion.rpt]
set congestion_options {}
if {$allow_congestion} {
  set congestion_options -allow_congestion
}
global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations -verbose {*}$congestion_options

proc report_slack {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
estimate_parasitics -global_routing
report_slack "global route"

# TIMING REPAIR
# Repair on route estimates, then route the nets that it touched again.
# The port nets that cross a partition are held out: the global router
# detours them, since it gives M7 no capacity there, and they get straight
# guides below, so repair would buffer a route that is never built, over
# rows that the partition lacks.
set held_nets {}
foreach {pattern edge} $straight_port_nets {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getNet] ne "NULL" && ![[$term getNet] isDoNotTouch]} {
      lappend held_nets [$term getNet]
    }
  }
}
foreach net $held_nets {
  set_dont_touch [get_nets [$net getName]]
}
free_scan_enable
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold cells are RVT from the start, since they only add delay and RVT
# leaks least, so leakage recovery has none of them to swap. The LVT and
# SLVT buffers are barred for hold repair alone.
set fast_hold_cells [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set_dont_use $fast_hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $fast_hold_cells

set incremental_report [file join $report_dir congestion_incremental.rpt]
grt::set_congestion_report_file $incremental_report
global_route -start_incremental

# SPARE CELLS
# Cells that the tree and the repairs above added beyond the spares' reach
# get a cluster near them, before legalization and the incremental route.
set spare_mode top_up
source [file join [file dirname [info script]] spares.tcl]

if {[info exists legalize_displacement]} {
  detailed_placement -max_displacement $legalize_displacement
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $incremental_report {*}$congestion_options
set stray [move_stray_congestion_reports $stage_start $incremental_report]
puts "congestion report files moved from other names: $stray"
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
  unset_dont_touch [get_nets [$net getName]]
}
check_placement -verbose
global_connect

# Nets that cross a partition to their pins are given straight guides.
source [file join [file dirname [info script]] straight_guides.tcl]
foreach {pattern edge} $straight_port_nets {
  straighten_port_guides $pattern $edge
}

# REPORTS
estimate_parasitics -global_routing
report_slack "after repair"
report_design_area
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
set report [file join $report_dir global_route_setup_ss.rpt]
report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary > $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary > [file join $report_dir global_route_hold_ff.rpt]

write_db [file join $build_dir global_route.odb]
