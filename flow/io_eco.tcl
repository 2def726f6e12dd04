source [file join [file dirname [info script]] common.tcl]

# I/O ECO ON THE SIGNED BASE
# STEP=trial stops after global routing and reports timing at the revision's
# budgets. STEP=final goes on through detailed routing and writes eco.odb,
# which the finishing stage fills and writes out like the base.
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "final"}]
if {$step ni {trial final}} {
  error "STEP must be trial or final, not $step"
}
set base_root [expr {[info exists ::env(BASE_ROOT)] ? $::env(BASE_ROOT) : $build_root}]
set base_dir [file join $base_root $base_design]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
file delete [file join $report_dir io_eco_ports.rpt]

# The signed database is the start, because it is what the frozen check
# compares against. Its fill is taken out so that cells can be placed, and
# put back by the finishing stage.
set ::clock_tree_built 1
open_checkpoint [file join $base_dir final.odb] $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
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

# PORT GROUPS
# Slack of each port group at the revision's budgets: worst setup at SS,
# worst hold at FF, and the count of failing ports.
set port_groups {
  s_axis_in  from {s_axis_tvalid s_axis_tdata* s_axis_tlast}
  s_axis_out to   {s_axis_tready}
  m_axis_in  from {m_axis_tready}
  m_axis_out to   {m_axis_tvalid m_axis_tdata* m_axis_tlast}
  ahb_in     from {ahb_*}
  ahb_out    to   {ahb_hreadyout ahb_hresp ahb_hrdata*}
}
proc group_slack {label file} {
  global port_groups
  set handle [open $file a]
  puts $handle [format "%-24s %-10s %6s %10s %10s %7s %10s" $label group ports "setup ps" "TNS ps" failing "hold ps"]
  foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    if {$direction eq "from"} {
      set ports [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    }
    set worst_setup ""
    set worst_hold ""
    set total 0.0
    set failing 0
    foreach port $ports {
      # A path's properties are read before the next search, which frees it.
      set paths [find_timing_paths -$direction $port -path_delay max -scenes ss]
      if {[llength $paths] > 0} {
        set slack [get_property [lindex $paths 0] slack]
        if {$worst_setup eq "" || $slack < $worst_setup} {
          set worst_setup $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      set paths [find_timing_paths -$direction $port -path_delay min -scenes ff]
      if {[llength $paths] > 0} {
        set slack [get_property [lindex $paths 0] slack]
        if {$worst_hold eq "" || $slack < $worst_hold} {
          set worst_hold $slack
        }
      }
    }
    if {$worst_setup eq "" || $worst_hold eq ""} {
      close $handle
      error "port group $group has no timed path"
    }
    set line [format "%-24s %-10s %6d %10.1f %10.1f %7d %10.1f" $label $group [llength $ports] $worst_setup $total $failing $worst_hold]
    puts $handle $line
    puts "ports: $line"
  }
  close $handle
}

# SPINE
# The spine is the gap between the partition rows.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set core_x1 [um [$core xMax]]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_y0 [um [$die yMin]]
set spine_y1 [um [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set spine_y0 [expr {max($spine_y0, [um [$box yMax]])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [um [$box yMin]])}]
  }
}
puts [format "spine %.3f to %.3f um" $spine_y0 $spine_y1]

# PORT REGISTERS
# Each output port is traced back from its pin through buffers and
# inverters to its register. A port behind other logic (m_axis_tvalid has
# the reset gate) has none.
set buffer_masters [dict create]
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffer_masters [get_name $cell] 1
  }
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc port_register {term} {
  global buffer_masters
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![dict exists $buffer_masters [[$inst getMaster] getName]]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The register word is {tlast, tdata}. The controls follow it.
set word {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend word "m_axis_tdata\[$bit\]"
}
lappend word m_axis_tlast
set controls {m_axis_tvalid m_axis_tready}
foreach name [concat $word $controls] {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "port $name not found"
  }
  set terms($name) $term
}
set east_terms [lmap term [$block getBTerms] {expr {[string match $east_pin_pattern [$term getName]] ? $term : [continue]}}]
if {[llength $east_terms] != [llength $word] + [llength $controls]} {
  error "$east_pin_pattern matches [llength $east_terms] ports, expected [expr {[llength $word] + [llength $controls]}]"
}

