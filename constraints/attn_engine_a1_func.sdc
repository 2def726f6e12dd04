# Stepping A1 keeps the base constraints.
source [file join [file dirname [info script]] attn_engine_func.sdc]
