source [file join [file dirname [info script]] common.tcl]

if {[llength $corners] != 1} {
  error "abstract views are written one corner per session, CORNERS is $corners"
}
set corner [lindex $corners 0]

# OUTPUT
# The views go to the level's build folder, where the top's flow reads the
# partition's. The hand-off names a folder of its own, so that the flow's
# views keep their dates, and there each session also writes its corner's
# SPEF.
set handoff [info exists ::env(HANDOFF_DIR)]
set view_dir $build_dir
if {$handoff} {
  set view_dir $::env(HANDOFF_DIR)
  file mkdir $view_dir
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the driving cell of the clock port into
# every arc, so the SDC is read with its port driver left out.
set ::port_driver ""
set ::clock_tree_built 1
open_checkpoint [file join $build_dir final.odb] $sdc_file
read_spef [file join $build_dir final.spef]

# VIEWS
# The model includes source latency, which belongs to the level above. The
# functional views keep their names, which the top's flow reads, and a view
# of another mode carries the mode in its name. LEF and parasitics do not
# depend on the mode and come with the functional views only.
set_clock_latency -source 0 [all_clocks]
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set library [file join $view_dir $view_name.lib]
write_timing_model -library_name $view_name $library
puts "wrote $library"

# LEF VIEW
if {$corner eq "ss" && $mode eq "func"} {
  # write_abstract_lef -bloat_occupied_layers covers every layer that the
  # level uses and drops the supply pins with it (M6 in the partition, M9 at
  # the top). The pins are put back from the database, and the cover of their
  # layer is cut around them by its spacing, so that the level above can drop
  # its vias on them.
  set lef [file join $view_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $supply_pin_layers]
  set spacing [expr {[$layer getSpacing] / double($dbu)}]
  set supply_boxes {}
  foreach net {VDD VSS} {
    set rects {}
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        lappend rects "        RECT  [join $rect] ;"
        lappend supply_boxes $rect
      }
    }
    if {[llength $rects] == 0} {
      error "$net has no pin on $supply_pin_layers"
    }
    set port "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n      LAYER $supply_pin_layers ;\n[join $rects \n]\n    END\n  END $net"
    if {![regsub "  PIN $net\n.*?\n  END $net" $text $port text]} {
      error "$lef has no pin $net"
    }
  }

  if {![regexp "(    LAYER $supply_pin_layers ;\n)((?:     RECT \[^\n\]*\n)+)" $text match header cover]} {
    error "$lef has no cover on $supply_pin_layers"
  }
  set cut {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $cover] {
    set keep [lmap box $supply_boxes {
      lassign $box bx0 by0 bx1 by1
      list [expr {$bx0 - $spacing}] [expr {$by0 - $spacing}] [expr {$bx1 + $spacing}] [expr {$by1 + $spacing}]
    }]
    set xs [lsort -real -unique [concat $x0 $x1 {*}[lmap box $keep {expr {max($x0, min($x1, [lindex $box 0]))}}] {*}[lmap box $keep {expr {max($x0, min($x1, [lindex $box 2]))}}]]]
    set ys [lsort -real -unique [concat $y0 $y1 {*}[lmap box $keep {expr {max($y0, min($y1, [lindex $box 1]))}}] {*}[lmap box $keep {expr {max($y0, min($y1, [lindex $box 3]))}}]]]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set xm [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        set ym [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
        set free 1
        foreach box $keep {
          lassign $box bx0 by0 bx1 by1
          if {$xm > $bx0 && $xm < $bx1 && $ym > $by0 && $ym < $by1} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend cut [format "     RECT  %.3f %.3f %.3f %.3f ;" [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
        }
      }
    }
  }
  set text [string map [list $match "$header[join $cut \n]\n"] $text]

  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote $lef"
}

# PARASITICS
# Hand-off only. The kit has one set of extraction rules, so every corner's
# SPEF comes from the same rules as final.spef.
if {$handoff && $mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  set spef [file join $view_dir ${design}_$corner.spef]
  write_spef $spef
  puts "wrote $spef"
}
