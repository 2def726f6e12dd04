# CLUSTER
# The kit has no 2-input mux, so AO22x1 stands in for it: with one of the
# cluster's inverters on the select it is a mux. Each input goes to the tie
# cell given beside it.
set spare_cluster {
  inverter_0 INVx2_ASAP7_75t_L    low
  inverter_1 INVx2_ASAP7_75t_L    low
  buffer_0   BUFx2_ASAP7_75t_L    low
  buffer_1   BUFx2_ASAP7_75t_L    low
  nand       NAND2xp5_ASAP7_75t_L high
  nor        NOR2xp33_ASAP7_75t_L low
  aoi        AOI22xp5_ASAP7_75t_L low
  oai        OAI22xp5_ASAP7_75t_L high
  mux        AO22x1_ASAP7_75t_L   low
  flop       SDFHx1_ASAP7_75t_L   low
}                                       ;# role master tie
set spare_channel_cluster {
  buffer_0   BUFx2_ASAP7_75t_L    low
  buffer_1   BUFx2_ASAP7_75t_L    low
  inverter_0 INVx2_ASAP7_75t_L    low
  inverter_1 INVx2_ASAP7_75t_L    low
}
set spare_ties {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# MODE
# The placement stage sources this script with spare_mode "place": it lays
# the grid and fills the reach. The global-route stage sources it again with
# spare_mode "top_up", after its repair: the clusters stand, and only a cell
# that the tree or the repairs added beyond the reach gets a cluster near it.
# A repeater added by global routing's repair was found 26.6 um from every
# cluster when the clusters came from placement alone.
if {![info exists spare_mode]} {
  set spare_mode place
}
if {$spare_mode ni {place top_up}} {
  error "spares: spare_mode is $spare_mode, not place or top_up"
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Creates one cluster, ties first, in a single run of sites from x in the
# row at y. Returns the new instances.
proc spare_create {prefix members x y orientation status} {
  global spare_block spare_ties
  set created {}
  set nets {}
  foreach {tie master_name} $spare_ties {
    set inst [odb::dbInst_create $spare_block [spare_master $master_name] ${prefix}_tie_$tie]
    set net [odb::dbNet_create $spare_block ${prefix}_$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set nets $tie $net
    lappend created $inst
  }
  foreach {role master_name tie} $members {
    set inst [odb::dbInst_create $spare_block [spare_master $master_name] ${prefix}_$role]
    if {$inst eq "NULL"} {
      error "spares: could not create ${prefix}_$role"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $tie]
      }
    }
    lappend created $inst
  }
  foreach inst $created {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr x [[$inst getMaster] getWidth]
  }
  return $created
}

proc spare_width {members} {
  global spare_ties
  set width 0
  foreach {role master_name tie} $members {
    incr width [[spare_master $master_name] getWidth]
  }
  foreach {tie master_name} $spare_ties {
    incr width [[spare_master $master_name] getWidth]
  }
  return $width
}

# FREE AREA
# Rows are cut around the macros and the keep-out already. Hard blockages
# (the keep-out, the center channel) and the macro halos are taken out again
# in case a row crosses them.
set spare_blocked {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_x [expr {round($macro_halo * $spare_dbu)}]
  set halo_y $halo_x
  if {[[$inst getMaster] getName] in $partitions && [info exists partition_side_halo]} {
    set halo_x [expr {round($partition_side_halo * $spare_dbu)}]
  }
  lappend spare_blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  global spare_blocked
  foreach box $spare_blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set spare_rows {}
set spare_row_area 0.0
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
  if {[spare_free [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    set spare_row_area [expr {$spare_row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  }
}
set spare_row_area [expr {$spare_row_area / ($spare_dbu * $spare_dbu)}]

# DENSITY
# Cell area of the placed logic in bins of 5 um, read over the 3 by 3 bins
# around a candidate. Cells that global placement left on a macro, a halo or
# a blockage, and the fixed repeaters of the channel, are not yet where
# they will stay, so they are left out of the reach below.
set spare_bin [expr {5 * $spare_dbu}]
set spare_density [dict create]
set spare_logic {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[spare_free $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    lappend spare_logic [list $x $y]
  }
  set key "[expr {$x / $spare_bin}],[expr {$y / $spare_bin}]"
  dict incr spare_density $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc spare_crowding {x y} {
  global spare_bin spare_density
  set column [expr {$x / $spare_bin}]
  set line [expr {$y / $spare_bin}]
  set area 0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}],[expr {$line + $j}]"
      if {[dict exists $spare_density $key]} {
        incr area [dict get $spare_density $key]
      }
    }
  }
  return $area
}

# The nearest free spot for a cluster of the given width near (x, y),
# within reach. Spots where the cells already fill more than the crowding
# limit of the 15 um window come last, to keep legalization moves short.
set spare_crowding_limit [expr {0.75 * 225 * $spare_dbu * $spare_dbu}]

proc spare_spot {x y width reach} {
  global spare_rows spare_site spare_dbu spare_crowding_limit
  set best {}
  set best_score {}
  set step [expr {round(1.0 * $spare_dbu / $spare_site) * $spare_site}]
  foreach row $spare_rows {
    lassign $row row_y0 row_y1 row_x0 row_x1 orientation
    set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    if {$dy > $reach} continue
    set first [expr {$row_x0 + max(0, (($x - $reach - $row_x0) / $spare_site) * $spare_site)}]
    for {set cx $first} {$cx + $width <= $row_x1 && $cx <= $x + $reach} {incr cx $step} {
      set dx [expr {abs($cx + $width / 2 - $x)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach || ![spare_free $cx $row_y0 [expr {$cx + $width}] $row_y1]} continue
      set crowding [spare_crowding [expr {$cx + $width / 2}] $row_y0]
      set score [expr {$distance + ($crowding > $spare_crowding_limit ? 1e12 : 0)}]
      if {$best eq "" || $score < $best_score} {
        set best [list $cx $row_y0 $orientation $crowding]
        set best_score $score
      }
    }
  }
  return $best
}

# GRID
# The level's instances set the number of clusters, and the placeable row
# area sets their pitch. Grid points off the free rows (over a macro, the
# keep-out or the channel) and those with no logic around them are dropped,
# and the reach below fills what they leave.
proc spare_on_rows {x y} {
  global spare_rows
  foreach row $spare_rows {
    lassign $row y0 y1 x0 x1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
      return [spare_free $x $y [expr {$x + 1}] [expr {$y + 1}]]
    }
  }
  return 0
}

set spare_logic_count 0
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr spare_logic_count
  }
}
set spare_members [expr {[llength $spare_cluster] / 3}]
set spare_clusters [expr {max(1, round($spare_share * $spare_logic_count / $spare_members))}]
set spare_pitch [expr {sqrt($spare_row_area / $spare_clusters) * $spare_dbu}]
set spare_reach_dbu [expr {$spare_reach * $spare_dbu}]
set spare_cluster_width [spare_width $spare_cluster]
set core [$spare_block getCoreArea]
set spare_centers {}
set spare_index 0
set spare_added {}
if {$spare_mode eq "top_up"} {
  # The clusters that stand, each at the mean of its cells' centers, as the
  # floorplan check measures them.
  set spare_sums {}
  foreach inst [$spare_block getInsts] {
    if {![regexp {^spare_([a-z]*)([0-9]+)_} [$inst getName] -> side number]} continue
    set box [$inst getBBox]
    dict lappend spare_sums $side$number [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$side eq ""} {
      set spare_index [expr {max($spare_index, $number + 1)}]
    }
  }
  dict for {cluster points} $spare_sums {
    set count [llength $points]
    lappend spare_centers [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
  }
  if {[llength $spare_centers] == 0} {
    error "spares: no cluster stands to top up"
  }
  puts "spares: [llength $spare_centers] clusters stand, the next is spare_$spare_index"
}
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$spare_mode eq "place" && $y < [$core yMax]} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $spare_pitch}]} {
    if {![spare_on_rows [expr {round($x)}] [expr {round($y)}]]} continue
    set spot [spare_spot [expr {round($x)}] [expr {round($y)}] $spare_cluster_width [expr {round($spare_pitch / 2)}]]
    if {$spot eq "" || [lindex $spot 3] == 0} continue
    lassign $spot cx cy orientation
    spare_create spare_$spare_index $spare_cluster $cx $cy $orientation PLACED
    lappend spare_centers [list [expr {$cx + $spare_cluster_width / 2}] $cy]
    incr spare_index
  }
}
if {$spare_mode eq "place"} {
  puts [format "spares: %d logic cells, %d clusters planned, pitch %.1f um, %d placed on the grid" \
    $spare_logic_count $spare_clusters [expr {$spare_pitch / $spare_dbu}] $spare_index]
}

