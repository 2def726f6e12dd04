set block [ord::get_db_block]
if {![info exists ::scan_sync_pattern]} { set ::scan_sync_pattern {*_sync.stage*} }
if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file [file join build [$block getName] scan_chains.txt]
  if {[info exists ::env(OUT_DIR)]} {
    set ::scan_chain_file [file join $::env(OUT_DIR) scan_chains.txt]
  }
}

# Chains per clock port, as the scan_in and scan_out bits that each one uses.
# Bits 0 to 15 of the top are the partitions' chains, passed through in the
# RTL, in the order u_head0 to u_head3.
if {![info exists ::scan_chains]} {
  switch [$block getName] {
    attn_head { set ::scan_chains {core_clk {0 1 2 3}} }
    attn_engine { set ::scan_chains {core_clk {16 17 18 19} fabric_clk {20}} }
    default { error "scan_stitch: set scan_chains for [$block getName]" }
  }
}

# CLOCK OF EACH SCAN FLOP
# A flop belongs to the clock port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc scan_clock_root {net} {
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
  error "scan_stitch: clock net traced to no port: $seen"
}

set domains {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [scan_clock_root $clock_net]
  }
  dict lappend domains [dict get $roots $key] $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $::scan_chains $clock]} {
    error "scan_stitch: [llength [dict get $domains $clock]] scan flops on $clock, which has no chain"
  }
}

# ORDER BY PLACE
# Each domain's flops are laid on a serpentine of horizontal bands, and the
# serpentine is cut into chains of equal length, so each chain covers a
# compact band of the domain.
set order {}
dict for {clock bits} $::scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set flops [dict get $domains $clock]
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set count [llength $flops]
  set bands [expr {max([llength $bits], int(round(sqrt($count * $height / (2.0 * $width)))))}]
  set ranked {}
  foreach point $points {
    lassign $point inst x y
    set band [expr {min($bands - 1, int(($y - $bottom) * $bands / $height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ranked [list $band $along $inst]
  }
  set serpentine [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
  set chains [llength $bits]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend order [list $clock [lindex $bits $chain] [lrange $serpentine $first $last]]
  }
}

# STITCH
# SDFH has only QN, so each flop inverts the chain, which the shift
# simulation accounts for. The scan_out port is taken from its RTL tie.
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

file mkdir [file dirname $::scan_chain_file]
set report [open $::scan_chain_file w]
foreach entry $order {
  lassign $entry clock bit flops
  if {[string match $::scan_sync_pattern [[lindex $flops end] getName]]} {
    error "scan_stitch: chain $bit would end on synchronizer flop [[lindex $flops end] getName]"
  }
  set previous [scan_port_net $block "scan_in\[$bit\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$bit\]"
  }
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  # Synthesis may have buffered the RTL tie on its way to the port, so the
  # dead buffers are removed back to the tie cell.
  set dead_net $tie_net
  while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$dead_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads != 0 || [llength $drivers] != 1} {
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    set next_net "NULL"
    if {[string match BUF* $master]} {
      set next_net [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead_net
    set dead_net $next_net
  }

  puts $report "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $flops]"
  foreach inst $flops {
    puts $report [string map {\\ {}} [$inst getName]]
  }
  puts "scan_stitch: chain $bit on $clock, [llength $flops] flops"
}
close $report
