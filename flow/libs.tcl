set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]

# MACROS PER LEVEL
# The partition's own views are written by its flow and added by the caller.
set level_macros(attn_head) {fakeram_256x64}
set level_macros(attn_engine) {fakeram7_64x256 fakeram7_256x32}

# Standard-cell Liberty of one corner (SS, TT or FF) for the given threshold
# flavours (L, R, SL), sequential cells first because the first library read
# sets the session's units to ps and fF.
proc kit_liberty {corner {flavors {L R SL}}} {
  global kit_dir
  set files {}
  foreach flavor $flavors {
    set vt ${flavor}VT
    lappend files \
      $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc kit_cell_lefs {{flavors {L R SL}}} {
  global kit_dir
  set files {}
  foreach flavor $flavors {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $files
}

# The SRAM macros have a typical view only, which serves every corner.
proc macro_liberty {level} {
  global kit_dir level_macros
  set files {}
  foreach macro $level_macros($level) {
    lappend files $kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc macro_lefs {level} {
  global kit_dir level_macros
  set files {}
  foreach macro $level_macros($level) {
    lappend files $kit_dir/lef/$macro.lef
  }
  return $files
}
