set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCK
set core_period 1071.8
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, so every clock gate follows its own
# enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The ring SRAMs have a typical view only, which is derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
# The partition's timing views are written with port_driver set to an empty
# string, because a driving cell on the clock port would be counted into
# every arc of the view.
set driver BUFx2_ASAP7_75t_L
if {[info exists ::port_driver]} {
  set driver $::port_driver
}
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every functional port is registered inside the partition, and the top
# registers its side too, so each side of the boundary starts with half a
# period.
set outside [at_mean_arrival core_clk]
set half [expr {0.5 * $core_period}]
set inputs [get_ports {rst_n ld_* seq_* drn_req}]
set outputs [get_ports {drn_valid drn_data*}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs

# A scan pin's path passes through the top to a top port with no top flop
# between, so its two budgets are in series. Each chain starts and ends on a
# flop placed at its pin, the partition keeps a quarter of the period and
# the top's repeated run takes the other 75%, in both modes. The scan enable
# is held by case analysis here and timed in shift mode only.
set scan_outside [expr {0.75 * $core_period}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_outside $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_outside $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
