set liberty $::env(LIBERTY)
set constraints $::env(SDC)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
cd [file dirname [file dirname [file normalize [info script]]]]

# SOC CASE
source flow/libs.tcl
suppress_msg 1212
foreach file [concat [kit_liberty [string toupper $corner]] [list $liberty tests/cases/handoff_soc.v $constraints]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
foreach file [kit_liberty [string toupper $corner]] {
  read_liberty $file
}
read_liberty $liberty
read_verilog tests/cases/handoff_soc.v
if {![link_design -no_black_boxes handoff_soc]} {
  error "handoff_soc does not link"
}
read_sdc $constraints

# LIMITS
report_check_types -max_slew -max_capacitance -violators
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
puts "max slew violations: $slew_count"
puts "max capacitance violations: $capacitance_count"
if {$slew_count > 0 || $capacitance_count > 0} {
  exit 1
}
