source [file join [file dirname [info script]] common.tcl]

# Constraints are read by the later stages only, because the scan swap
# rebuilds every flop.
open_checkpoint [file join $build_dir synth.v] ""
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SCAN FLOPS
# Flops are swapped before the outline is set, because the scan twins are
# larger and the partition is sized from the area that placement will see.
source [file join $flow_dir scan_replace.tcl]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# OUTLINE
# The partition takes its core from the project's utilization, standard
# cells and taps over the core less the macros and their halos. Its shape
# follows from the engine outline, W = aspect * H + offset for the die.
if {$design eq "attn_head"} {
  set ring_macros {}
  foreach pattern $ring_patterns {
    set pair [lsort [lmap inst $macros {
      expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $ring_master ? [$inst getName] : [continue]}
    }]]
    if {[llength $pair] != 2} {
      error "expected two $ring_master under $pattern, found [llength $pair]"
    }
    lappend ring_macros {*}$pair
  }
  if {[llength $macros] != 4} {
    error "expected four macros in $design, found [llength $macros]"
  }
  set ring_master_object [[ord::get_db] findMaster $ring_master]
  set macro_width [expr {[$ring_master_object getWidth] / double($dbu)}]
  set macro_height [expr {[$ring_master_object getHeight] / double($dbu)}]

  # Macros sit flush with the north, west and east core edges, so the halo
  # counts only inside the core: on both sides of each macro that faces a
  # channel, and below the macro row.
  set blocked_area [expr {(4 * $macro_width + 6 * $macro_halo) * ($macro_height + $macro_halo)}]
  set offset [expr {($engine_aspect * ($engine_spine + 2 * $engine_margin) - $engine_channel - 2 * $engine_margin) / 2.0}]
  set linear [expr {2 * $engine_aspect * $core_margin + $offset - 2 * $core_margin}]

  # Taps grow with the row count, so the outline is solved twice.
  set tap_area 0.0
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $tap_area) / $target_utilization + $blocked_area}]
    set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $engine_aspect * $core_area)) / (2 * $engine_aspect)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set tap_area [expr {$core_height / $row_height * $tap_area_per_row}]
  }
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
} else {
  set partition_master [[ord::get_db] findMaster [lindex $partitions 0]]
  set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
  set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
  set die_width [expr {2 * $partition_width + $engine_channel + 2 * $engine_margin}]
  set die_height [expr {2 * $partition_height + $engine_spine + 2 * $engine_margin}]
  set core_box [list $engine_margin $engine_margin [expr {$die_width - $engine_margin}] [expr {$die_height - $engine_margin}]]
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# TRACKS
source [file join $kit_dir openRoad make_tracks.tcl]

# MACROS
# Each entry: instance, orientation, lower-left corner of the placed outline.
# place_macro moves a macro up and right until its pins are on the tracks,
# by less than one M4 or M5 pitch, so a macro flush with the core's north or
# east edge is aimed one pitch inside it.
set macro_plan {}
set snap_allowance 0.048
if {$design eq "attn_head"} {
  lassign $ring_macros k_low k_high v_low v_high
  set top [expr {$core_y1 - $macro_height - $snap_allowance}]
  set channel $pin_channel
  lappend macro_plan \
    $k_low MY $core_x0 $top \
    $k_high R0 [expr {$core_x0 + $macro_width + $channel}] $top \
    $v_low MY [expr {$core_x1 - 2 * $macro_width - $channel}] $top \
    $v_high R0 [expr {$core_x1 - $macro_width}] $top
} else {
  set spine_y0 [expr {$core_y0 + $partition_height}]
  set spine_y1 [expr {$spine_y0 + $engine_spine}]
  set east_x [expr {$core_x0 + $partition_width + $engine_channel - $snap_allowance}]
  foreach {name orientation column row} $partition_plan {
    set x [expr {$column == 0 ? $core_x0 : $east_x}]
    set y [expr {$row == 0 ? $core_y0 : $spine_y1}]
    lappend macro_plan $name $orientation $x $y
  }

  set keepout_x0 [expr {$keepout_center_x * $die_width - $keepout_size / 2.0}]
  set keepout_y0 [expr {$keepout_center_y * $die_height - $keepout_size / 2.0}]
  set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
  set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
  if {$keepout_y0 < $spine_y0 || $keepout_y1 > $spine_y1} {
    error "keep-out $keepout_y0 to $keepout_y1 leaves the spine $spine_y0 to $spine_y1"
  }

  foreach {pattern master orientation anchor distance} $spine_macro_plan {
    set found [lmap inst $macros {
      expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
      error "expected one $master under $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    switch $anchor {
      west    { set x [expr {$core_x0 + $distance}] }
      keepout { set x [expr {$keepout_x0 - $distance - $width}] }
      east    { set x [expr {$core_x1 - $distance - $width}] }
    }
    set y [expr {$spine_y0 + ($engine_spine - $height) / 2.0}]
    lappend macro_plan [$inst getName] $orientation $x $y
  }
}

foreach {name orientation x y} $macro_plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# KEEP-OUT
# The monitor site takes no cells and no routing on M1 to M4. Its rows are
# cut a little wider than the routing block, which would otherwise cut the
# rails of the rows that border it.
set row_cuts {}
if {$design eq "attn_engine"} {
  set box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {expr {round($value * $dbu)}}]
  odb::dbBlockage_create $block {*}$box
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
  }
  lassign $box x0 y0 x1 y1
  set margin [expr {round($keepout_halo * $dbu)}]
  lappend row_cuts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  puts [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
}

# ROWS
# Rows are cut around every macro by its halo and around the keep-out, so
# that no cell and no M1 or M2 rail lands there. The cut is made here one box
# at a time, because tapcell's own cut leaves rows where two halos overlap.
# A partition's halo across the center channel is partition_side_halo, so
# that the channel keeps rows for its repeaters.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set side_halo $halo
    if {[[$inst getMaster] getName] in $partitions && [info exists partition_side_halo]} {
      set side_halo [expr {round($partition_side_halo * $dbu)}]
    }
    lappend row_cuts [list [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $halo}]]
  }
}
set step [$site getWidth]
foreach cut $row_cuts {
  lassign $cut x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
      continue
    }
    set name [$row getName]
    set row_y [lindex [$row getOrigin] 1]
    set orientation [$row getOrient]
    set west_sites [expr {max(0, ($x0 - $row_x0) / $step)}]
    set east_x0 [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
    set east_sites [expr {max(0, ($row_x1 - $east_x0) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orientation HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x0 $row_y $orientation HORIZONTAL $east_sites $step
    }
  }
}

# The channel lies between the placed partition columns.
if {$design eq "attn_engine"} {
  set channel_x0 $core_x0
  set channel_x1 $core_x1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      if {[$box xMin] / double($dbu) < $die_width / 2} {
        set channel_x0 [expr {max($channel_x0, [$box xMax] / double($dbu))}]
      } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin] / double($dbu))}]
      }
    }
  }
}

