set level $::env(LEVEL)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]
set output [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$level/reports/leakage_final.rpt"}]
source flow/libs.tcl
source [file join $kit_dir liberty_suppressions.tcl]
suppress_message STA 1111
set failures {}

# LIBRARIES
# TT is sign-off's power corner and SS (100 C) the corner of the standby
# budget. The top links each partition copy to the partition's own view,
# whose leakage is left out with the macros.
set level_partitions(attn_engine) {attn_head}
set level_partitions(attn_engine_eco) {attn_head}
set level_macros(attn_engine_eco) $level_macros(attn_engine)
set macros [expr {[info exists level_macros($level)] ? $level_macros($level) : {}}]
set partitions [expr {[info exists level_partitions($level)] ? $level_partitions($level) : {}}]
set corners {tt ss}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  set files [kit_liberty $process]
  foreach macro $macros {
    lappend files [file join $kit_dir lib NLDM $macro.lib]
  }
  foreach partition $partitions {
    lappend files [file join build $partition ${partition}_$corner.lib]
  }
  foreach file $files {
    if {![file exists $file]} {
      error "leakage report: missing library $file"
    }
    read_liberty -corner $corner $file
  }
}

# DESIGN
# A DEF is read with the kit's LEF, as the bad inputs of tests/cases are.
if {![file exists $database]} {
  error "leakage report: missing $database"
}
if {[file extension $database] eq ".def"} {
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs] [lmap macro $macros {file join $kit_dir lef $macro.lef}]] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set ::clock_tree_built 1
if {![file exists $sdc]} {
  error "leakage report: missing $sdc"
}
read_sdc $sdc
set block [ord::get_db_block]

