set flow_dir [file dirname [info script]]
source [file join $flow_dir libs.tcl]

set design $::env(DESIGN)
set build_dir [file join build $design]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set stage_start [clock seconds]
set partitions {}
source [file join $flow_dir $design.tcl]

# LIBRARIES
# Sequential Liberty first, so that the session's units are ps and fF. The
# partition's timing view stands in for each copy at the top.
source [file join $kit_dir liberty_suppressions.tcl]
suppress_message STA 1111
set read_libraries {}
foreach corner {ss ff} {
  set process [dict get {ss SS ff FF} $corner]
  set libraries($corner) [concat [kit_liberty $process] [macro_liberty $design]]
  foreach partition $partitions {
    lappend libraries($corner) [file join build $partition ${partition}_$corner.lib]
  }
  foreach library $libraries($corner) {
    if {![file exists $library]} {
      error "leakage: missing $library"
    }
    if {$library ni $read_libraries} {
      read_liberty $library
      lappend read_libraries $library
    }
  }
}
set input [file join $build_dir eco.odb]
read_db $input
set block [ord::get_db_block]

# PARASITICS
# Extraction drops the router's patches from the database that it runs in,
# so it runs in a session of its own, with sign-off's rules. A flavour swap
# keeps every pin shape, so the wires and this SPEF stay valid for the
# output.
set spef [file join $build_dir leakage.spef]
set script [file join $build_dir leakage_extract.tcl]
set handle [open $script w]
puts $handle "read_db $input"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]"
puts $handle "write_spef $spef"
close $handle
file delete $spef
exec openroad -exit -no_init -no_splash -threads $threads \
  -log [file join $build_dir leakage_extract.log] $script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "leakage: extraction wrote no $spef"
}
foreach corner {ss ff} {
  read_spef -name ${corner}_spef $spef
}

# MODES AND SCENES
# Both of sign-off's modes are timed in one session, each with its own SDC
# and both corners, so that every batch is judged in all four scenes at
# once. The shift SDC leaves scan_en free as an input, so shift mode times
# the SI paths and the enable's own paths as sign-off does. A mode's scenes
# must be defined before its SDC is read.
set ::clock_tree_built 1
set modes {func shift}
foreach mode $modes {
  set_mode $mode
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef ${corner}_spef
  }
  set sdc [file join $constraint_dir ${design}_$mode.sdc]
  # Sign-off's procedure file records, for the whole session, each port
  # that has an input delay with a reference pin, and refuses a second one.
  # Each mode's SDC is a constraint set of its own, so the record is cleared
  # before the next mode's SDC is read.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "$sdc names objects that the design lacks:\n[join $unmatched \n]"
  }
}

set setup_scenes [lmap mode $modes {expr {"${mode}_ss"}}]
set hold_scenes [lmap mode $modes {expr {"${mode}_ff"}}]

proc report_scenes {label} {
  global setup_scenes hold_scenes
  foreach scene $setup_scenes {
    puts [format "leakage: %s, %s setup WNS %.1f ps, TNS %.1f ps" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]]
  }
  foreach scene $hold_scenes {
    puts [format "leakage: %s, %s hold WNS %.1f ps, TNS %.1f ps" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]}]]
  }
}
report_scenes before

# LEAKAGE OF EACH CELL
# The stage counts report_power's leakage of each instance at SS, the
# Liberty's state groups weighted by the timer's state probabilities, as the
# project's leakage report does. TT is not timed here, so an instance's TT
# leakage is its SS figure scaled by its cell's ratio of state-independent
# leakage (the Liberty group without a condition) at TT and SS. A swap's
# saving is estimated from the ratio of the two cells' state-independent
# leakage, and measured once the swap is kept.
proc liberty_leakage {files} {
  set result {}
  foreach file $files {
    set handle [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set cells [regexp -all -indices -inline {\n\s*cell \(([^)]+)\)} $text]
    set groups [regexp -all -indices -inline {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;} $text]
    set group 0
    foreach {whole name} $cells {
      set cell [string range $text {*}$name]
      while {$group < [llength $groups] && [lindex $groups $group 0 0] < [lindex $whole 0]} {
        incr group 2
      }
      if {$group < [llength $groups]} {
        dict set result $cell [expr {[string range $text {*}[lindex $groups [expr {$group + 1}]]] * 1e-12}]
      }
    }
  }
  return $result
}
set mean(tt) [liberty_leakage [kit_liberty TT]]
set mean(ss) [liberty_leakage [kit_liberty SS]]

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

