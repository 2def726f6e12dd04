set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file [file normalize [file join $constraint_dir attn_engine_func.sdc]]
cd [file dirname [file dirname [file normalize [info script]]]]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : $build_root}]

set reset_flop rst_n_reg
set reset_capture u_ahb_regs.u_core_reset_sync.stage1_reg
set toggle_flop u_core_regs.ack_toggle_reg
set toggle_capture u_ahb_regs.u_ack_sync.stage1_reg

proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  return $pin
}

proc arrival {name property} {
  set value [get_property [pin_of $name] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$name has no $property ($value)"
  }
  return $value
}

proc single_path {paths description} {
  if {[llength $paths] != 1} {
    error "[llength $paths] paths found for $description"
  }
  return $paths
}

if {[catch {
  # INPUTS
  # The routed top with the partition's Liberty view, one corner a run,
  # because a pin's arrival property is the worst over the loaded corners.
  set netlist $build_root/attn_engine/final.v
  set parasitics $build_root/attn_engine/final.spef
  set partition_view $partition_root/attn_head/attn_head_$corner.lib
  foreach file [list $netlist $parasitics $partition_view $sdc_file] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  puts "attn_engine at $corner: $netlist, $parasitics, $partition_view, [file tail $constraint_dir]/[file tail $sdc_file]"

  source flow/libs.tcl
  suppress_msg 1212
  foreach library [list {*}[kit_liberty [string toupper $corner]] {*}[macro_liberty attn_engine] $partition_view] {
    read_liberty $library
  }
  read_verilog $netlist
  if {![link_design -no_black_boxes attn_engine]} {
    error "attn_engine does not link"
  }
  sta::redirect_string_begin
  read_spef $parasitics
  set messages [sta::redirect_string_end]
  if {[regexp -line {^(Warning|Error).*$} $messages message]} {
    error "[file tail $parasitics]: $message"
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # CORE PERIOD
  set period [get_property [get_clocks core_clk] period]

  # LAUNCH LEAVES
  # The reset falls from the late edge of its leaf, the forced toggle leaves
  # from the early edge of its own.
  set reset_leaf [arrival $reset_flop/CLK arrival_max_rise]
  set toggle_leaf [arrival $toggle_flop/CLK arrival_min_rise]

  # RESET PATH
  # rst_n is the only source of the first stage's D, so its late falling
  # arrival less the launch leaf is the wire and buffer delay.
  set starts [get_full_name [get_fanin -to [pin_of $reset_capture/D] -startpoints_only -flat]]
  if {$starts ne "$reset_flop/CLK"} {
    error "$reset_capture/D is reached from $starts, not only from $reset_flop"
  }
  set reset_delay [expr {[arrival $reset_capture/D arrival_max_fall] - $reset_leaf}]
  set reset_end [single_path [find_timing_paths -path_delay max -from [get_cells $reset_flop] -fall_to [pin_of $reset_capture/D]] \
                  "$reset_flop to $reset_capture/D"]
  set setup [expr {1e12 * [$reset_end margin]}]
  set bound_slack [expr {1e12 * [$reset_end slack]}]

  # ACKNOWLEDGE PATH
  # The SDC frees this crossing of hold, so the exception is taken off here
  # to read its shortest falling path and the capture flop's hold time.
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [pin_of $toggle_capture/D]
  set toggle_end [single_path [find_timing_paths -path_delay min -from [get_cells $toggle_flop] -fall_to [pin_of $toggle_capture/D]] \
                   "$toggle_flop to $toggle_capture/D"]
  set toggle_delay [expr {1e12 * [$toggle_end data_arrival_time] - $toggle_leaf}]
  set hold [expr {1e12 * [$toggle_end margin]}]

  # CAPTURE LEAVES
  # The two first stages sit on different fabric_clk leaves. The reset must
  # be taken at a fabric edge at which the toggle could already be taken.
  set capture_skew [expr {[arrival $toggle_capture/CLK arrival_max_rise] - [arrival $reset_capture/CLK arrival_min_rise]}]

  # CONDITION
  set aperture [expr {$setup + $hold + $capture_skew}]
  set reset_side [expr {$reset_leaf + $reset_delay + $aperture}]
  set toggle_side [expr {2 * $period + $toggle_leaf}]
  set margin [expr {$toggle_side - $reset_side}]
  set measured_margin [expr {$margin + $toggle_delay}]
  set bound_margin [expr {$period - ($reset_leaf - $toggle_leaf) - $hold - $capture_skew}]

  set terms [list \
    "core_clk period T" $period \
    "L($reset_flop), late" $reset_leaf \
    "d($reset_flop to $reset_capture/D), falling, max" $reset_delay \
    "setup of $reset_capture" $setup \
    "hold of $toggle_capture" $hold \
    "fabric_clk skew, first stage of the toggle late less of the reset early" $capture_skew \
    "L($toggle_flop), early" $toggle_leaf \
    "d($toggle_flop to $toggle_capture/D), falling, min" $toggle_delay \
    "reset side, L + d + aperture" $reset_side \
    "toggle side, 2T + L with d(acknowledge) = 0" $toggle_side \
    "margin" $margin \
    "margin with the measured d(acknowledge)" $measured_margin \
    "slack of the SDC bound on the falling reset path" $bound_slack \
    "margin with the reset path at the SDC bound" $bound_margin]
  foreach {label value} $terms {
    puts [format "%-90s %8.1f ps" $label $value]
  }
  if {$margin < 0} {
    error [format "margin %.1f ps" $margin]
  }
} message]} {
  puts "reset and acknowledge order $corner: FAIL ($message)"
  exit 1
}
puts "reset and acknowledge order $corner: PASS"
