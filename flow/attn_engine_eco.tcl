source [file join $flow_dir attn_engine.tcl]

# The revision reads the base's signed database and its macros.
set base_design attn_engine
set level_macros(attn_engine_eco) $level_macros(attn_engine)

# EAST PINS
# The output stream leaves the spine's east end on the horizontal layers,
# inside the spine with the same margin as the input stream on the west.
set east_pin_pattern {m_axis_*}
set east_pin_layers {M4 M6}
set east_pin_margin 3.0                 ;# um, from the spine's edges

# DATA-PATH EDITS
# Each output port is driven by a strong LVT buffer beside its register,
# and the input port's buffer stands at its pin, so that the assumed outside
# driver sees a short net.
set output_port_buffer BUFx4f_ASAP7_75t_L
set input_port_buffer BUFx6f_ASAP7_75t_L
set input_buffer_offset 1.0             ;# um, west of the core's east edge
