source [file join [file dirname [info script]] common.tcl]

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read on the routed wires' extracted parasitics, both corners.
# Cells are resized and buffers added where setup or hold still misses, only
# the nets whose pins changed lose their wires, and the router finishes
# them. Every cell that was there before keeps its place: unchanged cells
# are locked around legalization. Where nothing misses, the routed database
# passes through unchanged.
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
open_checkpoint [file join $build_dir routed.odb] $sdc_file
set block [ord::get_db_block]

# Parasitics are extracted, written and read back for each corner, as the
# final report reads them; read in place they gave slack far from it.
define_process_corner -ext_model_index 0 X
proc extract {} {
  global kit_dir build_dir corners
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  set spef [file join $build_dir eco.spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  global corners
  set misses 0
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      $setup [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      $hold [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    if {$setup < 0 || $hold < 0} {
      set misses 1
    }
  }
  return $misses
}

extract
# Misses are judged as sign-off's modes see them: the scan enable held at 0
# (functional paths into D) and at 1 (shift paths into SI). With the enable
# free, OpenSTA times both inputs of every scan flop against each other's
# case, which reports hold misses that neither mode has.
set misses 0
foreach {value name} {0 functional 1 shift} {
  set_case_analysis $value [get_ports scan_en]
  set misses [expr {[report_slack "routed, extracted, scan enable $value"] || $misses}]
  report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary \
    > [file join $report_dir eco_before_${name}_setup_ss.rpt]
  report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary \
    > [file join $report_dir eco_before_${name}_hold_ff.rpt]
}
set_case_analysis 0 [get_ports scan_en]

if {!$misses} {
  puts "eco: no timing miss in either case of the scan enable, the routed database is kept"
  write_db [file join $build_dir eco.odb]
  exit
}

# Each instance's master and place before the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
}
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells are legalized; the others are locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of every new, resized or moved cell lose their wires.
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
puts "eco: [llength $changed] cells new, resized or moved, $removed removed, [dict size $nets] nets to reroute"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_eco.rpt] -allow_congestion

# ROUTING OF THE CHANGED NETS
set drc_report [file join $report_dir eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco router violations: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

extract
foreach value {1 0} {
  set_case_analysis $value [get_ports scan_en]
  report_slack "after the ECO, extracted, scan enable $value"
}
report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary \
  > [file join $report_dir eco_after_setup_ss.rpt]
report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary \
  > [file join $report_dir eco_after_hold_ff.rpt]
report_design_area
write_db [file join $build_dir eco.odb]
