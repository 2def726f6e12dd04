# STRAIGHT GUIDES OVER A PARTITION
# Sourced by global_route.tcl for each entry of straight_port_nets: port
# pattern and edge. The global router gives M7 no capacity over a hardened
# partition, although the top owns that layer there and its tracks are free,
# so it sends these nets sideways on layers that the partition blocks, and
# the detailed router then shorts them to the partition's M6. Each such
# port's net gets its guides anew: one M7 column from its pin across the
# partition to the spine, and a box on M1 to M7 over the cells that it
# connects in the spine. Every guide lies in the top's own layers.
proc straighten_port_guides {pattern edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set m7 [lindex $layers end]
  set m6 [lindex $layers end-1]
  set count 0
  foreach term [$block getBTerms] {
    if {![string match $pattern [$term getName]]} {
      continue
    }
    set net [$term getNet]
    set pin [[lindex [$term getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # The partition under the pin's column.
    set partition ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match attn_head [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        if {[$box xMin] < $px && $px < [$box xMax]
            && (($edge eq "top" && [$box yMax] >= [$die yMax] - 10 * $gcell) || ($edge eq "bottom" && [$box yMin] <= [$die yMin] + 10 * $gcell))} {
          set partition $box
        }
      }
    }
    if {$partition eq ""} {
      error "straight guides: no partition under [$term getName]"
    }
    # The cells of the net, which must all stand in the spine.
    set x0 $px
    set x1 $px
    set y0 [expr {$edge eq "top" ? [$partition yMin] : [$partition yMax]}]
    set y1 $y0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {($edge eq "top" && [$box yMax] > [$partition yMin]) || ($edge eq "bottom" && [$box yMin] < [$partition yMax])} {
        error "straight guides: [[$iterm getInst] getName] of [$net getName] is not in the spine"
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    if {$edge eq "top"} {
      set y0 [expr {$y0 - $gcell}]
      set y1 [expr {min($y1 + $gcell, [$partition yMin])}]
    } else {
      set y0 [expr {max($y0 - $gcell, [$partition yMax])}]
      set y1 [expr {$y1 + $gcell}]
    }
    set spine_box [odb::new_Rect [expr {$x0 - $gcell}] $y0 [expr {$x1 + $gcell}] $y1]
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set layer [lindex $layers $i]
      set via_layer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
      odb::dbGuide_create $net $layer $via_layer $spine_box 0
    }
    if {$edge eq "top"} {
      set column [odb::new_Rect [expr {$px - $gcell}] [expr {[$partition yMin] - $gcell}] [expr {$px + $gcell}] [$die yMax]]
    } else {
      set column [odb::new_Rect [expr {$px - $gcell}] [$die yMin] [expr {$px + $gcell}] [expr {[$partition yMax] + $gcell}]]
    }
    odb::dbGuide_create $net $m7 $m6 $column 0
    incr count
  }
  if {$count == 0} {
    error "straight guides: $pattern matches no port"
  }
  puts "straight guides: $count nets of $pattern"
}
