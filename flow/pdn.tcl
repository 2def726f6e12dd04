source [file join [file dirname [info script]] common.tcl]

open_checkpoint [file join $build_dir floorplan.odb] ""

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $grid_connections {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
foreach {master lower upper cut_pitch} $macro_connections {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2.0 2.0 2.0 2.0}
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $master -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $master -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# PINS CLEAR OF STRAPS
# On the layers named in pin_clear_layers, a pin under a strap or beside it
# has no straight track to its register, and its route must jog along the
# die edge, where there is no room over a partition. The pins of each edge
# are spread again in their order over the stretches that the straps leave
# free, on the layer's tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach layer_name $pin_clear_layers {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set clearance [expr {[$layer getSpacing] + round($strap_clearance * $dbu)}]
  set origin [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 0]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  foreach edge {top bottom} {
    set pins {}
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set on_edge [expr {$edge eq "top" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
          if {[$box getTechLayer] eq $layer && $on_edge} {
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$term getName]]
          }
        }
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set pins [lsort -integer -index 0 $pins]

    # A gap of over three times the median spacing starts a new group, so
    # that each group keeps its own stretch of the edge.
    set gaps [lsort -integer [lmap a [lrange $pins 0 end-1] b [lrange $pins 1 end] {expr {[lindex $b 0] - [lindex $a 0]}}]]
    set limit [expr {3 * max($pitch, [lindex $gaps [expr {[llength $gaps] / 2}]])}]
    set groups {}
    set group [list [lindex $pins 0]]
    foreach entry [lrange $pins 1 end] {
      if {[lindex $entry 0] - [lindex $group end 0] > $limit} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group

    foreach group $groups {
      set count [llength $group]
      set spacing [expr {$count > 1 ? ([lindex $group end 0] - [lindex $group 0 0]) / double($count - 1) : $pitch}]
      set start [expr {round([lindex $group 0 0] - $spacing / 2)}]
      set end [expr {round([lindex $group end 0] + $spacing / 2)}]
      set tracks {}
      while {[llength $tracks] < $count} {
        set tracks {}
        for {set x [expr {$origin + (($start - $origin) / $pitch + 1) * $pitch}]} {$x < $end} {incr x $pitch} {
          set free 1
          foreach strap $straps {
            if {$x + $width / 2 > [lindex $strap 0] && $x - $width / 2 < [lindex $strap 1]} {
              set free 0
              break
            }
          }
          if {$free} {
            lappend tracks $x
          }
        }
        incr start [expr {-4 * $pitch}]
        incr end [expr {4 * $pitch}]
      }
      set step [expr {[llength $tracks] / double($count)}]
      set index 0
      foreach entry $group {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set y [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
        place_pin -pin_name [lindex $entry 1] -layer $layer_name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -pin_size [list [expr {$width / double($dbu)}] [expr {10 * $width / double($dbu)}]] -force_to_die_boundary
        incr index
      }
      puts [format "%s edge, %s: %d pins on %d free tracks" $edge $layer_name $count [llength $tracks]]
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir pdn.odb]
