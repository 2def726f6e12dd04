source [file join [file dirname [info script]] common.tcl]

set report_dir [file join $build_dir reports]
file mkdir $report_dir
open_checkpoint [file join $build_dir placed.odb] $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts SRAMs and partitions on a macro tree of its own. The
# SRAMs were then clocked well off the registers that they talk to, and a
# partition's insertion delay pulled every gated branch of the top up to it,
# which left the top's registers 100 ps behind the partitions' own. So the
# macro clock pins are taken off the net for the build and tapped from the
# finished tree afterwards. Each entry: pin, net, insertion delay in ps.
proc partition_insertion {partition} {
  global partition_root
  set handle [open [file join $partition_root $partition ${partition}_ss.lib]]
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle]]
  close $handle
  if {[llength $paths] != 4} {
    error "expected a min and a max clock tree path in the SS view of $partition"
  }
  return [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    set insertion 0.0
  } elseif {[$master getName] in $partitions} {
    set iterm [$inst findITerm core_clk]
    set insertion [partition_insertion [$master getName]]
  } else {
    continue
  }
  lappend macro_clocks $iterm [[$iterm getNet] getName] $insertion
  $iterm disconnect
}
puts "[expr {[llength $macro_clocks] / 3}] macro clock pins taken off the tree"

# CLOCK TREE
# BUFx12 throughout, with clock wires estimated on M5.
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer -sink_clustering_enable -repair_clock_nets
source [file join $flow_dir channel_ports.tcl]
channel_adopt_clock_cells

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival at the registers, so the SDC
# is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# MACRO TAPS
# Each macro gets a buffer of its own beside its clock pin. The buffer is fed
# from the buffered net of the same tree whose arrival at SS best gives the
# pin the registers' mean latency less the macro's insertion delay. A tap is
# scored by its arrival error and, at 0.2 ps/um, by its distance, since the
# wire adds delay. A second pass corrects the first by the error measured at
# the pin.
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc best_tap {nets x y target} {
  global dbu
  set best ""
  set best_score 1e30
  foreach net $nets {
    # The root net is driven by the clock port, so a load stands in for its
    # driver there. A tap never feeds from another tap.
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [lmap load [$net getITerms] {
        expr {[regexp {^clkbuf_(macro|port)_} [[$load getInst] getName]] ? [continue] : $load}
      }] 0]
    }
    if {$driver eq "" || [regexp {^clkbuf_(macro|port)_} [[$driver getInst] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set score [expr {abs([pin_arrival $driver] - $target) + 0.2 * $distance}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

# Mean register latency of each clock at SS, macros left out.
set macro_masters [concat $partitions [lmap {iterm net insertion} $macro_clocks {[[$iterm getInst] getMaster] getName}]]
set register_latency {}
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macro_masters} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count > 0} {
    dict set register_latency [get_full_name $clock] [expr {$total / $count}]
  }
}
puts "mean register latency at SS: $register_latency ps"

set buffer_master [[ord::get_db] findMaster $cts_buffer]
set buffer_offset [expr {round(($macro_halo + 1.0) * $dbu)}]
set core [$block getCoreArea]
set taps {}
set index 0
foreach {iterm net_name insertion} $macro_clocks {
  set nets [tree_nets [$block findNet $net_name]]
  foreach net $nets {
    if {[$net getFirstOutput] ne "NULL"} {
      set driver [$net getFirstOutput]
      break
    }
  }
  set clock [get_full_name [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]]
  set target [expr {[dict get $register_latency $clock] - $insertion}]
  if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] && [info exists sram_clock_advance]} {
    set target [expr {$target - $sram_clock_advance}]
  }

  # The buffer stands just outside the halo of the macro edge that holds the pin.
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$macro xMin] - $buffer_offset - [$buffer_master getWidth]}] }
    1 { set x [expr {[$macro xMax] + $buffer_offset}] }
    2 { set y [expr {[$macro yMin] - $buffer_offset - [$buffer_master getHeight]}] }
    3 { set y [expr {[$macro yMax] + $buffer_offset}] }
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [best_tap $nets $x $y $target]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend taps $iterm $buffer $nets $target
  incr index
}
if {[llength $taps] > 0} {
  estimate_parasitics -placement
  foreach {iterm buffer nets target} $taps {
    set input [$buffer findITerm A]
    set tap_driver [[$input getNet] getFirstOutput]
    if {$tap_driver eq "NULL"} {
      set tap_driver $input
    }
    set stage [expr {[pin_arrival $iterm] - [pin_arrival $tap_driver]}]
    lassign [$buffer getLocation] x y
    $input disconnect
    $input connect [best_tap $nets $x $y [expr {$target - $stage}]]
  }
  estimate_parasitics -placement
  foreach {iterm buffer nets target} $taps {
    puts [format "%s/%s on %s from %s: %.1f ps at SS, target %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$buffer getName] [[[$buffer findITerm A] getNet] getName] [pin_arrival $iterm] $target]
  }
}
detailed_placement

# PORT REGISTERS
# Registers on port paths must stay near their mean latency, since the port
# budgets count from it. Any that the tree left further off than
# port_register_tolerance gets a buffer of its own beside it, fed from the
# net of its own gating branch whose arrival best gives it the mean, as the
# macros are, and keeps it only if that brings it nearer. The branch is found by walking up from its leaf through
# clock buffers and inverters to a clock gate or the port.
# Any register or clock gate farther than clock_sink_reach from its leaf
# driver gets such a buffer too, aimed at the mean for a port register and
# at its present arrival for the others, and keeps it if that leaves the
# sink within the tolerance. The tree left two partition reset registers
# and a clock gate 95 to 99 um from their leaf, and the ECO stage's buffer
# halfway then made one reset register 52 ps late.
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc leaf_distance {iterm} {
  global dbu
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set a [[$driver getInst] getBBox]
  set b [[$iterm getInst] getBBox]
  return [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 / $dbu}]
}