# The SRAM models have no function, so the timer gives their read data no
# state probability, and an inverter on it (at the top's bias table) reads
# zero, because both of its state groups name A and Y. Such a cell counts its
# state-independent leakage instead.
set unpropagated {}
proc instance_leakage {name} {
  global mean unpropagated
  set cell [sta::find_instance $name]
  set master [get_property $cell ref_name]
  set ss [lindex [sta::instance_power $cell [sta::find_scene func_ss]] 2]
  if {$ss <= 0 && [dict exists $mean(ss) $master] && [dict exists $mean(tt) $master]} {
    dict set unpropagated $name $master
    return [list tt [dict get $mean(tt) $master] ss [dict get $mean(ss) $master]]
  }
  return [list tt [expr {$ss * [dict get $mean(tt) $master] / [dict get $mean(ss) $master]}] ss $ss]
}

proc standard_leakage {} {
  global block mean
  set total {tt 0.0 ss 0.0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[flavor $master] eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {![dict exists $mean(tt) $master] || ![dict exists $mean(ss) $master]} {
      error "leakage: $master has no state-independent leakage in the Liberty"
    }
    dict for {corner value} [instance_leakage [$inst getName]] {
      if {$value <= 0} {
        error "leakage: $master has no leakage at $corner"
      }
      dict set total $corner [expr {[dict get $total $corner] + $value}]
    }
  }
  return $total
}
set before [standard_leakage]
puts "leakage: [dict size $unpropagated] cells without a state probability count their Liberty leakage"
set goal [dict map {corner value} $before {expr {$leakage_goal * $value}}]
puts [format "leakage: before, standard cells %.4f mW at TT, %.4f mW at SS; goal %.4f and %.4f mW (%.0f%%)" \
  [expr {1e3 * [dict get $before tt]}] [expr {1e3 * [dict get $before ss]}] \
  [expr {1e3 * [dict get $goal tt]}] [expr {1e3 * [dict get $goal ss]}] [expr {100 * $leakage_goal}]]

# CELLS THAT KEEP THEIR FLAVOUR
# The clock network keeps the trees and the skew as signed. The stream port
# flops, the ready enable tree, the port buffers and the channel repeaters
# keep the ports' margins for the I/O ECO. The drivers of scan_en, of the
# resets and of every large net keep their slew. Spare cells stay LVT,
# because a metal-only fix cannot change an implant.
# Cells are known by their database names, which escape brackets.
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

set keep {}
# The fanout of a port lists the top instance as a cell, which is skipped.
proc keep_cells {reason cells} {
  upvar #0 keep keep
  set count 0
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set name [db_name $cell]
    if {![dict exists $keep $name]} {
      dict set keep $name $reason
      incr count
    }
  }
  puts "leakage: kept by $reason: $count cells"
}

proc sta_cells {insts} {
  return [lmap inst $insts {sta::find_instance [$inst getName]}]
}

set clock_cells {}
set port_cells {}
set large_net_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend clock_cells $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # A cell that drives a clock net, or a combinational cell that a clock
    # net drives, belongs to the clock network. The second takes in the
    # tree builder's dummy loads (clkload*), whose outputs are open, and
    # which set the leaves' delays as signed.
    if {[$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal]
        || ([$iterm isInputSignal] && ![$master isSequential]))} {
      lappend clock_cells $inst
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend port_cells $inst
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] - 1 >= $leakage_fanout_limit} {
      lappend large_net_cells $inst
    }
  }
}
keep_cells clock [sta_cells $clock_cells]
keep_cells port [sta_cells $port_cells]
keep_cells fanout [sta_cells $large_net_cells]

