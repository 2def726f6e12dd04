# Run as: MODE=func sta -no_splash -exit scripts/flat_timing.tcl
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
source flow/libs.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners {ss ff}
set partition_instances {u_head0 u_head1 u_head2 u_head3}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [kit_liberty [dict get {ss SS ff FF} $corner]] [macro_liberty attn_head] [macro_liberty attn_engine]] {
    read_liberty -corner $corner $file
  }
}

# NETLISTS AND PARASITICS
# The partition's netlist takes the place of its timing view, and its
# parasitics are read under each copy.
read_verilog build/attn_head/final.v
read_verilog build/attn_engine/final.v
link_design attn_engine
set ::clock_tree_built 1
read_sdc constraints/attn_engine_$mode.sdc
foreach corner $corners {
  read_spef -corner $corner build/attn_engine/final.spef
  foreach instance $partition_instances {
    read_spef -corner $corner -path $instance build/attn_head/final.spef
  }
}

# SLACK
set failures {}
foreach corner $corners {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  puts [format "flat %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0} {
    lappend failures "setup at $corner"
  }
  if {$hold < 0} {
    lappend failures "hold at $corner"
  }
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format summary
report_checks -path_delay min -scenes ff -group_path_count 10 -format summary
report_checks -path_delay min -scenes ff -format full_clock_expanded
if {[llength $failures] > 0} {
  puts "flat timing fails in mode $mode: [join $failures {, }]"
  exit 1
}
puts "flat timing passes in mode $mode"