# INSTANCES
# Every instance is a standard cell with a Liberty cell at both corners, a
# macro or partition (a block master), or a physical-only cell (tap, fill).
# Decap cells are spacers in the LEF but hold transistors that leak, and the
# kit has no Liberty for them, so a decap fails the report.
set library_cells {}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach corner $corners {
    if {[string match "*_[string toupper $corner]_*" $name]} {
      foreach cell [get_lib_cells -quiet $name/*] {
        dict set library_cells $corner,[get_name $cell] 1
      }
    }
  }
}
set standard {}
set macro_insts {}
set physical 0
set total 0
set count {L 0 R 0 SL 0}
set area {L 0.0 R 0.0 SL 0.0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  incr total
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macro_insts $inst
    continue
  }
  if {([$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match DECAP* $name])
      || [regexp {^(TAPCELL|FILLER)} $name]} {
    incr physical
    continue
  }
  set missing [lmap corner $corners {expr {[dict exists $library_cells $corner,$name] ? [continue] : $corner}}]
  if {[llength $missing] > 0} {
    dict set failures "no library cell for $name at [join $missing /]" 1
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict set failures "no flavour in the name of $name" 1
    continue
  }
  lappend standard $inst
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set counted [expr {[llength $standard] + [llength $macro_insts] + $physical}]
if {$counted != $total} {
  dict set failures "counted $counted instances of $total" 1
}
if {[tcl::mathop::+ {*}[dict values $count]] != [llength $standard]} {
  dict set failures "the flavour counts don't add up to [llength $standard] standard cells" 1
}

# LEAKAGE
# report_power's own leakage of each instance: the Liberty's state groups
# weighted by the state probabilities that the timer propagates from its
# default input activity, as sign-off's report_power does from the
# workload's. The groups of the design's report must give the same sums.
set activity "OpenSTA default input activity (density 0.1, duty 0.5)"

# The SRAM models have no function, so a cell on their read data gets no
# state probability and reads zero where both of its state groups name its
# pins. Such a cell is counted at the Liberty's state-independent leakage,
# on a line of its own.
proc liberty_leakage {files} {
  set result {}
  foreach file $files {
    set handle [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set cells [regexp -all -indices -inline {\n\s*cell \(([^)]+)\)} $text]
    set groups [regexp -all -indices -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;} $text]
    set group 0
    foreach {whole name} $cells {
      set cell [string range $text {*}$name]
      while {$group < [llength $groups] && [lindex $groups $group 0 0] < [lindex $whole 0]} {
        incr group 2
      }
      if {$group < [llength $groups]} {
        dict set result $cell [expr {[string range $text {*}[lindex $groups [expr {$group + 1}]]] * 1e-12}]
      }
    }
  }
  return $result
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  set state_free [liberty_leakage [kit_liberty [string toupper $corner]]]
  set sum 0.0
  set unpropagated($corner) 0
  set unpropagated($corner,sum) 0.0
  set no_leakage {}
  foreach inst $standard {
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    set value [lindex $power 2]
    set master [[$inst getMaster] getName]
    if {$value <= 0} {
      if {[dict exists $state_free $master] && [dict get $state_free $master] > 0} {
        incr unpropagated($corner)
        set unpropagated($corner,sum) [expr {$unpropagated($corner,sum) + [dict get $state_free $master]}]
      } else {
        dict set no_leakage $master 1
      }
    }
    set sum [expr {$sum + $value}]
  }
  foreach master [dict keys $no_leakage] {
    dict set failures "$master has no leakage at $corner" 1
  }
  set macro_sum 0.0
  foreach inst $macro_insts {
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    set macro_leakage($corner,[$inst getName]) [lindex $power 2]
    set macro_sum [expr {$macro_sum + [lindex $power 2]}]
  }
  set design [sta::design_power $scene]
  set groups [expr {[lindex $design 6] + [lindex $design 10] + [lindex $design 14]}]
  if {abs($groups - $sum) > 1e-3 * max($sum, 1e-12)} {
    dict set failures [format "at %s the instances sum to %.6f mW and the report's groups to %.6f mW" $corner \
      [expr {1e3 * $sum}] [expr {1e3 * $groups}]] 1
  }
  if {abs([lindex $design 18] - $macro_sum) > 1e-3 * max($macro_sum, 1e-12)} {
    dict set failures "at $corner the macros' leakage differs from the report's macro group" 1
  }
  set leakage($corner) [expr {$sum + $unpropagated($corner,sum)}]
  set leakage($corner,macros) $macro_sum
}

# REPORT
set lines {}
lappend lines "# Generated by scripts/leakage_report.tcl from $database with $sdc."
lappend lines ""
lappend lines "Level $level. Leakage is report_power's, per instance, with the $activity."
lappend lines ""
lappend lines [format "%-14s %14s %14s" Corner "Cells (mW)" "Macros (mW)"]
foreach corner $corners label {"TT, 25 C" "SS, 100 C"} {
  lappend lines [format "%-14s %14.4f %14.4f" $label [expr {1e3 * $leakage($corner)}] [expr {1e3 * $leakage($corner,macros)}]]
}
lappend lines ""
lappend lines [format "Cells without a state probability, counted at their Liberty leakage: %d (%.4f mW at TT, %.4f mW at SS)." \
  $unpropagated(tt) [expr {1e3 * $unpropagated(tt,sum)}] [expr {1e3 * $unpropagated(ss,sum)}]]
lappend lines ""
set cells [llength $standard]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
lappend lines [format "%-8s %8s %8s %12s %8s" Flavour Cells Share "Area (um2)" Share]
foreach flavor {L R SL} {
  lappend lines [format "%-8s %8d %7.1f%% %12.1f %7.1f%%" $flavor [dict get $count $flavor] \
    [expr {$cells ? 100.0 * [dict get $count $flavor] / $cells : 0}] [dict get $area $flavor] \
    [expr {$cell_area > 0 ? 100.0 * [dict get $area $flavor] / $cell_area : 0}]]
}
lappend lines [format "%-8s %8d %8s %12.1f" Total $cells "" $cell_area]
lappend lines ""
lappend lines "Instances: $total, of which $cells standard cells, [llength $macro_insts] macros and partitions, $physical taps and fill."
lappend lines ""
lappend lines "Left out as macros and partitions:"
foreach inst $macro_insts {
  lappend lines [format "  %-40s %-18s %10.4f mW at TT %10.4f mW at SS" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    [expr {1e3 * $macro_leakage(tt,[$inst getName])}] [expr {1e3 * $macro_leakage(ss,[$inst getName])}]]
}
lappend lines ""
foreach failure [dict keys $failures] {
  lappend lines "failure: $failure"
}
set verdict [expr {[dict size $failures] ? "FAIL" : "PASS"}]
lappend lines "leakage report $level: $verdict"
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[dict size $failures]} {
  error "leakage report $level: [dict size $failures] failures"
}