# PIN ORDER
# Seen from the middle of the new pin column, the registers lie at angles
# that rise or fall with the bit index. Pins taken in the same sense leave
# the register without crossing, whichever way the word is placed.
set pin_x $die_x1
set pin_y [expr {($spine_y0 + $spine_y1) / 2}]
set angles {}
foreach name $word {
  set register [port_register $terms($name)]
  if {$register eq ""} {
    error "$name is not driven by a register through buffers"
  }
  lassign [center $register] x y
  lappend angles [expr {atan2($y - $pin_y, $pin_x - $x)}]
}
set count [llength $angles]
set mean_bit [expr {($count - 1) / 2.0}]
set mean_angle [expr {[tcl::mathop::+ {*}$angles] / $count}]
set covariance 0.0
for {set bit 0} {$bit < $count} {incr bit} {
  set covariance [expr {$covariance + ($bit - $mean_bit) * ([lindex $angles $bit] - $mean_angle)}]
}
set pin_names [concat $word $controls]
if {$covariance >= 0} {
  puts "pin order: bit 0 at the south end, registers rise in angle with the bit index"
} else {
  set pin_names [lreverse $pin_names]
  puts "pin order: bit 0 at the north end, registers fall in angle with the bit index"
}

# EAST PINS
# Spread evenly over the spine less the margin, alternating layers as the
# base's west pins do. The port nets are marked to be routed again.
suppress_message PPL 70
set start [expr {$spine_y0 + $east_pin_margin}]
set spacing [expr {($spine_y1 - $east_pin_margin - $start) / [llength $pin_names]}]
set index 0
set touched_nets [dict create]
foreach name $pin_names {
  set layer [lindex $east_pin_layers [expr {$index % [llength $east_pin_layers]}]]
  set width [um [[$tech findLayer $layer] getWidth]]
  set along [expr {$start + ($index + 0.5) * $spacing}]
  place_pin -pin_name $name -layer $layer -location [list $die_x1 $along] -pin_size [list [expr {10 * $width}] $width] \
    -force_to_die_boundary
  dict set touched_nets [[$terms($name) getNet] getName] 1
  incr index
}
puts "east pins: [llength $pin_names] on [join $east_pin_layers { and }], [format %.3f $spacing] um apart"

# TIMING BEFORE THE EDITS
# Placement estimates on every net, with the pins at their new places.
estimate_parasitics -placement
report_slack "east pins, placement estimate"
group_slack "east pins, placement" [file join $report_dir io_eco_ports.rpt]

# DATA-PATH EDITS
# Worst slack of the paths that the arguments select, 1e30 for none.
proc worst_path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

# No cell that is a register or on a clock is edited.
proc editable {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}
set edited [dict create]
proc resize {inst master_name} {
  global edited
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {![editable $inst]} {
    error "[$inst getName] is a register or on a clock"
  }
  if {[$master getWidth] < [[$inst getMaster] getWidth]} {
    return
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    dict set edited [$inst getName] resized
  }
}

