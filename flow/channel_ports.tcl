# CHANNEL PORTS
# Sourced by place.tcl after buffer_ports, for each entry of
# channel_port_plan. Every matching port gets its buffer in the channel rows
# next to its pin, and a chain of repeaters up or down the channel toward
# the spine, one every spacing um. Each cell goes to the free site nearest to
# its level in the channel's rows, ports in pin order, so the chains stay
# side by side. The cells in the channel are fixed, since it is blocked to
# placement.
proc channel_free_site {rows_name target_y width} {
  upvar $rows_name rows
  set order [lsort -real -index 1 [lmap index [lsearch -all $rows *] {
    list $index [expr {abs([lindex $rows $index 0] - $target_y)}]
  }]]
  foreach entry $order {
    set index [lindex $entry 0]
    lassign [lindex $rows $index] y orientation x0 x1 site taken
    for {set x $x0} {$x + $width <= $x1} {incr x $site} {
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend taken [list $x [expr {$x + $width}]]
        lset rows $index 5 $taken
        return [list $x $y $orientation]
      }
    }
  }
  error "channel ports: no free site left near y $target_y"
}

proc channel_insert {block master name} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "channel ports: could not create $name"
  }
  return $inst
}

proc channel_ports {patterns edge master_name spacing} {
  global partitions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The channel and the spine lie between the placed partitions.
  set die [$block getDieArea]
  set x0 [$die xMin]
  set x1 [$die xMax]
  set lo [$die yMin]
  set hi [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    if {[$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
      set x0 [expr {max($x0, [$box xMax])}]
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
    }
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
      set lo [expr {max($lo, [$box yMax])}]
    } else {
      set hi [expr {min($hi, [$box yMin])}]
    }
  }
  set spine_y0 [expr {$lo / double($dbu)}]
  set spine_y1 [expr {$hi / double($dbu)}]

  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "channel ports: no master $master_name"
  }
  set width [$master getWidth]
  if {$edge eq "bottom"} {
    set lo [[$block getCoreArea] yMin]
    set hi [expr {round($spine_y0 * $dbu)}]
  } elseif {$edge eq "top"} {
    set lo [expr {round($spine_y1 * $dbu)}]
    set hi [[$block getCoreArea] yMax]
  } else {
    error "channel ports: edge $edge is not top or bottom"
  }

  # Free sites of the channel's rows on this side of the spine.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lo || [$box yMax] > $hi || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x0 [expr {max([$box xMin], [$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site)}]
    set row_x1 [expr {min([$box xMax], $x1)}]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMin] < $row_x1 && [$ibox xMax] > $row_x0} {
        # Global placement leaves a few cells on the blockage, which
        # legalization takes out.
        if {[string match TAPCELL* [[$inst getMaster] getName]] || [string match chan_* [$inst getName]]} {
          lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
      }
    }
    lappend rows [list [$box yMin] [$row getOrient] $row_x0 $row_x1 $site $taken]
  }
  if {[llength $rows] == 0} {
    error "channel ports: the channel has no rows on the $edge side"
  }

  # Ports in pin order along the edge.
  set ports {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $term]
        break
      }
    }
  }
  if {[llength $ports] == 0} {
    error "channel ports: $patterns match no port"
  }
  set ports [lsort -integer -index 0 $ports]

  # Levels from the pin's row toward the spine.
  set pin_y [expr {$edge eq "bottom" ? $lo : $hi}]
  set toward [expr {$edge eq "bottom" ? 1 : -1}]
  set step [expr {round($spacing * $dbu)}]
  set levels [list $pin_y]
  for {set y [expr {$pin_y + $toward * $step}]} {$toward * ($y - ($edge eq "bottom" ? $hi : $lo)) < 0} {incr y [expr {$toward * $step}]} {
    lappend levels $y
  }

  set count 0
  set held_nets {}
  set held_cells {}
  foreach entry $ports {
    set term [lindex $entry 1]
    set name [string map {[ _ ] _} [$term getName]]
    set port_net [$term getNet]
    if {$port_net eq "NULL"} {
      error "channel ports: [$term getName] has no net"
    }

    # The buffer that buffer_ports put on the port, wherever it stands, is
    # taken out: the chain's first cell replaces it.
    if {[$term getIoType] eq "INPUT"} {
      set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set out_net [[$buffer findITerm Y] getNet]
        set moved [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        odb::dbInst_destroy $buffer
        foreach iterm $moved {
          $iterm connect $port_net
        }
        odb::dbNet_destroy $out_net
      }
    } else {
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL" && [string match output* [[$driver getInst] getName]]} {
        set buffer [$driver getInst]
        set in_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        $term disconnect
        odb::dbNet_destroy $port_net
        $term connect $in_net
        set port_net $in_net
      }
    }

    # The cell chain, pin first: a buffer at the pin, then one repeater per level.
    set chain {}
    set index 0
    foreach y $levels {
      set inst [channel_insert $block $master chan_${name}_$index]
      lassign [channel_free_site rows $y $width] x row_y orientation
      $inst setOrient $orientation
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend chain $inst
      incr index
    }

    if {[$term getIoType] eq "INPUT"} {
      # Port, then the chain, then the port's former loads.
      set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set net $port_net
      foreach inst $chain {
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "chan_${name}_net[lsearch $chain $inst]"]
        [$inst findITerm Y] connect $net
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      # The port's former driver, then the chain from the spine end, then the port.
      $term disconnect
      set net $port_net
      foreach inst [lreverse $chain] {
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "chan_${name}_net[lsearch $chain $inst]"]
        [$inst findITerm Y] connect $net
      }
      $term connect $net
    }
    # The chain is kept as built: the port's net, its cells in the channel
    # and the nets between them are dont_touch. The last cell, at the
    # spine's edge, is left to repair and legalization, which take it into
    # the spine.
    lappend held_nets [[$term getNet] getName]
    foreach inst [lrange $chain 0 end-1] {
      set net [expr {[$term getIoType] eq "INPUT" ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet]}]
      lappend held_nets [$net getName]
      lappend held_cells [$inst getName]
    }
    [lindex $chain end] setPlacementStatus PLACED
    incr count
  }
  # Supplies are joined first, since global_connect skips dont_touch cells.
  global_connect
  foreach name $held_nets {
    set_dont_touch [get_nets $name]
  }
  foreach name $held_cells {
    set_dont_touch [get_cells $name]
  }
  puts [format "channel ports, %s: %d ports, %d cells each at %s" $edge $count [llength $levels] \
    [join [lmap y $levels {format %.1f [expr {$y / double($dbu)}]}] " "]]
}

