set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 10000
set fabric_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds test_mode high, so both reset synchronizers are bypassed.
# The tester drives scan_en high, which opens every clock gate through its
# test enable and makes every scan flop take SI; it is timed as an input
# below, not held by case analysis, so that its tree is timed too.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The buffer and bias SRAMs have a typical view only, which is derated twice
# as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# PORT DRIVE AND LOAD
set driver BUFx2_ASAP7_75t_L
if {[info exists ::port_driver]} {
  set driver $::port_driver
}
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver [all_inputs]
}
set_load 10 [all_outputs]

# STREAMS
set core_outside [at_mean_arrival core_clk]
set stream_budget [expr {0.40 * $core_period}]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-LITE
# HRESETn is released synchronously to fabric_clk, so it takes the bus budget.
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_budget [expr {0.45 * $fabric_period}]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# CORE RESET
# Crossings keep the functional core period as their bound in this mode.
set crossing_bound 1071.8

# core_rst_n is asynchronous. With its synchronizer bypassed it also reaches
# the registered reset copies beside it, so every path from the pin is
# bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CROSSINGS INTO CORE_CLK
# The request toggle is sampled by a two-flop synchronizer, and the held
# address, write flag and data are read only after the synchronized toggle
# has changed, so each path is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_pins u_core_regs.u_req_sync.stage1_reg/D]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins u_core_regs.u_req_sync.stage1_reg/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ahb_regs.req_word* u_ahb_regs.req_write_reg u_ahb_regs.req_wdata*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ahb_regs.req_word* u_ahb_regs.req_write_reg u_ahb_regs.req_wdata*}] -to [get_clocks core_clk]

# The core copy of ahb_hresetn bypasses its synchronizer here and reaches the
# core half of the handshake directly, which the tester holds still during
# shift. The bound starts after the port's AHB input delay, which the path
# carries.
set_max_delay [expr {$ahb_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks core_clk]

# CROSSINGS INTO FABRIC_CLK
# The acknowledge toggle and the status levels are each sampled by a two-flop
# synchronizer. The core reset copy bypasses its synchronizer and reaches the
# fabric half of the handshake, held still by the tester during shift. The
# held read data and error flag are read only after the synchronized
# acknowledge has changed. Each path is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ahb_regs.u_ack_sync.stage1_reg/D u_ahb_regs.u_init_busy_sync.stage1_reg/D u_ahb_regs.u_chunk_active_sync.stage1_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ahb_regs.u_ack_sync.stage1_reg/D u_ahb_regs.u_init_busy_sync.stage1_reg/D u_ahb_regs.u_chunk_active_sync.stage1_reg/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells rst_n_reg] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells rst_n_reg] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_regs.ack_rdata* u_core_regs.ack_error_reg}] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells {u_core_regs.ack_rdata* u_core_regs.ack_error_reg}] -to [get_clocks fabric_clk]

# SCAN PORTS
# Chains 0 to 15 pass through to the partitions, 16 to 19 are the top's
# core_clk chains and 20 is its fabric_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set core_scan_budget [expr {0.40 * $core_period}]
set fabric_scan_budget [expr {0.40 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[20]}]

# The scan enable reaches the scan flops and clock gates of both clocks, and
# takes the scan ports' budget against each.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
