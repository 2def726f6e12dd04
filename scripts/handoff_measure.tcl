set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set source_root [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "build"}]
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
cd [file dirname [file dirname [file normalize [info script]]]]

# LIBRARIES
# The top reads the partition's hand-off view of the corner, as its
# sign-off reads the flow's view, which has the same arcs.
source flow/libs.tcl
set level_macros(attn_engine_eco) $level_macros(attn_engine)
set level_macros(attn_engine_a1) $level_macros(attn_engine)
suppress_msg 1212
set libraries [concat [kit_liberty [string toupper $corner]] [macro_liberty $level]]
if {$level ne "attn_head"} {
  lappend libraries $::env(PARTITION_VIEWS)/attn_head_$corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    error "missing $library"
  }
  read_liberty $library
}

# DESIGN
set netlist $source_root/$level/final.v
set parasitics $source_root/$level/final.spef
foreach file [list $netlist $parasitics] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_verilog $netlist
set module [expr {$level in {attn_engine_eco attn_engine_a1} ? "attn_engine" : $level}]
if {![link_design -no_black_boxes $module]} {
  error "$level does not link"
}
read_spef $parasitics

# The project SDC places each port budget with at_mean_arrival, which needs
# the tree flag to see propagated clocks.
set ::clock_tree_built 1
read_sdc $constraint_dir/${level}_$mode.sdc

set handle [open $out w]
puts $handle "level $level mode $mode corner $corner"

# CLOCK ARRIVAL
# OpenSTA takes the late arrival of the reference pin for a maximum delay
# and the early one for a minimum delay, so both are written. Sign-off
# leaves the macros out of the mean and finds them in its database, which
# this session has not got, so they are named here.
set macro_names [concat $level_macros($level) [expr {$level eq "attn_head" ? {} : {attn_head}}]]
proc ::clock_arrival::macros {} {
  return $::macro_names
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "$name reaches no register through a built tree"
  }
  set vertex [lindex [[lindex $words 3] vertices] 0]
  set late [dict values [::clock_arrival::edges $vertex rise max]]
  set early [dict values [::clock_arrival::edges $vertex rise min]]
  if {[llength $late] != 1 || [llength $early] != 1} {
    error "$name has no single arrival at its reference pin"
  }
  puts $handle [format "arrival %s %.2f %.2f %.2f %s" $name [expr {1e12 * $late}] [expr {1e12 * $early}] \
    [mean_clock_arrival $name] [get_full_name [lindex $words 3]]]
}

# LEAKAGE
# Standard cells, SRAMs and, at the top, the partitions' own figure.
set power [sta::design_power [lindex [get_scenes] 0]]
set leakage [lindex $power 2]
if {![string is double -strict $leakage] || $leakage <= 0} {
  error "no leakage from the power report: $power"
}
puts $handle [format "leakage %.6g" $leakage]

# INPUT SLEW
# The constants are lifted last, so that a port held by case analysis gets
# its slew too. The slew depends on the port driver and the net alone.
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
foreach port [all_inputs] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  puts $handle [format "slew %s %.2f" [get_full_name $port] $slew]
}
close $handle
puts "wrote $out"