# REACH
# A cell farther than the reach from every cluster gets a cluster of its
# own nearby. Legalization moves clusters by a few um, so the reach is
# taken 2 um short here.
set spare_goal [expr {$spare_reach_dbu - 2 * $spare_dbu}]
for {set round 0} {$round < 50} {incr round} {
  set farthest 0
  set far_cell {}
  foreach cell $spare_logic {
    lassign $cell x y
    set nearest {}
    foreach center $spare_centers {
      set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        if {$nearest <= $spare_goal} break
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell $cell
    }
  }
  if {$farthest <= $spare_goal} break
  set spot [spare_spot {*}$far_cell $spare_cluster_width [expr {round($spare_goal / 2)}]]
  if {$spot eq ""} {
    set spot [spare_spot {*}$far_cell $spare_cluster_width [expr {round($spare_goal)}]]
  }
  if {$spot eq ""} {
    error "spares: no free spot within reach of the cell at [lmap value $far_cell {expr {$value / double($spare_dbu)}}]"
  }
  lassign $spot cx cy orientation
  lappend spare_added {*}[spare_create spare_$spare_index $spare_cluster $cx $cy $orientation PLACED]
  lappend spare_centers [list [expr {$cx + $spare_cluster_width / 2}] $cy]
  incr spare_index
}
if {$farthest > $spare_goal} {
  error [format "spares: a logic cell stays %.1f um from every cluster after 50 rounds" [expr {$farthest / $spare_dbu}]]
}
puts [format "spares: %d clusters of %d cells after reach, %d cells added in mode %s, farthest logic cell %.1f um from a cluster" \
  $spare_index $spare_members [llength $spare_added] $spare_mode [expr {$farthest / $spare_dbu}]]

