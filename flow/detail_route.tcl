source [file join [file dirname [info script]] common.tcl]

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
open_checkpoint [file join $build_dir global_route.odb] $sdc_file

# DETAILED ROUTE
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -output_maze [file join $report_dir maze.log] \
  -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so the check is run for the record and there is nothing to repair.
check_antennas -report_file [file join $report_dir antennas.rpt]

# ROUTER CHECKS
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "router violations: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db [file join $build_dir routed.odb]
