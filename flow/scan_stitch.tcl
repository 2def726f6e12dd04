set block [ord::get_db_block]
if {![info exists ::scan_sync_pattern]} { set ::scan_sync_pattern {*_sync.stage*} }
if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file [file join $::build_root [$block getName] scan_chains.txt]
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
# CHAIN ENDS AT THE PINS
# Where scan_end_rows is set (the partition), a path through a scan pin has
# two budgets in series, so each chain starts and ends on a flop placed at its
# pin: the flops nearest to the scan pins are taken out of the serpentine,
# and the n-th of them goes straight inside its pin, in the n-th of the given
# number of rows nearest to the pin's edge, before legalization.
proc scan_pin_point {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "scan_stitch: no placed pin $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set end_rows [expr {[info exists ::scan_end_rows] ? $::scan_end_rows : 0}]
set pinned_ends {}
set order {}
dict for {clock bits} $::scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set flops [dict get $domains $clock]
  set chain_ends {}
  if {$end_rows > 0} {
    set pins {}
    foreach bit $bits {
      lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set pin_points [lmap pin $pins {scan_pin_point $block $pin}]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 0}]] / [llength $pin_points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 1}]] / [llength $pin_points]}]
    set ranked {}
    foreach inst $flops {
      if {[string match $::scan_sync_pattern [$inst getName]]} continue
      lassign [scan_inst_point $inst] x y
      lappend ranked [list [expr {hypot($x - $cx, $y - $cy)}] $inst]
    }
    set nearest [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {[llength $pins] - 1}]] {lindex $entry 1}]
    if {[llength $nearest] != [llength $pins]} {
      error "scan_stitch: too few flops on $clock for the chain ends"
    }
    # Each pin takes the nearest of the remaining flops, pins west to east.
    set pin_order [lsort -integer -index 1 [lmap pin $pins point $pin_points {list $pin [lindex $point 0] [lindex $point 1]}]]
    foreach entry $pin_order {
      lassign $entry pin x y
      set best ""
      set best_distance 0
      foreach inst $nearest {
        lassign [scan_inst_point $inst] ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set nearest [lsearch -all -inline -not -exact $nearest $best]
      dict set chain_ends $pin $best
      lappend pinned_ends [list $pin $x $y $best]
    }
    set ends [dict values $chain_ends]
    set flops [lmap inst $flops {expr {$inst in $ends ? [continue] : $inst}}]
  }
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
    set bit [lindex $bits $chain]
    set chain_flops [lrange $serpentine $first $last]
    if {$end_rows > 0} {
      set chain_flops [concat [list [dict get $chain_ends "scan_in\[$bit\]"]] $chain_flops [list [dict get $chain_ends "scan_out\[$bit\]"]]]
    }
    lappend order [list $clock $bit $chain_flops]
  }
}

# The end flops go inside their pins, spread over the rows nearest to the
# pins' edge, and legalization takes them from there.
if {$end_rows > 0} {
  set rows_near {}
  foreach row [$block getRows] {
    lappend rows_near [list [[$row getBBox] yMin] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
  }
  set rows_near [lsort -integer -index 0 $rows_near]
  set index 0
  foreach entry [lsort -integer -index 1 $pinned_ends] {
    lassign $entry pin x y inst
    if {$y > [[$block getCoreArea] yMin]} {
      error "scan_stitch: chain ends are placed for pins on the bottom edge only, $pin is not"
    }
    lassign [lindex $rows_near [expr {$index % $end_rows}]] row_y orientation row_x0 row_x1
    set width [[$inst getMaster] getWidth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set cell_x [expr {max($row_x0, min($row_x1 - $width, (($x - $width / 2) / $site_width) * $site_width))}]
    $inst setOrient $orientation
    $inst setLocation $cell_x $row_y
    puts "scan_stitch: [$inst getName] placed inside $pin"
    incr index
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