# Outputs: a port whose path misses the setup margin at the new pin gets a
# strong buffer: its driver becomes one if it is a buffer that drives only
# the port, else a new one stands beside the driver. A port that meets the
# margin is left as the base built it.
set added 0
foreach name [concat $word m_axis_tvalid] {
  set slack [worst_path_slack -to [get_ports $name] -path_delay max -scenes ss]
  if {$slack >= $setup_margin} {
    continue
  }
  set net [$terms($name) getNet]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if {[dict exists $buffer_masters [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
    resize $inst $output_port_buffer
    continue
  }
  lassign [center $inst] x y
  set buffer_name io_eco_out_[incr added]
  insert_buffer -buffer_cell $output_port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  dict set edited $buffer_name added
}
puts "outputs: $added buffers added"

# Input: in the base, m_axis_tready enters at the north mouth of the center
# channel, through a buffer at its pin and repeaters down the channel to the
# spine. At the east pin that chain would run west to the channel and back.
# Its cells move instead: the first to the pin, made strong so that the
# outside driver sees a short net, and the repeaters evenly on the line
# from the pin to the loads that the chain drives. They leave the channel's
# region, which holds only the channel's cells, and lose the base's
# dont-touch, which kept the base's repair off them.
set term $terms(m_axis_tready)
set chain {}
set net [$term getNet]
while {1} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![dict exists $buffer_masters [[$inst getMaster] getName]] || ![editable $inst]} {
    break
  }
  lappend chain $inst
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    error "m_axis_tready: [$inst getName] drives no net"
  }
}
if {[llength $chain] == 0} {
  error "m_axis_tready: no buffer at its pin"
}
set end_x 0.0
set end_y 0.0
set end_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $end_loads {
  lassign [center [$iterm getInst]] x y
  set end_x [expr {$end_x + $x / [llength $end_loads]}]
  set end_y [expr {$end_y + $y / [llength $end_loads]}]
}
set pin_box [[lindex [$term getBPins] 0] getBBox]
set start_x [expr {$core_x1 - $input_buffer_offset}]
set start_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set index 0
foreach inst $chain {
  $inst setDoNotTouch 0
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  if {$index == 0} {
    resize $inst $input_port_buffer
  }
  set fraction [expr {double($index) / [llength $chain]}]
  set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
  set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  if {![dict exists $edited [$inst getName]]} {
    dict set edited [$inst getName] moved
  }
  incr index
}
puts [format "m_axis_tready: %d chain cells from the pin (%.1f, %.1f) toward its %d loads at (%.1f, %.1f) um" \
  [llength $chain] $start_x $start_y [llength $end_loads] $end_x $end_y]