# CHANNEL
# After channel_fence, a small cluster of buffers and inverters goes to the
# free sites nearest each mouth of the center channel, fixed and in the
# channel's region like the port repeaters. A repeater beyond the reach of
# every cluster, farther up the channel, gets one more such cluster near it.
proc spare_channel_spot {spans_name occupied target width} {
  upvar $spans_name spans
  set order [lsort -real -index 0 [lmap span $spans {
    list [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2.0 - $target)}] $span
  }]]
  foreach entry $order {
    lassign [lindex $entry 1] y0 y1 x0 x1 site orientation
    set taken [lmap cell $occupied {expr {[lindex $cell 1] < $y1 && [lindex $cell 3] > $y0 ? $cell : [continue]}}]
    for {set x $x0} {$x + $width <= $x1} {incr x $site} {
      set free 1
      foreach cell $taken {
        if {$x < [lindex $cell 2] && [lindex $cell 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x $y0 $orientation]
      }
    }
  }
  return {}
}

proc spare_channel_clusters {} {
  global spare_block spare_channel_cluster spare_dbu spare_centers spare_goal
  set region [$spare_block findRegion channel]
  set group [$spare_block findGroup channel]
  if {$region eq "NULL" || $group eq "NULL"} {
    error "spares: the center channel has no region"
  }
  set width [spare_width $spare_channel_cluster]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set middle [expr {([[$spare_block getDieArea] yMin] + [[$spare_block getDieArea] yMax]) / 2}]

  # Row spans inside the channel, and the cells already there.
  set spans {}
  foreach row [$spare_block getRows] {
    set rbox [$row getBBox]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[$rbox yMin] < $by0 || [$rbox yMax] > $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} continue
      set site [[$row getSite] getWidth]
      set x0 [expr {[$rbox xMin] + ((max($bx0, [$rbox xMin]) - [$rbox xMin] + $site - 1) / $site) * $site}]
      lappend spans [list [$rbox yMin] [$rbox yMax] $x0 [expr {min([$rbox xMax], $bx1)}] $site [$row getOrient]]
    }
  }
  set occupied {}
  set repeaters {}
  foreach inst [$spare_block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {[$ibox xMin] < $bx1 && [$ibox xMax] > $bx0 && [$ibox yMin] < $by1 && [$ibox yMax] > $by0} {
        lappend occupied [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        if {[$inst getGroup] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
          lappend repeaters [list [expr {([$ibox xMin] + [$ibox xMax]) / 2}] [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
        }
        break
      }
    }
  }

  set targets [list south0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    north0 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  set count {south 1 north 1}
  set created {}
  while {[llength $targets] > 0} {
    if {[llength $created] > 10 * [llength $spare_channel_cluster]} {
      error "spares: the channel's repeaters stay out of reach of its clusters"
    }
    foreach {name target} $targets {
      set spot [spare_channel_spot spans $occupied $target $width]
      if {$spot eq ""} {
        error "spares: no free run of sites in the channel near y [expr {$target / double($spare_dbu)}]"
      }
      lassign $spot x y orientation
      foreach inst [spare_create spare_$name $spare_channel_cluster $x $y $orientation FIRM] {
        $group addInst $inst
        lappend created $inst
        set ibox [$inst getBBox]
        lappend occupied [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
      }
      lappend spare_centers [list [expr {$x + $width / 2}] $y]
      puts [format "spares: channel cluster %s at (%.2f, %.2f)" $name [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}]]
    }

    # The farthest repeater from every cluster.
    set targets {}
    set farthest 0
    foreach cell $repeaters {
      lassign $cell x y
      set nearest [tcl::mathfunc::min {*}[lmap center $spare_centers {expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}}]]
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_y $y
      }
    }
    # The new cluster goes half the reach short of the repeater, toward
    # the mouth, so that it also serves the repeater below it.
    if {$farthest > $spare_goal} {
      set side [expr {$far_y < $middle ? "south" : "north"}]
      set shift [expr {($side eq "south" ? -1 : 1) * $spare_goal / 2}]
      set targets [list $side[dict get $count $side] [expr {$far_y + $shift}]]
      dict incr count $side
    }
  }
  puts [format "spares: %d channel clusters, farthest repeater %.1f um from a cluster" \
    [expr {[dict get $count south] + [dict get $count north]}] [expr {$farthest / $spare_dbu}]]
  spare_hold $created
}

# HOLD
# Supplies are joined before dont_touch, which global_connect skips. The
# spare flop stays free, because a dont_touch flop stops the clock tree
# builder (ODB-0370), and no repair touches it: it drives nothing and its
# clock is tied.
proc spare_hold {instances} {
  global_connect
  foreach inst $instances {
    if {[[$inst getMaster] isSequential]} continue
    set_dont_touch [get_cells [$inst getName]]
  }
}

if {$spare_mode eq "place"} {
  set spare_instances [lmap inst [$spare_block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
  spare_hold $spare_instances
  puts "spares: [llength $spare_instances] cells with their ties, dont_touch but for the flops"
} elseif {[llength $spare_added] > 0} {
  spare_hold $spare_added
  puts "spares: [llength $spare_added] cells with their ties added, dont_touch but for the flops"
}
