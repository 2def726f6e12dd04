source [file join $flow_dir attn_engine.tcl]

# The stepping reads the base's final database and its macros.
set base_design attn_engine
set level_macros(attn_engine_a1) $level_macros(attn_engine)