set stream_flops {}
set stream_inputs [get_ports -quiet s_axis_*]
if {[llength $stream_inputs] > 0} {
  lappend stream_flops {*}[get_cells -quiet -of_objects [get_fanout -from $stream_inputs -endpoints_only -flat]]
}
set stream_outputs [get_ports -quiet m_axis_*]
if {[llength $stream_outputs] > 0} {
  lappend stream_flops {*}[get_cells -quiet -of_objects [get_fanin -to $stream_outputs -startpoints_only -flat]]
}
keep_cells stream_port_flop $stream_flops
set ready [get_ports -quiet m_axis_tready]
if {[llength $ready] > 0} {
  keep_cells ready_enable_tree [get_fanout -from $ready -only_cells -flat]
}
keep_cells channel_repeater [get_cells -quiet chan_*]
keep_cells spare [get_cells -quiet spare_*]

# Buffer trees of scan_en and the resets, from their ports and from the
# reset registers, through buffers and inverters.
set roots {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_en$|rst|reset} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {rst|reset} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [$iterm getNet]
      }
    }
  }
}
set tree_cells {}
set seen {}
while {[llength $roots] > 0} {
  set net [lindex $roots 0]
  set roots [lrange $roots 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend tree_cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend roots [$out getNet]
        }
      }
    }
  }
}
keep_cells scan_enable_or_reset_tree [sta_cells $tree_cells]

# CANDIDATES
# LVT cells go to RVT, and SLVT cells to LVT. Each candidate's loss is
# estimated as a share of its present delay at SS (the RVT twin is about a
# quarter slower, the LVT twin of an SLVT cell about a sixth), and the
# candidates are taken by leakage saved per ps of that loss. A cell whose
# worst path hasn't the floor and its own loss in hand is not tried.
set delay_ratio {L 0.25 SL 0.17}
set target_flavor {L R SL L}
set db [ord::get_db]
set candidates {}
set no_room 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set from [flavor $master]
  if {$from ni {L SL} || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep $name]} {
    continue
  }
  set target [regsub "_$from\$" $master "_[dict get $target_flavor $from]"]
  set known 1
  foreach corner {tt ss} {
    if {![dict exists $mean($corner) $target] || ![dict exists $mean($corner) $master]} {
      set known 0
    }
  }
  if {[$db findMaster $target] eq "NULL" || !$known} {
    continue
  }
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  set sequential [[$inst getMaster] isSequential]
  set arrival_in 0.0
  set arrival_out ""
  set slack ""
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set times {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend times $value
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set time [tcl::mathfunc::max {*}$times]
    if {$direction eq "output"} {
      set arrival_out [expr {$arrival_out eq "" ? $time : max($arrival_out, $time)}]
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
      }
    } elseif {!$sequential || [get_property $pin is_clock]} {
      set arrival_in [expr {max($arrival_in, $time)}]
    }
  }
  if {$arrival_out eq "" || $slack eq ""} {
    continue
  }
  set loss [expr {max(0.5, [dict get $delay_ratio $from] * ($arrival_out - $arrival_in))}]
  if {$slack < 1e6 && $slack - $loss < $leakage_setup_floor} {
    incr no_room
    continue
  }
  set present [instance_leakage $name]
  set saved_tt [expr {[dict get $present tt] * (1.0 - [dict get $mean(tt) $target] / [dict get $mean(tt) $master])}]
  set saved_ss [expr {[dict get $present ss] * (1.0 - [dict get $mean(ss) $target] / [dict get $mean(ss) $master])}]
  if {$saved_tt <= 0 || $saved_ss <= 0} {
    continue
  }
  set score [expr {($saved_tt / [dict get $before tt] + $saved_ss / [dict get $before ss]) / $loss}]
  lappend candidates [list $name $master $target $saved_tt $saved_ss $loss $score $present]
}
set candidates [lsort -real -decreasing -index 6 $candidates]
puts "leakage: [llength $candidates] candidates, $no_room more without room by the estimate"

# CHECKS
# Endpoints under a floor, with their slack in ps. An endpoint already under
# the floor at the start may stay there, but not lose more than the
# tolerance. A failing endpoint also gets the cells on its worst path and
# those loading the path's nets, whose input capacitance a swap changes.
set slack_tolerance 0.1                 ;# ps
set start_under {}

