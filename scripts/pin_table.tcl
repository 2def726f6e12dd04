read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

# PINS BY EDGE
# Each signal pin goes to its nearest die edge, and is ordered west to east
# along the south and north edges, south to north along the west and east.
foreach edge {west north east south} {
  set pins($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "pin $name is not placed"
  }
  set layers {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    set bbox [$bpin getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 - [$die yMin]}]
  }
  set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set position [expr {$edge in {south north} ? $x : $y}]
  lappend pins($edge) [list [expr {$position / $dbu}] $name [lsort -unique $layers]]
}

# RUNS
# Neighbouring bits of one bus that step by one in the same direction make
# one row, written first:last in the edge's order.
set rows {}
foreach edge {west north east south} {
  set run {}
  foreach pin [lsort -real -index 0 $pins($edge)] {
    lassign $pin position name layers
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {[llength $run] > 0} {
      lassign $run run_base run_first run_last run_step run_start run_end run_layers run_count
      set step [expr {$bit eq "" || $run_last eq "" ? 0 : $bit - $run_last}]
      if {$base eq $run_base && $bit ne "" && abs($step) == 1 && ($run_step == 0 || $step == $run_step)} {
        set run [list $base $run_first $bit $step $run_start $position [lsort -unique [concat $run_layers $layers]] [incr run_count]]
        continue
      }
      lappend rows [list $edge {*}$run]
    }
    set run [list $base $bit $bit 0 $position $position $layers 1]
  }
  if {[llength $run] > 0} {
    lappend rows [list $edge {*}$run]
  }
}

# TABLE
set header {Edge Pins Count Layers {From (um)} {To (um)}}
set lines {}
foreach row $rows {
  lassign $row edge base first last step start end layers count
  if {$first eq ""} {
    set label $base
  } elseif {$count == 1} {
    set label "$base\[$first\]"
  } else {
    set label "$base\[$first:$last\]"
  }
  lappend lines [list $edge "``$label``" $count [join $layers ", "] [format %.3f $start] [format %.3f $end]]
}
set widths {}
foreach column [lsearch -all $header *] {
  set size [string length [lindex $header $column]]
  foreach line $lines {
    set size [expr {max($size, [string length [lindex $line $column]])}]
  }
  lappend widths $size
}
set rule [join [lmap size $widths {string repeat = $size}] "  "]
set handle [open $::env(OUT) w]
puts $handle $rule
puts $handle [string trimright [join [lmap text $header size $widths {format %-${size}s $text}] "  "]]
puts $handle $rule
foreach line $lines {
  puts $handle [string trimright [join [lmap text $line size $widths {format %-${size}s $text}] "  "]]
}
puts $handle $rule
close $handle
puts "wrote $::env(OUT): [llength $lines] rows, [llength [concat $pins(west) $pins(north) $pins(east) $pins(south)]] pins"
