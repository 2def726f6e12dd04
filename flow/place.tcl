source [file join [file dirname [info script]] common.tcl]

set step $::env(STEP)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

if {$step eq "global"} {
  open_checkpoint [file join $build_dir pdn.odb] $sdc_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # PORT REGISTERS
  # Each output of port_register_plan has its register, the flop that drives
  # the port directly or through one inverter or buffer (or else the gate
  # that drives it, such as a valid gated by reset), put straight below
  # its pin in the rows nearest to the edge, the n-th register of the group
  # in the (n mod rows)-th row. The registers stay FIRM through global
  # placement and move only at legalization.
  set placed_registers {}
  foreach {pattern edge rows} $port_register_plan {
    set ports {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getIoType] eq "OUTPUT"} {
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $term]
      }
    }
    if {[llength $ports] == 0} {
      error "port register plan: $pattern matches no output"
    }
    set ports [lsort -integer -index 0 $ports]
    set xs [lmap port $ports {lindex $port 0}]
    set x_min [lindex $xs 0]
    set x_max [lindex $xs end]
    # The rows that span the group's stretch, nearest to the edge first.
    set row_ys {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x_min - 2 * $dbu && [$box xMax] >= $x_max + 2 * $dbu} {
        lappend row_ys [list [$box yMin] [$row getOrient]]
      }
    }
    set row_ys [lsort -unique -integer -index 0 $row_ys]
    if {$edge eq "top"} {
      set row_ys [lreverse $row_ys]
    } elseif {$edge ne "bottom"} {
      error "port register plan: edge $edge is not top or bottom"
    }
    if {[llength $row_ys] < $rows} {
      error "port register plan: only [llength $row_ys] rows span $pattern"
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set index 0
    foreach port $ports {
      lassign $port x term
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "port register plan: [$term getName] has no driver"
      }
      set inst [$driver getInst]
      if {![[$inst getMaster] isSequential]} {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
          set register [[[lindex $inputs 0] getNet] getFirstOutput]
          if {$register ne "NULL" && [[[$register getInst] getMaster] isSequential]} {
            set inst [$register getInst]
          }
        }
      }
      lassign [lindex $row_ys [expr {$index % $rows}]] y orientation
      set width [[$inst getMaster] getWidth]
      set x [expr {(($x - $width / 2) / $site_width) * $site_width}]
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed_registers $inst
      incr index
    }
    puts "port registers of $pattern: $index placed under their pins in $rows rows"
  }

  # GLOBAL PLACEMENT
  # Buffers that the timing-driven passes try are not kept, because
  # repair_design follows and the utilization below is measured on the
  # netlist as synthesized and scanned.
  global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

  # UTILIZATION
  # The project's figure counts standard cells and taps over the core less the
  # macros and their halos, and the keep-out. The tool's counts the macros in.
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list \
        [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}] \
        [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}] \
        [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}] \
        [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]]
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }

  # Halos may overlap, so the blocked area is measured on the grid of all
  # rectangle edges.
  set xs [lsort -real -unique [concat {*}[lmap box $blocked {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $blocked {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked_area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xm [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set ym [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set blocked_area [expr {$blocked_area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }

  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  puts [format "utilization %.1f%% (project: cells and taps %.1f um2 over core %.1f um2 less blocked %.1f um2)" \
    [expr {100 * $cell_area / ($core_area - $blocked_area)}] $cell_area $core_area $blocked_area]
  puts [format "utilization %.1f%% (tool: cells and macros over core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  foreach inst $placed_registers {
    $inst setPlacementStatus PLACED
  }

  # SCAN CHAINS
  source [file join $flow_dir scan_stitch.tcl]

  # PORT BUFFERS AND ELECTRICAL REPAIR
  # The scan enable is held constant by the functional SDC, which would leave
  # its net of several thousand pins without a buffer tree. It is freed for
  # this repair only.
  unset_case_analysis [get_ports scan_en]
  buffer_ports
  if {[info exists channel_port_plan]} {
    source [file join $flow_dir channel_ports.tcl]
    foreach {patterns edge master spacing} $channel_port_plan {
      channel_ports $patterns $edge $master $spacing
    }
  }
  estimate_parasitics -placement
  repair_design
  global_connect
  report_design_area

  write_db [file join $build_dir global_place.odb]
}

if {$step eq "detail"} {
  open_checkpoint [file join $build_dir global_place.odb] $sdc_file

  # SPARE CELLS
  # Added after scan stitching, so that no spare joins a chain, and named
  # spare_* for the scripts that look for them.
  source [file join $flow_dir spares.tcl]

  # LEGALIZATION
  # Global placement draws the logic behind the channel ports toward their
  # pins, onto the channel's blockage, from where the nearest rows are in
  # the spine, up to 95 um away.
  if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
  } else {
    detailed_placement
  }
  if {[info exists channel_port_plan]} {
    source [file join $flow_dir channel_ports.tcl]
    channel_fence
    spare_channel_clusters
  }
  optimize_mirroring
  estimate_parasitics -placement
  set scene [sta::find_scene ss]
  puts [format "before repair, ss: setup WNS %.1f ps, TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  report_checks -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -format summary > [file join $report_dir legal_setup_ss.rpt]

  # TIMING REPAIR
  # Setup is repaired against both corners here. Hold waits for the clock
  # tree, since the clocks are still ideal.
  repair_timing -setup -repair_tns 100
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
  estimate_parasitics -placement

  # REPORTS
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "after repair, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  report_design_area
  set report [file join $report_dir placed_setup_ss.rpt]
  report_checks -path_delay max -scenes ss -group_path_count 30 -sort_by_slack -format summary > $report
  report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -scenes ff -group_path_count 30 -sort_by_slack -format summary > [file join $report_dir placed_hold_ff.rpt]
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format summary

  write_db [file join $build_dir placed.odb]
}

if {$step eq "check"} {
  open_checkpoint [file join $build_dir global_place.odb] $sdc_file
  set block [ord::get_db_block]
  set failures {}

  # CONSTRAINED ENDPOINTS
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift mode every gated register would count as unclocked, although
  # sign-off times them. The scan enable is freed for this check, and what
  # that alone brings up (the port itself and the SE pins) is left out.
  set ignored {}
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set ignored {scan_en */SE}
  }
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set findings {}
  foreach line [split $messages \n] {
    if {[string match "Warning:*" $line]} {
      set heading $line
      continue
    }
    set object [string trim $line]
    if {$object eq "" || [llength [lmap pattern $ignored {expr {[string match $pattern $object] ? 1 : [continue]}}]] > 0} {
      continue
    }
    dict lappend findings $heading $object
  }
  dict for {heading objects} $findings {
    lappend failures "check_setup: $heading [lrange $objects 0 9]"
  }

  # MACROS
  # Each macro lies inside the core and overlaps no other.
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    foreach {name other} $placed {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend failures "macro [$inst getName] overlaps $name"
      }
    }
    lappend placed [$inst getName] $box
  }

  # SUPPLIES
  # Cells are not legal yet, so the grid is checked on its own, and every
  # supply pin must be on its net.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "power grid $net: $message"
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        incr loose
        if {$loose <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }

  if {[llength $failures] > 0} {
    error "checks failed in mode $mode:\n[join $failures \n]"
  }
  puts "checks passed in mode $mode"
}
