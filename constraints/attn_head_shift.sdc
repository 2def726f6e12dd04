set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCK
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every clock gate is open through its test
# enable and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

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
# Each side of the boundary takes half a period, as in functional mode.
set outside [at_mean_arrival core_clk]
set half [expr {0.5 * $core_period}]
set inputs [get_ports {rst_n ld_* seq_* drn_req scan_in*}]
set outputs [get_ports {drn_valid drn_data* scan_out*}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs
