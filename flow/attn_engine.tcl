set partitions {attn_head}              ;# hardened below this level, read from their abstracts

# OUTLINE
# The die is two partition columns with the center channel by two partition
# rows with the spine, inside the margin.
set place_density 0.60

# MACROS
# Partitions take the corners, with their pin edges facing the spine and
# their clock pins at the center. Spine macros stand at mid-height: the query
# buffer at the west end behind the stream input, the bias table west of the
# keep-out, and the output buffer east of the normalizer, each with its pins
# facing west toward the logic that writes it. The output stage stands east
# of the output buffer at the spine's east end.
set macro_halo 5.0
set partition_side_halo 1.0             ;# across the center channel
set partition_plan {
  u_head0 R0   0 1
  u_head1 MY   1 1
  u_head2 MX   0 0
  u_head3 R180 1 0
}                                       ;# instance orientation column row
set spine_macro_plan {
  *u_query_buffer*  fakeram7_64x256 R0 west    24.0
  *u_bias_table*    fakeram7_256x32 R0 keepout 12.0
  *u_output_buffer* fakeram7_64x256 R0 east    48.5
}                                       ;# pattern master orientation anchor distance

# KEEP-OUT
set keepout_size 14.0
set keepout_center_x 0.40               ;# of the die width
set keepout_center_y 0.55               ;# of the die height
set keepout_halo 1.0                    ;# rows cut beyond the keep-out, um

# CENTER CHANNEL
set channel_blockage 1

# PINS
# The input stream enters the spine from the west on M4 and M6. The output
# stream leaves on M7 from the north edge over u_head1, above the output
# stage at the spine's east end. Its ready input, and the bus, clock, reset
# and test ports of the south edge, sit in the mouths of the center channel
# and are repeated along it to the spine, because an input's assumed driver
# can't drive a run over a partition and no repeater can stand there.
set pin_groups {
  {s_axis_*}                             left   {$spine_y0 + 3} {$spine_y1 - 3}   {M4 M6}
  {m_axis_tvalid m_axis_tdata* m_axis_tlast} top {$core_x1 - 40} {$core_x1 - 3} M7
  {m_axis_tready}                        top    {$channel_x0 + 4.5} {$channel_x1 - 4.5} M7
  {ahb_* core_clk core_rst_n fabric_clk scan_en test_mode scan_in* scan_out*} bottom {$channel_x0 + 1.2} {$channel_x1 - 1.2} {M3 M5 M7}
}                                       ;# ports edge start end layers

# PORT REGISTERS
# Over a partition the top has only M7, which is vertical, so a north output
# net can't turn sideways there. Each north output's register is therefore
# put straight below its pin in the top rows of the spine before global
# placement, spread over the given number of rows, and held there until
# legalization. Entry: port pattern, edge, rows.
set port_register_plan {
  {m_axis_t*} top 8
}

# CHANNEL PORTS
# Each port of these groups gets its buffer in the channel rows beside its
# pin, and repeaters up the channel to the spine at the given spacing (um).
# The clocks are left to the tree. Entry: port patterns, edge, repeater master,
# spacing.
set channel_port_plan {
  {ahb_* core_rst_n scan_en test_mode scan_in* scan_out*} bottom BUFx4_ASAP7_75t_L 30.0
  {m_axis_tready}                                                    top    BUFx4_ASAP7_75t_L 30.0
}

set legalize_displacement {500 400}     ;# um, across and along the rows

# SPARE CELLS
# Clusters of flow/spares.tcl, placed after scan stitching. Their number is
# the given share of the level's instances, and every logic cell must have
# one within the reach.
set spare_share 0.01
set spare_reach 25.0                    ;# um, center to center

# TAPS
set tap_distance 25
set row_min_width 2.0