proc endpoints_under {scenes delay floor {failing_only 1}} {
  global start_under slack_tolerance
  set result {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $floor] {
      set pin [get_property $path endpoint]
      set endpoint [get_full_name $pin]
      set slack [get_property $path slack]
      if {$failing_only && [dict exists $start_under $scene,$endpoint]
          && $slack >= [dict get $start_under $scene,$endpoint] - $slack_tolerance} {
        continue
      }
      set cells {}
      if {$failing_only} {
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          set pins [expr {$net eq "" ? [get_property $point pin] : [get_pins -quiet -of_objects $net]}]
          foreach cell [get_cells -quiet -of_objects $pins] {
            dict set cells [db_name $cell] 1
          }
        }
      }
      lappend result [list $scene $endpoint $slack $pin [dict keys $cells]]
    }
  }
  return $result
}

# An endpoint can have a path in more than one group (seen at the top in
# shift mode), so its slack is the worst of them.
proc endpoint_slack {pin scene delay} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

foreach {scenes delay floor} [list $setup_scenes max $leakage_setup_floor $hold_scenes min $leakage_hold_floor] {
  foreach entry [endpoints_under $scenes $delay $floor 0] {
    lassign $entry scene endpoint slack
    dict set start_under $scene,$endpoint $slack
  }
}
puts "leakage: [dict size $start_under] endpoints under the floors at the start"

proc failing_setup {} {
  global setup_scenes leakage_setup_floor
  return [lmap entry [endpoints_under $setup_scenes max $leakage_setup_floor] {linsert $entry 0 setup}]
}

proc failing_hold {} {
  global hold_scenes leakage_hold_floor
  return [lmap entry [endpoints_under $hold_scenes min $leakage_hold_floor] {linsert $entry 0 hold}]
}

proc allowed_slack {scene endpoint floor} {
  global start_under slack_tolerance
  if {[dict exists $start_under $scene,$endpoint]} {
    return [expr {min($floor, [dict get $start_under $scene,$endpoint] - $slack_tolerance)}]
  }
  return $floor
}

# Slew and capacitance of the net that a swapped cell drives, against its
# limits less the margin.
# A net whose pins all switch in under half the slew limit is far from
# both limits and is not looked at further, because the full check of every
# net of a batch took minutes.
proc electrical_miss {name} {
  global leakage_electrical_margin
  set cell [sta::find_instance $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew 0.0
    foreach other [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $other slew_max])}]
    }
    if {$slew < 160.0} {
      continue
    }
    set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -net $net -verbose; sta::redirect_string_end]
    foreach {check quantity} {slew slew capacitance capacitance} {
      if {[regexp "max $check\\s+(\[-0-9.\]+)\\s*\n$quantity\\s+(\[-0-9.\]+)" $text -> limit value]
          && $value > (1.0 - $leakage_electrical_margin) * $limit} {
        return $check
      }
    }
  }
  return ""
}

proc swap {name master} {
  replace_cell [sta::find_instance $name] $master
}

# BATCHES
# A cell's leakage is read before the first swap and after each batch,
# because every read after a change propagates the activity of the whole
# design again. Each batch is swapped, timed incrementally in all four scenes and
# checked. A failing endpoint takes back the batch's cells on its worst
# path, those with the least leakage per ps first, until it passes again;
# at a hold miss the capture flop and the batch's flops on its clock net go
# first. A cell taken back is refused for good.
set current $before
set made {}
set refused {}
set index 0
set batch_number 0
proc goal_met {} {
  upvar #0 current current goal goal
  return [expr {[dict get $current tt] <= [dict get $goal tt] && [dict get $current ss] <= [dict get $goal ss]}]
}

