source [file join [file dirname [info script]] common.tcl]

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read on the routed wires' extracted parasitics, both corners.
# Where setup or hold still misses, cells change threshold flavour in place
# (see REPAIR IN PLACE), and timing is read again. Where nothing misses, the
# routed database passes through unchanged.
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
open_checkpoint [file join $build_dir routed.odb] $sdc_file
set block [ord::get_db_block]

# Parasitics are extracted from the routed database in a session of its
# own, because extraction drops the router's patches from the database it
# runs in, and written as SPEF, which is read for each corner, as the final
# report reads it. Threshold flavour swaps below keep every pin and wire, so
# the same SPEF serves after them.
set spef [file join $build_dir eco.spef]
set extract_script [file join $build_dir eco_extract.tcl]
set handle [open $extract_script w]
puts $handle "read_db [file join $build_dir routed.odb]"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]"
puts $handle "write_spef $spef"
close $handle
file delete $spef
exec openroad -exit -no_init -no_splash -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] \
  -log [file join $build_dir eco_extract.log] $extract_script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "extraction wrote no $spef"
}
proc extract {} {
  global spef corners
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

# REPAIR IN PLACE
# Only swaps between threshold flavours of one cell are made, which keep
# every pin where it is, so no wire changes. A repair that moves or adds
# cells needs the nets rerouted, and on the top that stopped in the router
# (checkConnectivity break on net ahb_haddr[2], after the incremental global
# route rebuilt guides over the partitions), so it is not used.
# Setup misses are reported, not repaired: repair_timing, even limited to
# flavour swaps, stopped with a segmentation fault on the extracted routed
# top (signal 11 in its first pass).

# Hold: the cell that drives each failing input takes the next slower
# flavour (SLVT to LVT, LVT to RVT), where the setup of the paths through it
# keeps its margin.
proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}
set swaps 0
set unresolved 0
set kept 0
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  set hold_report [file join $report_dir eco_hold_scan_en_$value.rpt]
  report_checks -path_delay min -scenes ff -group_path_count 10000 -endpoint_path_count 1 -slack_max 0 \
    -format end > $hold_report
  set handle [open $hold_report]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    set pins [get_pins -quiet [lindex $line 0]]
    if {[llength $pins] != 1} {
      incr unresolved
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pins]]]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      incr unresolved
      continue
    }
    set inst [$driver getInst]
    set slower [slower_master [[$inst getMaster] getName]]
    set master [expr {$slower eq "" ? "NULL" : [[ord::get_db] findMaster $slower]}]
    if {$master eq "NULL"} {
      incr kept
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) has no slower flavour"
      continue
    }
    set old [[$inst getMaster] getName]
    set before [sta::worst_slack_scene [sta::find_scene ss] max]
    $inst swapMaster $master
    set after [sta::worst_slack_scene [sta::find_scene ss] max]
    if {$after < min($before, 0.0)} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr kept
      puts "eco: [$inst getName] kept as $old, since $slower made setup worse"
      continue
    }
    incr swaps
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $swaps cells swapped to a slower flavour for hold, $kept drivers with no slower flavour or whose swap hurt setup, $unresolved endpoints whose driver was not found"
if {$unresolved > 0} {
  error "eco: $unresolved hold endpoints could not be traced to their driver"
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
