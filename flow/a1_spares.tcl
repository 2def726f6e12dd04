# Stepping A1 is the patch eco/a1_rtl.patch mapped by hand onto spare cells
# of stepping A0's final top database. Only connections change: no cell is
# added, removed, moved, resized or swapped. The changed nets lose their
# wires here and are routed alone by flow/a1_route.tcl.
set start $::env(START)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  error "a1_spares: $message"
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc iterm {path} {
  set slash [string last / $path]
  set iterm [[inst [string range $path 0 [expr {$slash - 1}]]] findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $path"
  }
  return $iterm
}

proc net_of {path} {
  set net [[iterm $path] getNet]
  if {$net eq "NULL"} {
    fail "$path is not connected"
  }
  return [$net getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A0'S NETLIST
# The start must be A0 exactly (the Makefile compares its md5). Every pin
# and net that the edits use is checked here as well, so that a different
# netlist stops the script instead of being patched wrongly.
proc expect {path master net} {
  set inst [inst [string range $path 0 [expr {[string last / $path] - 1}]]]
  if {[[$inst getMaster] getName] ne $master} {
    fail "$path is on a [[$inst getMaster] getName], expected $master"
  }
  if {$net ne "" && [net_of $path] ne $net} {
    fail "$path is on [net_of $path], expected $net"
  }
}

set clearing_n [net_of u_sequencer.clearing_reg/QN]
set busy_sync_n [net_of u_ahb_regs.u_init_busy_sync.stage2_reg/QN]
expect u_sequencer.init_busy_reg/D SDFHx1_ASAP7_75t_R ""
expect _21926_/Y NOR2x1_ASAP7_75t_R [net_of u_sequencer.init_busy_reg/D]
expect _21926_/A NOR2x1_ASAP7_75t_R $clearing_n
expect _20464_/Y BUFx2_ASAP7_75t_L rst_n
expect _23686_/A INVx1_ASAP7_75t_R $busy_sync_n
expect _23688_/A AND4x1_ASAP7_75t_R [net_of _23686_/Y]
expect _23512_/Y AO21x1_ASAP7_75t_R ""
expect _23513_/A BUFx2_ASAP7_75t_R [net_of _23512_/Y]
expect {u_ahb_regs.ahb_hrdata\[0\]_reg/D} SDFHx1_ASAP7_75t_R [net_of _23678_/Y]
expect _23678_/B AND2x2_ASAP7_75t_R [net_of _23677_/Y]
expect _23677_/B AO21x1_ASAP7_75t_R [net_of _23676_/Y]
expect _23585_/A INVx1_ASAP7_75t_R [net_of _23584_/Y]
foreach flop {init_busy chunk_active} {
  expect u_ahb_regs.u_${flop}_sync.stage1_reg/D DFFHQNx1_ASAP7_75t_R ""
  expect u_ahb_regs.u_${flop}_sync.stage2_reg/D DFFHQNx1_ASAP7_75t_R ""
}
expect _23799_/Y AND2x2_ASAP7_75t_R [net_of u_ahb_regs.u_init_busy_sync.stage1_reg/D]
expect _23800_/Y AND2x2_ASAP7_75t_R [net_of u_ahb_regs.u_chunk_active_sync.stage1_reg/D]
expect _23518_/Y NOR2x1_ASAP7_75t_R [net_of u_ahb_regs.u_init_busy_sync.stage2_reg/D]
expect _23519_/Y NOR2x1_ASAP7_75t_R [net_of u_ahb_regs.u_chunk_active_sync.stage2_reg/D]
expect _23518_/A NOR2x1_ASAP7_75t_R [net_of u_ahb_regs.u_init_busy_sync.stage1_reg/QN]
expect _23519_/A NOR2x1_ASAP7_75t_R [net_of u_ahb_regs.u_chunk_active_sync.stage1_reg/QN]
set bus_reset_n [net_of _23799_/B]
set bus_reset [net_of _23518_/B]
expect _23800_/B AND2x2_ASAP7_75t_R $bus_reset_n
expect _23519_/B NOR2x1_ASAP7_75t_R $bus_reset
expect _23517_/Y INVx1_ASAP7_75t_L $bus_reset

# SPARE CLUSTERS
# A cluster is known by its tie cells. A spare is free while every input
# is on its cluster's tie net and its output is open.
set clusters {}
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {[regexp {^(spare_.*)_tie_high$} $name -> prefix]} {
    dict set clusters $prefix [center $candidate]
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare clusters in $start"
}

proc free {prefix role} {
  set spare [$::block findInst ${prefix}_$role]
  if {$spare eq "NULL"} {
    return 0
  }
  foreach pin [$spare getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$pin isInputSignal] && ($net eq "NULL" || ![string match ${prefix}_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

# The nearest cluster to a point with a free spare of the role, or with a
# tie cell when role is empty.
proc nearest {point role} {
  set best ""
  dict for {prefix place} $::clusters {
    if {$role ne "" && ![free $prefix $role]} {
      continue
    }
    if {$best eq "" || [distance $point $place] < [distance $point [dict get $::clusters $best]]} {
      set best $prefix
    }
  }
  if {$best eq ""} {
    fail "no free spare for $role"
  }
  return $best
}

proc centroid {paths} {
  set x 0.0
  set y 0.0
  foreach path $paths {
    lassign [center [inst [string range $path 0 [expr {[string last / $path] - 1}]]]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $paths]}] [expr {$y / [llength $paths]}]]
}

# CONNECTION EDITS
# Every net that gains or loses a pin is recorded, since its wires go.
set changed {}
set used {}

proc move {path net_name} {
  set pin [iterm $path]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
  }
  set owner [$pin getInst]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $owner setDoNotTouch $kept
  dict set ::changed $net_name 1
}

# Places one gate: role of the spare, the logic nets on its inputs (a tie
# input is named high or low), the new net on its output, and the pins that
# move onto that net. The gate comes from the cluster nearest to the pins
# it joins.
proc gate {role inputs output loads} {
  set joined $loads
  foreach {pin net_name} $inputs {
    if {$net_name in {high low}} {
      continue
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name"
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend joined "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  set prefix [nearest [centroid $joined] $role]
  set spare ${prefix}_$role
  set net [odb::dbNet_create $::block $output]
  if {$net eq "NULL"} {
    fail "could not create net $output"
  }
  $net setSigType SIGNAL
  foreach {pin net_name} $inputs {
    if {$net_name in {high low}} {
      set net_name ${prefix}_$net_name
    }
    move $spare/$pin $net_name
  }
  foreach pin [[inst $spare] getITerms] {
    if {[$pin isOutputSignal]} {
      move $spare/[[$pin getMTerm] getName] $output
    }
  }
  foreach load $loads {
    move $load $output
  }
  lappend ::used [list $spare $output [lmap {pin net_name} $inputs {set net_name}] $loads]
}

# A reset gate that stays in a synchronizer's path gets its reset input
# tied off by the nearest cluster's tie cell.
proc tie {path level} {
  set prefix [nearest [center [inst [string range $path 0 [expr {[string last / $path] - 1}]]]] ""]
  move $path ${prefix}_$level
  lappend ::used [list ${prefix}_tie_$level ${prefix}_$level $level $path]
}

# INIT_BUSY RESETS TO 1
# init_busy_reg's D becomes rst_n NAND clearing_n, so the register is 1 in
# reset and follows clearing after it. The old NOR2 is left without a load.
gate nand [list A rst_n B $clearing_n] a1_init_busy_next {u_sequencer.init_busy_reg/D}

# INIT_BUSY ONLY WITH THE CORE SEEN OUT OF RESET
# STATUS bit 1 takes init_busy_now AND core_ready (the fabric reset
# synchronizer's output, as used by the bus side) through a NAND2 and an
# inverter, in front of the read mux's AND4.
gate nand [list A [net_of _23686_/Y] B [net_of _23512_/Y]] a1_status_busy_n {}
gate inverter_0 [list A a1_status_busy_n] a1_status_busy {_23688_/A}

# ID STEPPING
# ID bit 0 goes from 0 to 1. The read mux of bit 0 loads the fabric value
# from its AO21's A input pair and the held or acknowledged data from its B
# input, and the net into _23585_ is the load of ID into HRDATA. An AO22
# with two inputs tied high ORs that load into the B input.
gate mux [list A1 [net_of _23677_/B] A2 high B1 [net_of _23585_/A] B2 high] a1_read_id {_23677_/B}

# STATUS SYNCHRONIZERS WITHOUT RESET
# Each stage keeps its reset gate, whose reset input is tied inactive.
foreach flop {init_busy chunk_active} {
  foreach candidate [[[iterm u_ahb_regs.u_${flop}_sync.stage1_reg/D] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set stage1_gate [[$candidate getInst] getName]
    }
  }
  foreach candidate [[[iterm u_ahb_regs.u_${flop}_sync.stage2_reg/D] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set stage2_gate [[$candidate getInst] getName]
    }
  }
  tie $stage1_gate/B high
  tie $stage2_gate/B low
}

# WIRES OF THE CHANGED NETS
set changed_nets [lsort [dict keys $changed]]
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  if {[$net isSpecial]} {
    fail "changed net $net_name is special"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

set stream [open [file join $out_dir changed_nets.txt] w]
puts $stream [join $changed_nets \n]
close $stream

# SPARES USED AND LEFT
set stream [open [file join $out_dir spares.rpt] w]
puts $stream "spare cells used by stepping A1"
foreach entry $used {
  lassign $entry spare output inputs loads
  set master [[[inst $spare] getMaster] getName]
  lassign [center [inst $spare]] x y
  puts $stream [format "  %-26s %-22s at (%.2f, %.2f) um  inputs %s  output %s  loads %s" $spare $master \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $inputs $output $loads]
}
puts $stream "free spares per cluster after stepping A1"
set total_free 0
set total 0
dict for {prefix place} $clusters {
  set free_roles {}
  set count 0
  foreach role {inverter_0 inverter_1 buffer_0 buffer_1 nand nor aoi oai mux flop} {
    if {[$block findInst ${prefix}_$role] ne "NULL"} {
      incr count
      if {[free $prefix $role]} {
        lappend free_roles $role
      }
    }
  }
  incr total $count
  incr total_free [llength $free_roles]
  puts $stream [format "  %-14s at (%.1f, %.1f) um  %2d of %2d free  %s" $prefix [expr {[lindex $place 0] / $dbu}] \
    [expr {[lindex $place 1] / $dbu}] [llength $free_roles] $count [join $free_roles]]
}
puts $stream "spares: $total_free of $total free in [dict size $clusters] clusters"
close $stream
puts "a1_spares: [llength $used] edits, [llength $changed_nets] changed nets, $total_free of $total spares free"

write_db [file join $out_dir patched.odb]
