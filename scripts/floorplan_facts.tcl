set settings_file $::env(FACTS_SETTINGS)
set database $::env(FACTS_DB)

# SETTINGS
# The level's flow settings are plain assignments, so they are read in an
# interpreter of their own, away from the database session.
interp create settings_reader
settings_reader eval [list source $settings_file]
foreach name {target_utilization macro_halo partition_plan keepout_size keepout_center_x keepout_center_y
              partition_side_halo signal_layers clock_layers supply_pin_layers} {
  if {[settings_reader eval [list info exists $name]]} {
    puts "setting $name [join [settings_reader eval [list set $name]]]"
  }
}
interp delete settings_reader

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINE
puts "level [$block getName]"
puts "die [box_um [$block getDieArea]]"
puts "core [box_um [$block getCoreArea]]"
foreach row [$block getRows] {
  puts "row [box_um [$row getBBox]]"
}

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts "inst [$inst getName] [$master getName] [$master getType] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      puts "iterm [$inst getName] [[$iterm getMTerm] getName] [box_um [$iterm getBBox]]"
    }
  }
}

# SPARE CELLS
# Each spare's dont_touch flag, and for each signal pin its net, the master
# of the net's driver and the number of loads.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  puts "spare [$inst getName] [expr {[$inst isDoNotTouch] ? 1 : 0}]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set driver -
    set loads 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        } elseif {[$other isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver port
        } else {
          incr loads
        }
      }
    }
    puts "spare_pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] $driver $loads"
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [box_um $box]"
      incr boxes
    }
  }
  if {$boxes == 0} {
    puts "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] NONE"
  }
}

# BLOCKAGES AND SUPPLY WIRES
foreach blockage [$block getBlockages] {
  puts "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts "obstruction [[$box getTechLayer] getName] [box_um $box]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        puts "swire [$net getName] [[$wire getTechLayer] getName] [box_um $wire]"
      }
    }
  }
}
puts "end"