# A register's own tap is fed from the net of its branch that passes
# nearest to it, judged by the arrival at that net's pin nearest to the tap
# (its driver or a load) plus the tap's own stage, and by that pin's
# distance at 0.2 ps/um. Only nets with a pin within clock_sink_reach are
# taken while there are any, so the wire that the tap adds is short and the
# estimate holds once routed. Judged by the net's driver alone, a tap was
# fed over 133 um of leaf wire, 37 ps late by the placement estimate and
# 72 ps late once routed. A macro's tap net may feed a register's tap,
# since the macros' taps are final by then and one more load moves a macro
# by little; at the spine's west edge it was the only net near
# head_rst_n[0]_reg with an arrival near the mean. Another register's tap
# net never feeds one.
proc best_port_tap {nets x y target stage input} {
  global dbu clock_sink_reach
  set best ""
  set best_score 1e30
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^clkbuf_port_} [[$driver getInst] getName]]} {
      continue
    }
    set nearest 1e30
    set reference ""
    foreach pin [$net getITerms] {
      if {$pin eq $input} {
        continue
      }
      set box [[$pin getInst] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set reference $pin
      }
    }
    if {$reference eq ""} {
      continue
    }
    set score [expr {abs([pin_arrival $reference] + $stage - $target) + 0.2 * $nearest + ($nearest > $clock_sink_reach ? 1e6 : 0)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

proc port_registers {} {
  set skip {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  lappend skip scan_en test_mode
  set sources [lmap port [all_inputs] {expr {[get_full_name $port] in $skip ? [continue] : $port}}]
  set registers {}
  foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [$path pin]]
    if {$cell ne ""} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [lrange [[$path path] pins] 1 end] {
      if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
        set cell [get_cells -of_objects $pin]
        dict set registers [get_full_name $cell] $cell
        break
      }
    }
  }
  return [dict values $registers]
}