# The batches run over the candidates twice. The first pass takes them in
# batches of leakage_batch. A batch whose misses its own paths don't explain
# is halved until none is left, and the halves go back without evidence
# against any one cell, so the second pass tries those cells again, by the
# same score, in batches of leakage_retry_batch, where a halving costs
# fewer innocent swaps.
set passes [list $candidates $leakage_batch]
set pass_number 0
while {[llength $passes] > 0} {
set passes [lassign $passes candidates batch_size]
incr pass_number
set index 0
puts "leakage: candidate pass $pass_number, [llength $candidates] candidates in batches of $batch_size"
while {![goal_met] && $index < [llength $candidates]} {
  incr batch_number
  set batch_start [clock seconds]
  set batch {}
  set projected $current
  while {$index < [llength $candidates] && [dict size $batch] < $batch_size
         && ([dict get $projected tt] > [dict get $goal tt] || [dict get $projected ss] > [dict get $goal ss])} {
    lassign [lindex $candidates $index] name master target saved_tt saved_ss loss score present
    incr index
    dict unset refused $name
    dict set batch $name [list $master $target $present $score]
    dict set projected tt [expr {[dict get $projected tt] - $saved_tt}]
    dict set projected ss [expr {[dict get $projected ss] - $saved_ss}]
    swap $name $target
  }

  # Electrical
  foreach name [dict keys $batch] {
    set check [electrical_miss $name]
    if {$check ne ""} {
      swap $name [lindex [dict get $batch $name] 0]
      dict set refused $name [list $check [lindex [dict get $batch $name] 0]]
      dict unset batch $name
    }
  }

  puts "leakage: batch $batch_number, [dict size $batch] swapped after the electrical check, [expr {[clock seconds] - $batch_start}] s"

  # Setup and hold
  # Passes go on while each leaves fewer endpoints under the floors.
  set left 1e9
  set stalled 0
  for {set pass 1} {1} {incr pass} {
    set misses [concat [failing_setup] [failing_hold]]
    puts "leakage: batch $batch_number, pass $pass, [llength $misses] endpoints under the floors, [expr {[clock seconds] - $batch_start}] s"
    if {[llength $misses] == 0} {
      break
    }
    if {[llength $misses] >= $left} {
      set stalled 1
      break
    }
    set left [llength $misses]
    foreach miss $misses {
      lassign $miss reason scene endpoint slack pin cells
      set delay [expr {$reason eq "setup" ? "max" : "min"}]
      set floor [expr {$reason eq "setup" ? $leakage_setup_floor : $leakage_hold_floor}]
      set suspects [lmap name $cells {expr {[dict exists $batch $name] ? $name : [continue]}}]
      set suspects [lsort -real -index 1 [lmap name $suspects {list $name [lindex [dict get $batch $name] 3]}]]
      set suspects [lmap entry $suspects {lindex $entry 0}]
      if {$reason eq "hold"} {
        set capture [get_cells -quiet -of_objects $pin]
        set first {}
        if {$capture ne ""} {
          set capture_inst [sta::sta_to_db_inst $capture]
          set capture [$capture_inst getName]
          if {[dict exists $batch $capture]} {
            lappend first $capture
          }
          set iterm [$capture_inst findITerm CLK]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
              set other_name [[$other getInst] getName]
              if {[dict exists $batch $other_name] && $other_name ni $first} {
                lappend first $other_name
              }
            }
          }
        }
        set suspects [concat $first [lmap name $suspects {expr {$name in $first ? [continue] : $name}}]]
      }
      set limit [allowed_slack $scene $endpoint $floor]
      foreach name $suspects {
        if {[endpoint_slack $pin $scene $delay] >= $limit} {
          break
        }
        swap $name [lindex [dict get $batch $name] 0]
        dict set refused $name [list $reason [lindex [dict get $batch $name] 0] $endpoint $scene]
        dict unset batch $name
      }
    }
  }
  # Misses that the batch's own paths don't explain, such as a clock pin's
  # load moving a leaf: the batch's cells with the least leakage per ps go
  # back half at a time, and are refused, until no miss is left.
  while {$stalled && [dict size $batch] > 0} {
    set ranked [lsort -real -index 1 [lmap {name entry} $batch {list $name [lindex $entry 3]}]]
    foreach entry [lrange $ranked 0 [expr {([llength $ranked] - 1) / 2}]] {
      set name [lindex $entry 0]
      swap $name [lindex [dict get $batch $name] 0]
      dict set refused $name [list unexplained [lindex [dict get $batch $name] 0]]
      dict unset batch $name
    }
    set misses [concat [failing_setup] [failing_hold]]
    puts "leakage: batch $batch_number, [dict size $batch] swaps left after halving, [llength $misses] endpoints under the floors"
    set stalled [expr {[llength $misses] > 0}]
  }

  dict for {name entry} $batch {
    lassign $entry master target old
    dict set made $name [list $master $target]
    dict for {corner value} [instance_leakage $name] {
      dict set current $corner [expr {[dict get $current $corner] - [dict get $old $corner] + $value}]
    }
  }
  puts [format "leakage: batch %d, %d swaps kept, %d refused so far, %.4f mW at TT, %.4f mW at SS, %d s" \
    $batch_number [dict size $batch] [dict size $refused] [expr {1e3 * [dict get $current tt]}] \
    [expr {1e3 * [dict get $current ss]}] [expr {[clock seconds] - $batch_start}]]
}
if {$pass_number == 1 && ![goal_met]} {
  set retry [lmap entry $candidates {
    set name [lindex $entry 0]
    expr {[dict exists $refused $name] && [lindex [dict get $refused $name] 0] eq "unexplained" ? $entry : [continue]}
  }]
  lappend passes $retry $leakage_retry_batch
}
}
# Every swap kept has passed the floors, so a level whose kept cells leave
# too little to swap is written with what was reached, and the log says so.
if {![goal_met]} {
  puts [format "leakage: goal not met, candidates exhausted at %.4f mW at TT and %.4f mW at SS, goal %.4f and %.4f mW" \
    [expr {1e3 * [dict get $current tt]}] [expr {1e3 * [dict get $current ss]}] \
    [expr {1e3 * [dict get $goal tt]}] [expr {1e3 * [dict get $goal ss]}]]
}

