set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
cd [file dirname [file dirname [file normalize [info script]]]]

# HAND-OFF VIEWS
# Only what an integrator gets: the kit's Liberty of the corner with its
# SRAM views, the partition's hand-off view at the top, the netlist, the
# corner's SPEF and the plain SDC of the mode.
source flow/libs.tcl
set level_macros(attn_engine_eco) $level_macros(attn_engine)
set level_macros(attn_engine_a1) $level_macros(attn_engine)
suppress_msg 1212
set files [concat [kit_liberty [string toupper $corner]] [macro_liberty $level]]
if {$level ne "attn_head"} {
  lappend files $::env(PARTITION_VIEWS)/attn_head_$corner.lib
}
set netlist $views/$level.v
set parasitics $views/${level}_$corner.spef
set constraints $views/${level}_$mode.sdc
foreach file [concat $files [list $netlist $parasitics $constraints]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
foreach file $files {
  read_liberty $file
}
read_verilog $netlist
set module [expr {$level in {attn_engine_eco attn_engine_a1} ? "attn_engine" : $level}]
if {![link_design -no_black_boxes $module]} {
  error "$level does not link"
}
read_spef $parasitics

# The plain SDC must read without a single warning, since a pattern that
# matches nothing would leave ports unconstrained.
sta::redirect_string_begin
read_sdc $constraints
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  error "$constraints: $line"
}
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "$constraints defines the sign-off command's procedures"
}

# FIGURES
foreach side {max min} {
  puts [format "wns %s %.2f" $side [expr {1e12 * [sta::worst_slack_cmd $side]}]]
}
# Each search frees the paths of the one before, so every list is read
# before the next search.
set data_inputs [all_inputs -no_clocks]
foreach side {max min} {
  foreach direction {output input} {
    if {$direction eq "output"} {
      set paths [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    }
    set worst {}
    foreach path $paths {
      if {$direction eq "output"} {
        set port [$path pin]
      } else {
        set port [[[$path path] start_path] pin]
      }
      set name [get_full_name $port]
      set slack [expr {1e12 * [$path slack]}]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    dict for {name slack} $worst {
      puts [format "port %s %s %s %.2f" $direction $side $name $slack]
    }
  }
}
