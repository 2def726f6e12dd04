source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint $::env(FACTS_DB) $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# OUTLINE AND PARTITIONS
puts "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    puts "partition [$inst getName] [box_um [$inst getBBox]]"
  }
}

# OUTPUT STREAM PINS
foreach term [$block getBTerms] {
  if {![string match m_axis_* [$term getName]]} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts "pin [$term getName] [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# PORT REGISTERS
# Traced back from each output pin through buffers and inverters.
set buffer_masters [dict create]
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffer_masters [get_name $cell] 1
  }
}
foreach term [$block getBTerms] {
  if {![string match m_axis_* [$term getName]] || [$term getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      puts [format "register %s %s %.4f %.4f" [$term getName] [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
    if {![dict exists $buffer_masters [[$inst getMaster] getName]]} {
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# PORT DELAYS
# The constraints as the timer holds them, written back out.
set written [file join $::env(FACTS_WORK) written_$mode.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)} $line -> clock period]} {
    puts "clock $clock $period"
  } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $line -> direction delay clock port]} {
    puts "delay $direction $port $clock $delay"
  }
}
close $handle
