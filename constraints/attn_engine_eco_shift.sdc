# Shift mode is the base's own.
source [file join [file dirname [info script]] attn_engine_shift.sdc]
