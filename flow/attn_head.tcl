set partitions {}                       ;# no hardened blocks below this level

# OUTLINE
set target_utilization 0.52
set core_margin 1.08                    ;# die edge to core, keeps M5 straps off the pins
set tap_area_per_row 0.17               ;# taps and endcaps of one row, um2
set place_density 0.64

# RING MACROS
# The four macros stand along the north edge. Each ring is a mirrored pair
# whose pin edges face each other across a channel above its own array: the
# K ring on the west over the score array, the V ring on the east over the
# value array. Macro 0 of a ring, which holds the low 64 bits, is the west one.
set ring_master fakeram_256x64
set ring_patterns {*u_k_ring* *u_v_ring*}
set macro_halo 5.0                      ;# also the rows cut around each macro
set pin_channel 16.0                    ;# between the pin edges of a pair, room for hold buffers

# PINS
# All pins are on the south edge, which faces the spine. West to east for the
# R0 copy: reset and scan, the sequencer group over the score array, the load
# bus in the middle, the drain group over the value array, and the clock at
# the south-east corner, the inner corner of every copy. Pins use M5 alone:
# a mirrored copy can put the tracks of one vertical layer on the top's
# tracks, never those of M3 and M5 together.
set pin_groups {
  {rst_n scan_en scan_in* scan_out*}    bottom {0.03 * $die_width} {0.10 * $die_width} M5
  {seq_*}                               bottom {0.12 * $die_width} {0.28 * $die_width} M5
  {ld_*}                                bottom {0.30 * $die_width} {0.70 * $die_width} M5
  {drn_*}                               bottom {0.72 * $die_width} {0.88 * $die_width} M5
  {core_clk}                            bottom {$die_width - 1.5} {$die_width - 1.5} M5
}                                       ;# ports edge start end layers

# PORT REGISTERS
# None are placed by hand: every pin faces the spine across rows. Nor does
# any net cross a partition to its pin.
set port_register_plan {}
set straight_port_nets {}

# SCAN CHAIN ENDS
# A path through a scan pin has the partition's budget and the top's in
# series, so each chain starts and ends on a flop placed right inside its
# pin, spread over this many rows at the edge.
set scan_end_rows 3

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
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins
# that the engine reaches from M7. The ring macros have their supply on M4
# and join the M5 straps that cross them.
set rail_width 0.018
set strap_layers {
  M5 0.12  0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
}                                       ;# layer width spacing pitch offset
set grid_connections {
  M1 M2 {}
  M2 M5 {}
  M5 M6 {}
}                                       ;# lower upper cut_pitch
set supply_pin_layers M6
set pin_clear_layers {}                 ;# signal pins kept clear of straps
set strap_clearance 0.6                  ;# beyond a strap's spacing, um
set macro_connections {
  fakeram_256x64 M4 M5 {}
}                                       ;# master lower upper cut_pitch

# CLOCK TREE AND REPAIR
set cts_buffer BUFx12_ASAP7_75t_L
set setup_margin 10                     ;# ps
set hold_buffer_percent 40              ;# of the instances, for hold repair
# Hold inside the partition reads a few ps worse in flat timing than on
# its own, so its hold is repaired with a wider margin than the top's.
set hold_margin 20                      ;# ps

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set congestion_iterations 100
set allow_congestion 0

# ECO
# Hold inside the partition reads 4 to 6 ps worse in flat timing than on
# its own, so the routed partition is brought to 10 ps of hold, which also
# covers a few ps between this flow's extraction and sign-off's.
set eco_setup_margin 0                  ;# ps
set eco_hold_margin 10                  ;# ps
set eco_rounds 2
set clock_sink_reach 80                ;# um, a clock sink's distance from its leaf driver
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
