source [file join [file dirname [info script]] common.tcl]

# The routed stepping keeps A0's fill, so it is written out as it stands.
set ::clock_tree_built 1
open_checkpoint [file join $build_dir routed.odb] $sdc_file
check_placement -verbose
report_design_area

# DATABASE, DEF AND NETLIST
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
puts "wrote [file join $build_dir final.spef]"