# After legalization, the channel's blockages give way to an exclusive
# region that holds the fixed repeaters and the taps, so that later cells
# (tree and repair buffers) stay out and every cell is still in a row.
proc channel_fence {} {
  set block [ord::get_db_block]
  set cells {}
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set found {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox xMin] >= [$box xMin] && [$ibox xMax] <= [$box xMax] && [$ibox yMin] >= [$box yMin] && [$ibox yMax] <= [$box yMax]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0 || [llength [lmap inst $found {expr {[string match chan_* [$inst getName]] ? $inst : [continue]}}]] == 0} {
      continue
    }
    foreach inst $found {
      if {![string match chan_* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        error "channel fence: [$inst getName] is left in the channel"
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend cells {*}$found
    odb::dbBlockage_destroy $blockage
  }
  if {[llength $boxes] == 0} {
    error "channel fence: no channel blockage holds a repeater"
  }
  set region [odb::dbRegion_create $block channel]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region channel]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "channel fence: [llength $boxes] boxes, [llength $cells] cells"
}

# The clock trunks rise through the channel, so the tree's buffers that the
# tree builder put there join its region.
proc channel_adopt_clock_cells {} {
  set block [ord::get_db_block]
  set region [$block findRegion channel]
  if {$region eq "NULL"} {
    return
  }
  set group [$block findGroup channel]
  set boxes [$region getBoundaries]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "channel: $count clock cells join its region"
}
