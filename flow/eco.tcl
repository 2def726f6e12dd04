source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] straight_guides.tcl]

# The global router keeps a pointer to the congestion report's file name,
# not a copy, and an incremental route takes the name that was current when
# -start_incremental set it up (on a routed database, every time). A name
# given to global_route as a temporary value is freed when the command
# returns, so a later round wrote its report under a name of stray bytes in
# the working folder, and stopped (ODB-0269) once those bytes held a slash.
# Each round's name is therefore kept in a global array for the whole session
# and set before -start_incremental (see ROUTING). As a fallback, report
# files written since the stage began under another name are still found by
# content, moved to the report's place and counted in the log.
proc move_stray_congestion_reports {since target} {
  set found 0
  foreach name [glob -nocomplain -types f -directory [pwd] -tails * .*] {
    if {[file mtime $name] < $since || [file size $name] == 0} {
      continue
    }
    set handle [open $name]
    set head [read $handle 16]
    close $handle
    if {$head eq "violation type: "} {
      file rename -force $name $target
      incr found
    }
  }
  return $found
}

set report_dir [file join $build_dir reports]
file mkdir $report_dir
set ::clock_tree_built 1
set stage_start [clock seconds]
open_checkpoint [file join $build_dir routed.odb] $sdc_file
set block [ord::get_db_block]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# PARASITICS
# Extraction drops the router's patches from the database that it runs in,
# so every database is extracted by an openroad session of its own, and the
# SPEF is read for each corner, as sign-off reads it.
proc extract {checkpoint name} {
  global build_dir kit_dir corners threads
  set spef [file join $build_dir $name.spef]
  set script [file join $build_dir ${name}_extract.tcl]
  set handle [open $script w]
  puts $handle "read_db $checkpoint"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec openroad -exit -no_init -no_splash -threads $threads \
    -log [file join $build_dir ${name}_extract.log] $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction wrote no $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# MISSES
# Misses are judged as sign-off's modes see them: the scan enable held at 0
# (functional paths into D) and at 1 (shift paths into SI). With the enable
# free, OpenSTA times both inputs of every scan flop against each other's
# case, which reports hold misses that neither mode has.
proc report_slack {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Endpoints and slack from a report_checks -format end file. A line that
# is neither a heading nor an endpoint stops the stage, so that a changed
# report can't pass as one without misses.
proc read_endpoints {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set endpoints {}
  foreach line $lines {
    if {[string trim $line] in {"" "No paths found."} || [string match {\[WARNING*} $line] || [regexp {^-+$} $line]
        || [regexp {^\s*(Endpoint|Delay|Required)\M} $line] || [regexp {^(min|max)_delay/(hold|setup) group \S+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\((VIOLATED|MET)\))?$} $line \
          -> endpoint cell required actual slack]} {
      error "eco: unparsed line in $report: $line"
    }
    lappend endpoints $endpoint $cell $slack
  }
  return $endpoints
}

# Sign-off's functional mode holds the scan enable at 0, and its shift mode
# times it as an input. The three states are 0, 1 (shift paths into SI) and
# free, with the enable's own hold paths into SE and the clock gates.
proc set_scan_state {value} {
  if {$value eq "free"} {
    free_scan_enable
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
}

proc find_misses {label} {
  global corners report_dir eco_setup_margin eco_hold_margin
  set misses {}
  foreach value {0 1 free} {
    set_scan_state $value
    report_slack "$label, scan enable $value"
    foreach corner $corners {
      foreach {delay margin} [list max $eco_setup_margin min $eco_hold_margin] {
        set report [file join $report_dir eco_${label}_scan_en_${value}_${delay}_$corner.rpt]
        report_checks -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $margin -format end > $report
        foreach {endpoint cell slack} [read_endpoints $report] {
          if {$slack < $margin} {
            lappend misses [list $value $corner $delay $endpoint $cell $slack]
          }
        }
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set setup [llength [lsearch -all -index 2 $misses max]]
  puts "eco: $label, [expr {[llength $misses] - $setup}] hold and $setup setup endpoints under the margins\
    ($eco_hold_margin ps, $eco_setup_margin ps)"

  # Electrical misses, with the scan enable held at 0: pins over their slew
  # limit, and clock sinks too far from their leaf driver.
  set report [file join $report_dir eco_${label}_slew.rpt]
  report_check_types -max_slew -violators > $report
  set slew [read_slew_violators $report]
  foreach {pin limit value} $slew {
    lappend misses [list 0 all slew $pin $limit [expr {$limit - $value}]]
  }
  set far [far_clock_sinks]
  foreach {pin distance} $far {
    lappend misses [list 0 all reach $pin $distance 0]
  }
  puts "eco: $label, [expr {[llength $slew] / 3}] pins over their slew limit, [expr {[llength $far] / 2}] clock sinks\
    beyond [set ::clock_sink_reach] um of their leaf driver"

  # Port registers off their clock's mean arrival, at the top only
  if {[info exists ::port_register_tolerance]} {
    set skewed [skewed_port_registers]
    foreach {pin target arrival} $skewed {
      lappend misses [list 0 ss skew $pin $target [expr {$::port_register_tolerance - abs($arrival - $target)}]]
      puts [format "eco: %s, %s at %.1f ps at SS, mean %.1f ps" $label $pin $arrival $target]
    }
    puts "eco: $label, [expr {[llength $skewed] / 3}] port registers beyond $::port_register_tolerance ps of their\
      clock's mean arrival"
  }
  return $misses
}

# Pins, limits and slews from a report_check_types -max_slew -violators
# file. A line that is neither a heading nor a pin stops the stage.
proc read_slew_violators {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set result {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string match {\[WARNING*} $line] || [regexp {^-+$} $line]
        || [regexp {^\s*(max slew|Pin\s+Limit)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      error "eco: unparsed line in $report: $line"
    }
    lappend result $pin $limit $value
  }
  return $result
}

# Clock pins of registers and clock gates (not of macros, whose clock nets
# are trunks of their own) farther than clock_sink_reach (um, Manhattan)
# from the driver of their clock net. The tree builder put one partition reset
# register 98 um from its leaf buffer, and its clock slew missed the limit.
# The top's tree stage gives every such sink a buffer of its own, aimed at
# its arrival, so a buffer here is a fallback that moves the arrival.
proc far_clock_sinks {} {
  global block clock_sink_reach
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy)) / double($dbu)}]
      if {$distance > $clock_sink_reach} {
        lappend result "[$inst getName]/[[$iterm getMTerm] getName]" [format %.1f $distance]
      }
    }
  }
  return $result
}

proc db_iterm {pin} {
  if {![string match */* [get_full_name $pin]]} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

proc pin_slack {pin delay corner} {
  set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  if {[llength $path] == 0} {
    return 1e9
  }
  return [get_property $path slack]
}

# PORT REGISTERS
# The port budgets count from the port registers' mean clock arrival at SS.
# A register is found as the tree stage finds it: the end of a path from an
# input port, or the launch of a path to an output port.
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

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Clock pin, mean and arrival of every port register further than
# port_register_tolerance from its clock's mean.
proc skewed_port_registers {} {
  global port_register_tolerance
  unset_case_analysis [get_ports scan_en]
  set registers {}
  set sum {}
  set count {}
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
    lappend registers "[$inst getName]/CLK" $clock $arrival
    dict set sum $clock [expr {[dict exists $sum $clock] ? [dict get $sum $clock] + $arrival : $arrival}]
    dict incr count $clock
  }
  set_case_analysis 0 [get_ports scan_en]
  set result {}
  foreach {pin clock arrival} $registers {
    set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    if {abs($arrival - $mean) > $port_register_tolerance} {
      lappend result $pin $mean $arrival
    }
  }
  return $result
}

# Clock nets below a net's clock gate (or port), through buffers
proc branch_nets {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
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

# CELL CHOICES
# A standard cell may take any size of its own family and pins that the flow
# allows, and any threshold flavour of its own size.
set families {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(.+?)(x[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family size flavor]} {
      set pins [lsort [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}}]]
      dict lappend families [list $family $pins] [list [$master getName] $size]
    }
  }
}

proc allowed {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc alternatives {name} {
  global families
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [$master getType] ne "CORE"
      || ![regexp {^(.+?)(x[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> family size flavor]} {
    return {}
  }
  set pins [lsort [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}}]]
  set result {}
  foreach entry [dict get $families [list $family $pins]] {
    lassign $entry other other_size
    if {$other ne $name && ($other_size eq $size || [allowed $other])} {
      lappend result $other
    }
  }
  return $result
}

# SETUP
# Each failing path is walked from its end, and every standard cell that
# drives it tries each of its alternatives. The one that gives the endpoint
# the most slack is kept, provided that the corner's total negative slack and
# the worst hold slack don't get worse, until the endpoint meets the margin
# or no alternative helps.
proc repair_setup {pin corner} {
  global block eco_setup_margin eco_hold_margin corners
  for {set pass 0} {$pass < 20} {incr pass} {
    # A path found here is freed by the next timing query, which crashed a
    # later get_property on it, so its pins are taken at once.
    set path [find_timing_paths -to $pin -path_delay max -scenes $corner]
    set slack [get_property $path slack]
    set drivers {}
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] eq "output" && [db_iterm $driver] ne "NULL"} {
        set drivers [linsert $drivers 0 $driver]
      }
    }
    if {$slack >= $eco_setup_margin} {
      return 1
    }
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    set hold {}
    foreach scene $corners {
      lappend hold [expr {min([sta::worst_slack_scene [sta::find_scene $scene] min], 1e-12 * $eco_hold_margin)}]
    }
    set best_slack $slack
    set best {}
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set current [get_property $cell ref_name]
      foreach other [alternatives $current] {
        replace_cell $cell $other
        set other_slack [pin_slack $pin max $corner]
        set kept [expr {$other_slack > $best_slack + 0.5
          && [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] >= $tns}]
        foreach scene $corners limit $hold {
          if {[sta::worst_slack_scene [sta::find_scene $scene] min] < $limit} {
            set kept 0
          }
        }
        if {$kept} {
          set best_slack $other_slack
          set best [list $cell $other]
        }
        replace_cell $cell $current
      }
    }
    if {$best eq ""} {
      return 0
    }
    replace_cell {*}$best
  }
  return 0
}

# HOLD
# The new nets take a name of their own: a net named like an instance makes
# the SPEF reader take its nodes for that instance's pins and drop their
# coupling (STA-1652).
# A delay cell goes in front of the failing input, the smallest of the
# kit's four that brings the input to the margin while the setup of the
# paths into it keeps its own. The flow bars these cells elsewhere.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells

proc repair_hold {pin corner} {
  global block delay_cells eco_hold_margin eco_setup_margin corners
  if {[pin_slack $pin min $corner] >= $eco_hold_margin} {
    return 1
  }
  set endpoint [get_full_name $pin]
  set setup {}
  foreach scene $corners {
    lappend setup [expr {min([pin_slack $pin max $scene], $eco_setup_margin)}]
  }
  set box [[db_iterm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set buffer [insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] -location [list $x $y] \
    -buffer_name eco_hold -net_name eco_hold_net]
  set kept ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set fits 1
    foreach scene $corners limit $setup {
      if {[pin_slack $pin max $scene] < $limit} {
        set fits 0
      }
    }
    if {!$fits} {
      break
    }
    set kept $cell
    if {[pin_slack $pin min $corner] >= $eco_hold_margin} {
      break
    }
  }
  if {$kept eq ""} {
    error "eco: a delay cell at $endpoint misses its setup, so its hold can't be repaired"
  }
  replace_cell $buffer $kept
  return [expr {[pin_slack $pin min $corner] >= $eco_hold_margin}]
}

# SLEW
# The driver of the net takes the smallest drive of its family, in its own
# threshold flavour where one serves, that brings every pin of the net under
# the limit, provided that no corner's worst hold slack falls under the
# margin and setup TNS does not grow.
proc drive_key {name} {
  if {![regexp {x(p)?([0-9]+)(?:p([0-9]+))?f?_ASAP7_75t_(R|L|SL)$} $name -> point whole fraction flavor]} {
    return {1e9 9}
  }
  set drive [expr {$point eq "p" ? double("0.$whole") : double($whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  return [list $drive [dict get {L 0 R 1 SL 2} $flavor]]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc repair_slew {name limit} {
  global corners eco_hold_margin slew_buffer block
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set driver $candidate
    }
  }
  if {$driver eq "" || [db_iterm $driver] eq "NULL"} {
    return 0
  }
  set cell [get_cells -of_objects $driver]
  set current [get_property $cell ref_name]
  set own [drive_key $current]
  set tns {}
  set hold {}
  foreach scene $corners {
    lappend tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]
    lappend hold [expr {min([sta::worst_slack_scene [sta::find_scene $scene] min], 1e-12 * $eco_hold_margin)}]
  }
  set guard {{} {
    upvar tns tns hold hold
    global corners
    foreach scene $corners total $tns worst $hold {
      if {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] < $total
          || [sta::worst_slack_scene [sta::find_scene $scene] min] < $worst} {
        return 0
      }
    }
    return 1
  }}
  set choices {}
  foreach other [alternatives $current] {
    set key [drive_key $other]
    if {[lindex $key 0] > [lindex $own 0]} {
      lappend choices [list {*}$key $other]
    }
  }
  set best $current
  set best_slew [net_slew $net]
  foreach choice [lsort -real -index 0 [lsort -integer -index 1 $choices]] {
    set other [lindex $choice 2]
    replace_cell $cell $other
    set slew [net_slew $net]
    if {[apply $guard] && $slew < $best_slew} {
      set best $other
      set best_slew $slew
      if {$slew <= 0.95 * $limit} {
        return 1
      }
    }
  }
  replace_cell $cell $best
  # No size of the driver is enough: a buffer goes halfway between the
  # driver and its loads, and drives them.
  # The point is taken from the driver itself, not from the net's first
  # pin, which can be a load and then leaves the weak driver most of the
  # wire.
  set dbu [$block getDbUnitsPerMicron]
  set driver_iterm [db_iterm $driver]
  set db_net [$driver_iterm getNet]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver_iterm} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set box [[$driver_iterm getInst] getBBox]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 2}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 2}]
  set loads [lmap p [get_pins -quiet -of_objects $net] {expr {[get_property $p direction] eq "input" ? $p : [continue]}}]
  insert_buffer -load_pins $loads -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  set branch [[db_iterm [lindex $loads 0]] getNet]
  set worst [expr {max([net_slew $net], [net_slew [get_nets [$branch getName]]])}]
  puts [format "eco: %s, buffered, slew %.1f ps against %.1f ps before routing" $name $worst $limit]

  # The driver's net keeps the extracted parasitics of its whole old route
  # until the round's extraction, so the slew read here overstates it. The
  # buffer stands if timing allows, and the extraction after the round
  # judges the slew again.
  return [apply $guard]
}

# CLOCK REACH
# A clock buffer of the tree's own type goes halfway between the leaf
# driver and the far sink, on that sink's branch alone.
proc repair_reach {name} {
  global block cts_buffer
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set iterm [db_iterm $pin]
  set net [$iterm getNet]
  set dbu [$block getDbUnitsPerMicron]
  set a [[[$net getFirstOutput] getInst] getBBox]
  set b [[$iterm getInst] getBBox]
  set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $dbu}]
  set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $dbu}]
  insert_buffer -load_pins $pin -buffer_cell $cts_buffer -location [list $x $y] \
    -buffer_name eco_clock -net_name eco_clock_net
  set branch [$iterm getNet]
  if {$branch eq $net} {
    return 0
  }
  $branch setSigType CLOCK
  return 1
}

# PORT REGISTER ARRIVAL
# The input of the register's own tap buffer, or its clock pin where it has
# none, moves to the net of its own gating branch whose pin nearest to the
# register best gives it the mean. Only nets with a pin within
# clock_sink_reach are taken, and a tap's own net never, so the new wire is
# short and the extracted arrival at that pin holds. Distance is scored at
# 0.2 ps/um, as at the tree stage. A tap placed by its leaf's estimate at the
# tree stage was found 72 ps late once routed, from 133 um of leaf wire.
proc repair_skew {name target} {
  global block clock_sink_reach port_register_tolerance
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set iterm [db_iterm $pin]
  set arrival [pin_arrival $iterm]
  set input $iterm
  set stage 0.0
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_port_* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set stage [expr {$arrival - [pin_arrival $input]}]
  }
  set old [$input getNet]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_score 1e30
  foreach net [branch_nets $old] {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [regexp {^clkbuf_(macro|port)_} [[$source getInst] getName]]} {
      continue
    }
    set nearest 1e30
    foreach other [$net getITerms] {
      if {$other eq $input} {
        continue
      }
      set box [[$other getInst] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set reference $other
      }
    }
    if {$nearest > $clock_sink_reach} {
      continue
    }
    set estimate [expr {[pin_arrival $reference] + $stage}]
    set score [expr {abs($estimate - $target) + 0.2 * $nearest}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_estimate $estimate
    }
  }
  if {$best eq "" || $best eq $old} {
    return 0
  }
  $input disconnect
  $input connect $best
  lappend ::reconnected_nets $old $best
  puts [format "eco: %s, %.1f ps at SS, %s from %s, estimated %.1f ps, target %.1f ps" $name $arrival \
    [[$input getInst] getName]/[[$input getMTerm] getName] [$best getName] $best_estimate $target]
  return [expr {abs($best_estimate - $target) <= $port_register_tolerance}]
}

# ROUNDS
# Each round reads the misses from the last extraction, makes its edits,
# legalizes only the new and changed cells, routes the nets of every changed
# cell again and extracts the result. The stage stops with an error on a
# miss that it can't trace to a cell or can't repair, and when misses remain
# after the last round.
extract [file join $build_dir routed.odb] eco_before
set misses [find_misses before]
if {[llength $misses] == 0} {
  puts "eco: no endpoint under the margins, the routed database passes unchanged"
  file copy -force [file join $build_dir routed.odb] [file join $build_dir eco.odb]
  file mtime [file join $build_dir eco.odb] [clock seconds]
  exit
}

set round 0
while {[llength $misses] > 0} {
  incr round
  if {$round > $eco_rounds} {
    # The margins steer the repair; after the last round only a miss of
    # the limit itself (negative slack, or an electrical miss) stops the
    # stage. Endpoints left between zero and the margin are listed.
    set failing [lmap miss $misses {expr {[lindex $miss 2] in {slew reach skew} || [lindex $miss 5] < 0 ? $miss : [continue]}}]
    foreach miss $misses {
      puts "eco: after $eco_rounds rounds, under the margin: [lrange $miss 0 5]"
    }
    if {[llength $failing] > 0} {
      error "eco: [llength $failing] endpoints still miss after $eco_rounds rounds"
    }
    incr round -1
    break
  }
  set round_start [clock seconds]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # An edit on a routed database read in this session crashed the global
  # router's callback (signal 11 in addDirtyNet) unless the incremental
  # route was started first.
  set ::congestion_report_names($round) [file join $report_dir congestion_eco_$round.rpt]
  grt::set_congestion_report_file $::congestion_report_names($round)
  global_route -start_incremental

  # Edits, setup first
  set ::reconnected_nets {}
  set untraced {}
  set unrepaired {}
  set short 0
  foreach miss [lsort -index 2 -decreasing $misses] {
    lassign $miss value corner delay endpoint cell slack
    if {$delay eq "slew"} {
      if {![repair_slew $endpoint $cell]} {
        lappend unrepaired "$endpoint (slew, [expr {$cell - $slack}] ps against $cell ps)"
      }
      continue
    }
    if {$delay eq "skew"} {
      if {![repair_skew $endpoint $cell]} {
        lappend unrepaired "$endpoint (clock arrival [format %.1f [expr {$::port_register_tolerance - $slack}]] ps from\
          the mean of $cell ps)"
      }
      continue
    }
    if {$delay eq "reach"} {
      if {![repair_reach $endpoint]} {
        lappend unrepaired "$endpoint (clock sink $cell um from its leaf driver)"
      }
      continue
    }
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1 && $delay eq "max"} {
      set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
      lappend untraced "$endpoint ($cell, $delay, $corner, scan enable $value, $slack ps)"
      continue
    }
    set_scan_state $value
    if {$delay eq "min"} {
      if {![repair_hold $pin $corner]} {
        incr short
      }
    } elseif {![repair_setup $pin $corner]} {
      lappend unrepaired "$endpoint ($delay, $corner, scan enable $value, $slack ps)"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $untraced] > 0} {
    error "eco: [llength $untraced] endpoints are not cell pins and can't be traced:\n[join $untraced \n]"
  }
  if {[llength $unrepaired] > 0} {
    error "eco: no edit brings these endpoints to the margin:\n[join $unrepaired \n]"
  }

  # Legalization of new and changed cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Changed cells and their nets
  set added {}
  set resized {}
  set moved 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      dict incr added $master
    } else {
      lassign [dict get $before $name] old location
      if {$old eq $master && $location eq [$inst getLocation]} {
        continue
      }
      if {$old ne $master} {
        dict incr resized "$old $master"
      } else {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  # A reconnected clock pin changes no cell, so its old and new nets are
  # added by name.
  foreach net $::reconnected_nets {
    dict set nets [$net getName] $net
  }
  puts "eco: round $round, $short hold endpoints left short of the margin for the next round"
  dict for {master count} $added {
    puts "eco: round $round, added $count $master"
  }
  dict for {change count} $resized {
    puts "eco: round $round, changed $count [lindex $change 0] to [lindex $change 1]"
  }
  puts "eco: round $round, $moved unchanged cells moved by legalization, [dict size $nets] nets to route again"

  # ROUTING OF THE CHANGED NETS
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set congestion_options {}
  if {$allow_congestion} {
    set congestion_options -allow_congestion
  }
  global_route -end_incremental {*}$congestion_options
  set stray [move_stray_congestion_reports $round_start $::congestion_report_names($round)]
  puts "eco: round $round, congestion report files moved from other names: $stray"
  foreach {pattern edge} $straight_port_nets {
    straighten_port_guides $pattern $edge
  }

  # Run again on a routed database read from disk, the router reported
  # about 120 spacing violations between the clock tree's nets, which carry
  # a non-default rule, and the rails on M1 and M2, on wires that it hadn't
  # touched, and couldn't clear them. The rule is taken off so that the
  # router judges those wires by the kit's own spacing, as sign-off does.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop on a pin with no access point (DRT-1231) on a net
  # that the edits didn't touch. That net's wires are destroyed too and the
  # router runs again, a few times at most.
  set drc_report [file join $report_dir eco_route_drc_$round.rpt]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set net NULL
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> name]} {
      set iterm [$block findITerm $name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$attempt >= 4 || $net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: detailed route stopped: $message"
    }
    puts "eco: net [$net getName] loses its wires after DRT-1231 on $name"
    odb::dbWire_destroy [$net getWire]
  }
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: round $round, router violations: $markers"
  if {$markers > 0} {
    error "eco: the router left $markers violations in round $round"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after round $round"
  }

  set checkpoint [file join $build_dir eco_round_$round.odb]
  write_db $checkpoint
  extract $checkpoint eco_round_$round
  set misses [find_misses after_round_$round]
  puts "eco: round $round took [expr {[clock seconds] - $round_start}] s"
}

report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary \
  > [file join $report_dir eco_after_setup_ss.rpt]
report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary \
  > [file join $report_dir eco_after_hold_ff.rpt]
report_design_area
file rename -force $checkpoint [file join $build_dir eco.odb]
puts "eco: $round rounds, [expr {[clock seconds] - $stage_start}] s"
