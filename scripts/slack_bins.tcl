set level $::env(LEVEL)
set database $::env(DB)
set spef $::env(SPEF)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set bins {0 5 10 15 20 25 30 40 50 75 100 200}   ;# ps, lower edges
source flow/libs.tcl
source [file join $kit_dir liberty_suppressions.tcl]

# LIBRARIES AND DESIGN
foreach file [concat [kit_liberty [string toupper $corner]] [macro_liberty $level]] {
  read_liberty $file
}
if {$level ne "attn_head"} {
  read_liberty build/attn_head/attn_head_$corner.lib
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "slack bins: missing $file"
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
read_spef $spef

# ENDPOINTS BY SLACK
set counts [lrepeat [llength $bins] 0]
set below 0
set total 0
set worst 1e30
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [expr {1e12 * [$path slack]}]
  incr total
  set worst [expr {min($worst, $slack)}]
  if {$slack < [lindex $bins 0]} {
    incr below
    continue
  }
  set index 0
  foreach edge $bins {
    if {$slack >= $edge} {
      set last $index
    }
    incr index
  }
  lset counts $last [expr {[lindex $counts $last] + 1}]
}
if {$total == 0} {
  error "slack bins: no timed endpoint"
}
puts [format "slack bins %s %s %s %s: %d endpoints, worst %.1f ps" $level $mode $corner $delay $total $worst]
puts [format "  %-12s %6d" "< 0" $below]
foreach edge $bins next [concat [lrange $bins 1 end] {{}}] count $counts {
  set label [expr {$next eq "" ? ">= $edge" : "$edge to $next"}]
  puts [format "  %-12s %6d" $label $count]
}