# FOOTPRINT
# Every pair of masters used must have the same size and pin shapes, so that
# no wire needs to move.
set pairs {}
dict for {name entry} $made {
  dict set pairs [join $entry " "] 1
}
foreach pair [dict keys $pairs] {
  lassign [lmap master $pair {$db findMaster $master}] from to
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    error "leakage: [$from getName] and [$to getName] differ in size"
  }
  foreach term [$from getMTerms] {
    set other [$to findMTerm [$term getName]]
    if {$other eq "NULL"} {
      error "leakage: [$to getName] has no pin [$term getName]"
    }
    set shapes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach pin [$other getMPins] {
      foreach box [$pin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      error "leakage: pin [$term getName] differs between [$from getName] and [$to getName]"
    }
  }
}
puts "leakage: [dict size $pairs] master pairs used, same footprint and pins"

# RECORD
report_scenes after
set after [standard_leakage]
puts [format "leakage: after, standard cells %.4f mW at TT (%.1f%%), %.4f mW at SS (%.1f%%)" \
  [expr {1e3 * [dict get $after tt]}] [expr {100.0 * [dict get $after tt] / [dict get $before tt]}] \
  [expr {1e3 * [dict get $after ss]}] [expr {100.0 * [dict get $after ss] / [dict get $before ss]}]]
set reasons {}
dict for {name entry} $refused {
  dict incr reasons [lindex $entry 0]
}
set kinds {}
dict for {name entry} $made {
  dict incr kinds "[flavor [lindex $entry 0]] to [flavor [lindex $entry 1]]"
}
puts "leakage: [dict size $made] swaps made ([join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }]),\
  [dict size $refused] refused ([join [lmap {reason count} $reasons {expr {"$count $reason"}}] {, }])"

set handle [open [file join $report_dir leakage_swaps.rpt] w]
puts $handle "# Generated by flow/leakage.tcl: each swap made, then each refused with its reason, endpoint and scene."
dict for {name entry} $made {
  puts $handle "made $name [join $entry { to }]"
}
dict for {name entry} $refused {
  puts $handle "refused $name [lindex $entry 0] [lrange $entry 1 end]"
}
close $handle

# Endpoints by slack, the stage's figures for the comparison with sign-off.
set handle [open [file join $report_dir leakage_correlation.rpt] w]
puts $handle "# Generated by flow/leakage.tcl: the 30 worst setup endpoints at SS and hold endpoints at FF in each mode, slack in ps."
foreach {scenes delay} [list $setup_scenes max $hold_scenes min] {
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
      puts $handle [format "%-9s %-5s %-70s %8.1f" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $handle

set handle [open [file join $report_dir leakage_electrical.rpt] w]
puts $handle [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_fanout -violators; sta::redirect_string_end]
close $handle

write_db [file join $build_dir leakage.odb]
puts "leakage: [expr {[clock seconds] - $stage_start}] s"