# LEGALIZATION AND ROUTING
# Every cell that was not edited is locked, so only the edited ones move.
# Every net on an edited cell and every port net then loses its wires. The
# trial drops every signal wire instead, so that the whole level is routed
# globally with the east pins as the base's own stage routed it. Global
# routing is run in full, because its incremental mode kept the old guides
# over u_head1 for port nets whose cells it had been told of.
# The trial's routes cover every net, so timing reads them. In the final
# step only the rerouted nets have routes, and every net is estimated from
# placement instead, so that no net is left without parasitics.
proc estimate {} {
  global step
  if {$step eq "trial"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc legalize {} {
  global block edited
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $edited [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name [dict keys $edited] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set counts [dict create added 0 resized 0 moved 0]
  dict for {name kind} $edited {
    dict incr counts $kind
  }
  puts "edits: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved"
}

proc route_again {} {
  global block edited touched_nets step report_dir signal_layers layer_adjustment congestion_iterations pin_names terms
  dict for {name kind} $edited {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  if {$step eq "trial"} {
    set rerouted [lmap net [$block getNets] {expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
  } else {
    set rerouted [lmap name [dict keys $touched_nets] {$block findNet $name}]
  }
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "wires removed from [llength $rerouted] nets"
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -congestion_report_file [file join $report_dir io_eco_congestion.rpt] \
    -congestion_iterations $congestion_iterations -verbose -allow_congestion

  # Each port net's guides must reach its new pin.
  foreach name $pin_names {
    set net [$terms($name) getNet]
    set box [[lindex [$terms($name) getBPins] 0] getBBox]
    set reached 0
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide_box xMax] >= [$box xMin] && [$guide_box yMin] <= [$box yMax] && [$guide_box yMax] >= [$box yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      error "the guides of [$net getName] do not reach the pin of $name"
    }
  }
  estimate
}

legalize
route_again
report_slack "port edits, routed"
group_slack "port edits, routed" [file join $report_dir io_eco_ports.rpt]

# REPAIR OF PORT PATHS
# Each port path that fails at SS is walked from the worst, and every data
# cell on it takes a stronger drive of its function in LVT, where that
# raises the path's slack and keeps the hold slack through the cell at FF
# above the margin (or no worse than it was). Clock gates, registers and the
# partitions are not touched. A swapped cell's nets lose their estimate, so
# it is made again after every swap.
proc stronger_masters {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive fast flavor]} {
    return {}
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${function}x(\\d+)(f?)_ASAP7_75t_L\$" [$master getName] -> other other_fast]
          && ($other > $drive || ($other == $drive && $flavor eq "R"))} {
        lappend found [list $other [$master getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}


proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Paths are read whole before any slack is asked for, because a timing
# update frees them. Each cell is kept with its output pin on the path.
set failing {}
foreach {group direction patterns} $port_groups {
  set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay max -scenes ss -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend cells [list [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_full_name $pin]]
      }
    }
    lappend failing [list $endpoint $cells]
  }
}
puts "repair: [llength $failing] failing port paths"
set setup_target [expr {$setup_margin}]
set hold_target [expr {$hold_margin}]
foreach entry $failing {
  lassign $entry endpoint cells
  set end_pin [pin_or_port $endpoint]
  set start_slack [worst_path_slack -to $end_pin -path_delay max -scenes ss]
  foreach cell $cells {
    lassign $cell name output
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![editable $inst]} {
      continue
    }
    set output_pin [get_pins $output]
    foreach candidate [stronger_masters [[$inst getMaster] getName]] {
      set before [worst_path_slack -to $end_pin -path_delay max -scenes ss]
      if {$before >= $setup_target} {
        break
      }
      set hold_before [worst_path_slack -through $output_pin -path_delay min -scenes ff]
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      estimate
      set after [worst_path_slack -to $end_pin -path_delay max -scenes ss]
      set hold_after [worst_path_slack -through $output_pin -path_delay min -scenes ff]
      if {$after <= $before || $hold_after < min($hold_target, $hold_before)} {
        $inst swapMaster [[ord::get_db] findMaster $old]
        estimate
        continue
      }
      if {![dict exists $edited $name]} {
        dict set edited $name resized
      }
    }
  }
  puts [format "repair: %s from %.1f to %.1f ps" $endpoint $start_slack [worst_path_slack -to $end_pin -path_delay max -scenes ss]]
}
legalize
route_again

# TIMING AFTER THE EDITS
report_slack "after the edits, routed globally"
group_slack "after repair, routed" [file join $report_dir io_eco_ports.rpt]
set paths_report [file join $report_dir io_eco_paths_setup_ss.rpt]
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format summary > $paths_report
foreach {group direction patterns} $port_groups {
  report_checks -$direction [get_ports $patterns] -path_delay max -scenes ss -group_path_count 3 \
    -format full_clock_expanded -fields {fanout capacitance slew} >> $paths_report
}
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format summary \
  > [file join $report_dir io_eco_paths_hold_ff.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir io_eco_electrical.rpt]

if {$step eq "trial"} {
  write_db [file join $build_dir io_eco_trial.odb]
  exit
}

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin next to an edited cell, on a
# net that the ECO did not touch. That net loses its wires too, is routed
# globally again, and the router runs again, at most three times.
set drc_report [file join $report_dir io_eco_drc.rpt]
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$round == 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    error $message
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  puts "detailed route, round $round: no access to $inst_name/$pin_name, net [$net getName] is routed again"
  dict set touched_nets [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -congestion_report_file [file join $report_dir io_eco_congestion.rpt] \
    -congestion_iterations $congestion_iterations -verbose -allow_congestion
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "router violations: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
write_db [file join $build_dir eco.odb]
