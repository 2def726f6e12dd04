# Floorplan estimate of the top's static drop on VDD, for choosing the grid
# before placement. It is no sign-off figure: the cells of the top draw
# nothing, and each partition and SRAM draws the power given below at the
# node where OpenROAD's analysis puts a macro's current. Sign-off's ir check
# judges the routed top.
#
# usage: ODB=build/attn_engine/pdn.odb SOURCES=signoff/attn_engine.sources.toml \
#          OUT=dir openroad -exit -no_init -no_splash scripts/ir_estimate.tcl
# Powers in W: the partition's sign-off figure (runs/route4.rst) and the
# plan's SRAM figures (the plan's Power section).
set powers {
  attn_head        0.030968
  fakeram_256x64   0.0020
  fakeram7_64x256  0.0030
  fakeram7_256x32  0.0010
}
# Resistance per square of M8 and M9, which the kit's LEF leaves at zero,
# taken equal to M7's.
set upper_layers {M8 M9}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [[$tech findLayer M7] getResistance]
foreach name $upper_layers {
  [$tech findLayer $name] setResistance $m7
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set drawn 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $master]
    incr drawn
  }
}
if {$drawn == 0} {
  error "ir_estimate: no partition or SRAM in $::env(ODB)"
}

# The VDD points of the sources file, on M9.
set handle [open $::env(SOURCES)]
set text [read $handle]
close $handle
if {![regexp {sources\.VDD = \[(.*?)\n\]} $text -> body]} {
  error "ir_estimate: no sources.VDD in $::env(SOURCES)"
}
set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body]
if {[llength $points] == 0} {
  error "ir_estimate: no points in sources.VDD"
}

# The analysis feeds a net at its pins, so the net's pins become wires and
# each point becomes a pin as wide as its strap.
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set count 0
foreach {- layer x y} $points {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set half [expr {($x1 - $x0) / 2}]
      odb::dbBox_create $pin [$tech findLayer $layer] $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
      set found 1
      incr count
      break
    }
  }
  if {!$found} {
    error "ir_estimate: point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is on no VDD strap"
  }
}
$pin setPlacementStatus FIRM
puts "ir_estimate: $drawn macros drawing, $count feed points"
file mkdir $::env(OUT)
analyze_power_grid -net VDD -voltage_file [file join $::env(OUT) VDD.voltage.csv]