if {[info exists port_register_tolerance]} {
  unset_case_analysis [get_ports scan_en]
  set port_taps {}
  set candidates {}
  set port_sum {}
  set port_count {}
  foreach cell [port_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
    if {[llength $clock] != 1} {
      continue
    }
    set arrival [pin_arrival $iterm]
    lappend candidates $inst $iterm $clock $arrival
    dict set port_sum $clock [expr {[dict exists $port_sum $clock] ? [dict get $port_sum $clock] + $arrival : $arrival}]
    dict incr port_count $clock
  }
  # The port budgets count from the port registers' own mean arrival.
  set port_mean {}
  dict for {clock count} $port_count {
    dict set port_mean $clock [expr {[dict get $port_sum $clock] / $count}]
  }
  puts "port register mean latency at SS: $port_mean ps"
  set checked [expr {[llength $candidates] / 4}]
  set wanted {}
  foreach {inst iterm clock arrival} $candidates {
    set target [dict get $port_mean $clock]
    set far [expr {[leaf_distance $iterm] > $clock_sink_reach}]
    if {abs($arrival - $target) > $port_register_tolerance || $far} {
      lappend wanted $inst $iterm $target $arrival $far $iterm
    }
  }

  # Other registers and clock gates beyond the reach are tapped for the
  # arrival that they have now. A clock gate is judged at its gated output,
  # because the tap's sharper slew makes the gate itself faster.
  set port_insts [lmap {inst iterm clock arrival} $candidates {set inst}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $port_insts} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [leaf_distance $iterm] <= $clock_sink_reach} {
      continue
    }
    set reference [$inst findITerm GCLK]
    if {$reference eq "NULL"} {
      set reference $iterm
    }
    set arrival [pin_arrival $reference]
    lappend wanted $inst $iterm $arrival $arrival 1 $reference
  }

  foreach {inst iterm target arrival far reference} $wanted {
    if {$far} {
      puts [format "%s: %.1f um from its leaf driver" [$inst getName] [leaf_distance $iterm]]
    }
    set nets [tree_nets [branch_root [$iterm getNet]]]
    set box [$inst getBBox]
    set x [expr {max([$core xMin], min([$box xMax], [$core xMax] - [$buffer_master getWidth]))}]
    set y [$box yMin]
    set leaf [$iterm getNet]
    $iterm disconnect
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [best_port_tap $nets $x $y $target 0.0 NULL]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend port_taps $iterm $buffer $nets $target $arrival $leaf $far $reference
    incr index
  }
  # The tap's own stage depends on the wire into it, so the choice is made
  # again twice, each time with the stage measured on the last choice.
  for {set refine 0} {$refine < 2} {incr refine} {
    estimate_parasitics -placement
    foreach {iterm buffer nets target arrival leaf far reference} $port_taps {
      set input [$buffer findITerm A]
      set stage [expr {[pin_arrival $reference] - [pin_arrival $input]}]
      lassign [$buffer getLocation] x y
      set net [best_port_tap $nets $x $y $target $stage $input]
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement

  # A tap that does not bring its register nearer to the mean is taken out,
  # unless the register is far from its leaf and the tap keeps it within
  # the tolerance.
  set kept 0
  set far_left 0
  foreach {iterm buffer nets target arrival leaf far reference} $port_taps {
    set now [pin_arrival $reference]
    set name [[$iterm getInst] getName]
    if {abs($now - $target) < abs($arrival - $target) || ($far && abs($now - $target) <= $port_register_tolerance)} {
      puts [format "%s from %s: %.1f ps at SS, was %.1f, target %.1f ps" $name \
        [[[$buffer findITerm A] getNet] getName] $now $arrival $target]
      incr kept
    } else {
      set tap_net [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $tap_net
      $iterm connect $leaf
      puts [format "%s: left on its leaf, a tap gave %.1f ps against %.1f" $name $now $arrival]
      incr far_left $far
    }
  }
  estimate_parasitics -placement
  puts "port registers: $checked checked; $kept of [expr {[llength $port_taps] / 8}] clock sinks beyond $port_register_tolerance ps\
    of the mean or $clock_sink_reach um of their leaf kept a buffer of their own, $far_left left beyond $clock_sink_reach um"
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}

proc report_slack {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_slack "after the tree"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff

# TIMING REPAIR
free_scan_enable
write_db [file join $build_dir cts_tree.odb]

# Hold misses at FF before repair, counted by the kind of endpoint: scan
# input, data input of a flop, pin of a macro or partition, or output port.
set hold_report [file join $report_dir cts_hold_before_repair_ff.rpt]
report_checks -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $hold_report
set kinds {}
set handle [open $hold_report]
set misses 0
foreach line [split [read $handle] \n] {
  if {![string match "*(VIOLATED)" $line]} {
    continue
  }
  incr misses
  set fields [lrange $line 0 end-1]
  if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} {
    error "unparsed line in $hold_report: $line"
  }
  set endpoint [lindex $fields 0]
  set slack [lindex $fields end]
  if {[string match */SI $endpoint]} {
    set kind scan_input
  } elseif {[string match */D $endpoint]} {
    set kind flop_data
  } elseif {[string first / $endpoint] < 0} {
    set kind output_port
  } else {
    set kind macro_or_other
  }
  dict incr kinds "$kind count"
  if {![dict exists $kinds "$kind worst"] || $slack < [dict get $kinds "$kind worst"]} {
    dict set kinds "$kind worst" $slack
  }
  dict set kinds "$kind total" [expr {[dict exists $kinds "$kind total"] ? [dict get $kinds "$kind total"] + $slack : $slack}]
}
close $handle
puts "hold misses at FF before repair: $misses endpoints"
foreach kind {scan_input flop_data macro_or_other output_port} {
  if {[dict exists $kinds "$kind count"]} {
    puts [format "  %-15s %5d, worst %6.1f ps, total %9.1f ps" $kind [dict get $kinds "$kind count"] \
      [dict get $kinds "$kind worst"] [dict get $kinds "$kind total"]]
  }
}

# The kit's delay cells serve hold repair: each gives several buffers' delay
# in about a buffer's area. They are barred elsewhere with the other *xp*
# cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Endpoints whose hold moves further between the tree and sign-off get a
# wider margin: for the repair only, the clock pins of each macro master in
# hold_macro_margins carry that much more hold uncertainty than the SDC's.
set widened {}
if {[info exists hold_macro_margins]} {
  set handle [open $sdc_file]
  set sdc_text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text -> sdc_hold_uncertainty]} {
    error "no hold uncertainty in $sdc_file"
  }
  foreach {pattern extra} $hold_macro_margins {
    set pins {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        foreach clock_pin {clk core_clk} {
          if {[$inst findITerm $clock_pin] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/$clock_pin]
          }
        }
      }
    }
    if {[llength $pins] == 0} {
      error "hold margin: no clock pin of $pattern"
    }
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $extra}] $pins
    lappend widened {*}$pins
    puts "hold margin of $pattern: $hold_margin + $extra ps on [llength $pins] clock pins"
  }
}

# Hold cells are RVT from the start, since they only add delay and RVT
# leaks least, so leakage recovery has none of them to swap. The LVT and
# SLVT buffers and delay cells are barred for hold repair alone.
set fast_hold_cells [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL */HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
set_dont_use $fast_hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use $fast_hold_cells
if {[llength $widened] > 0} {
  unset_clock_uncertainty -hold $widened
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

# REPORTS
report_slack "after repair"
report_design_area
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
set report [file join $report_dir cts_setup_ss.rpt]
report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary > $report
report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary > [file join $report_dir cts_hold_ff.rpt]

write_db [file join $build_dir cts.odb]