# PINS
# Each group is spread evenly over its stretch of an edge, bits in ascending
# order, alternating between the group's layers.
suppress_message PPL 70
foreach {patterns edge start end layers} $pin_groups {
  set names {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "pin group $patterns matches no port"
  }
  set start [expr $start]
  set spacing [expr {([expr $end] - $start) / [llength $names]}]
  set index 0
  foreach name [lsort -dictionary $names] {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$start + ($index + 0.5) * $spacing}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    if {$edge in {bottom top}} {
      set size [list $width [expr {10 * $width}]]
    } else {
      set size [list [expr {10 * $width}] $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] is in no pin group"
  }
}

# TAPS
# Row pieces too short to hold a tap are dropped, so that no cell sits beyond
# tap reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_width

# CENTER CHANNEL
# Above and below the spine the channel holds only port repeaters, clock
# trunks and straps. Its rows keep their taps, and a placement blockage keeps
# every other cell out until legalization, which turns it into an exclusive
# region of the repeaters and taps (channel_ports.tcl).
if {$design eq "attn_engine" && [info exists channel_blockage] && $channel_blockage} {
  foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
    odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  puts [format "center channel %.3f to %.3f um, blocked above and below the spine" $channel_x0 $channel_x1]
}

write_db [file join $build_dir floorplan.odb]