# POWER
# The spine has the partition's rails and straps. M7 straps cover the die and
# join the partitions' M6 supply pins, and M8 and M9 straps stand in for the
# SoC grid above. Vias from M6 to M7 and from M8 to M9 are spread to keep the
# cut spacing of the kit's rules. Each partition's current is drawn at one
# node at its center in the top's analysis, so the M7 pitch over the
# partitions sets the top's drop: 7.2 um leaves 382 free M7 tracks for the
# 258 north pins, where 5.4 um would leave 316.
# The SoC's bumps feed M9 at points 40 um apart per rail, and a point feed
# spreads its current through M9 and M8, whose resistance per square equals
# M7's. M8 and M9 model the SoC's top mesh at the kit's widest strap (2.0 um)
# and its spacing for wide metal (1.0 um), a pair every 6 um, a third of each
# layer per rail: with 1.6 um straps every 20 um, the drop from the bump
# points read 4.41% on the floorplan's partition and SRAM currents, against
# 1.45% with this mesh (runs/ir_grid.rst). The hand-off states it as the
# least mesh that the SoC must give over the engine.
set rail_width 0.018
set strap_layers {
  M5 0.12  0.072 5.4  0.300
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.128 7.2  2.0
  M8 2.0   1.0   6.0  1.0
  M9 2.0   1.0   6.0  1.0
}                                       ;# layer width spacing pitch offset
set grid_connections {
  M1 M2 {}
  M2 M5 {}
  M5 M6 {}
  M6 M7 0.078
  M7 M8 {}
  M8 M9 0.114
}                                       ;# lower upper cut_pitch
set supply_pin_layers M9
set pin_clear_layers M7                 ;# signal pins kept clear of straps
set strap_clearance 0.6                  ;# beyond a strap's spacing, um
set macro_connections {
  fakeram7_64x256 M4 M5 {}
  fakeram7_256x32 M4 M5 {}
  attn_head       M6 M7 0.078
}                                       ;# master lower upper cut_pitch

# CLOCK TREE AND REPAIR
# The SRAMs need 50 ps of hold at every corner and their inputs are driven
# from nearby registers, so their clocks are tapped 40 ps ahead of the
# registers' mean, which their inputs' setup slack (180 ps or more) allows.
# Hold margins follow the shift of hold slack from the tree to sign-off,
# measured by scripts/hold_shift.tcl on the first full pass (99th
# percentile): 28 ps at SRAM inputs, 11 at partition inputs, 9 at scan
# inputs and 7 at other flop inputs.
set cts_buffer BUFx12_ASAP7_75t_L
set sram_clock_advance 40               ;# ps
set port_register_tolerance 40          ;# ps from the mean latency
set setup_margin 10                     ;# ps
set hold_buffer_percent 40              ;# of the instances, for hold repair
set hold_margin 9                       ;# ps
set hold_macro_margins {
  fakeram* 19
  attn_head 2
}                                       ;# master, ps beyond hold_margin

# The tree left three sinks 95 to 99 um from their leaf buffers; the
# farthest read 75.4 ps of clock slew at TT against 60 ps at sign-off. The
# tree stage gives every register and clock gate beyond 80 um a buffer of
# its own, and the ECO stage gives any sink still beyond it a buffer halfway.
set clock_sink_reach 80                 ;# um, a clock sink's distance from its leaf driver

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# The global router halves M7 above the partitions' M6 obstruction, because
# M7 is a transition layer there, and after straps and the layer adjustment
# it leaves about 1,000 gcell edges of overflow where the output stream rises
# over u_head1, although the tracks themselves are free. The level goes on
# to detailed routing with that overflow, and the detailed router must end
# with no violation.
set straight_port_nets {
  m_axis_tvalid  top
  m_axis_tdata*  top
  m_axis_tlast   top
}                                       ;# port pattern, edge: guides straight across the partition on M7
set congestion_iterations 30
set allow_congestion 1

# ECO
set eco_setup_margin 0                  ;# ps
set eco_hold_margin 2                   ;# ps
set eco_rounds 3
set slew_buffer BUFx4f_ASAP7_75t_L     ;# drives a net that no size of its driver brings under the slew limit

# LEAKAGE RECOVERY
# The goal is half of release 1.0's standard-cell leakage at TT and SS. The
# stage's input also carries about 1% of spare cells, which stay LVT, so the
# stage stops at 45% of its own input, which leaves room for the spares and
# the difference between the stage's Liberty means and the final report.
set leakage_goal 0.45                   ;# of the input's standard-cell leakage
set leakage_setup_floor 20              ;# ps, setup at SS in either mode
set leakage_hold_floor 5                ;# ps, hold at FF in either mode
set leakage_electrical_margin 0.10      ;# of each pin's slew and capacitance limit
set leakage_fanout_limit 32             ;# loads, a larger net's driver keeps its flavour
set leakage_batch 1500                  ;# swaps between timing checks
set leakage_retry_batch 150             ;# the same for the cells that a halving sent back
