set flow_dir [file dirname [info script]]
source [file join $flow_dir libs.tcl]

set design $::env(DESIGN)
# Results go to build/ unless BUILD_ROOT names another folder; the
# partition's views are read from PARTITION_ROOT, by default the same root.
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : $build_root}]
set build_dir [file join $build_root $design]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file [file join $constraint_dir ${design}_$mode.sdc]

# HIERARCHY
# Both levels use these. The partition's aspect ratio is derived from them,
# so that two partition columns with the center channel, over two partition
# rows with the spine, give the engine its 1.2:1 outline.
set engine_aspect 1.2
set engine_spine 58.05                  ;# spine height, 215 rows
set engine_channel 9.99                 ;# center channel width, 185 sites
set engine_margin 2.16                  ;# die edge to core, 8 rows

source [file join $flow_dir $design.tcl]

# CELLS NOT FOR REPAIR
# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed by
# their own steps only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL* DFFL* DFFASR*}

# ROUTING AND FILL
# The platform's own reduction of every routing layer's capacity. A gap
# takes fill of the threshold flavour of the cells beside it, so all three
# flavours are given.
set layer_adjustment 0.25
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# CORNERS
# The SRAMs have a typical view only, read into both corners. The SDC derates
# them by 10%.
source [file join $kit_dir liberty_suppressions.tcl]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {ss SS ff FF tt TT} $corner]
  foreach file [kit_liberty $process] {
    read_liberty -corner $corner $file
  }
  foreach file [macro_liberty $design] {
    read_liberty -corner $corner $file
  }
  foreach partition $partitions {
    read_liberty -corner $corner [file join $partition_root $partition ${partition}_$corner.lib]
  }
}

# The one loader of every stage: a netlist or a checkpoint, then the given
# constraints, which must name nothing that the design lacks.
proc open_checkpoint {checkpoint sdc} {
  global design partition_root kit_tech_lef kit_dir dont_use_cells partitions signal_layers clock_layers
  if {[file extension $checkpoint] eq ".v"} {
    read_lef $kit_tech_lef
    foreach lef [concat [kit_cell_lefs] [macro_lefs $design]] {
      read_lef $lef
    }
    foreach partition $partitions {
      read_lef [file join $partition_root $partition $partition.lef]
    }
    read_verilog $checkpoint
    link_design $design
  } else {
    read_db $checkpoint
  }

  if {$sdc ne ""} {
    if {![file exists $sdc]} {
      error "constraints $sdc not found"
    }
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched] > 0} {
      error "$sdc names objects that the design lacks:\n[join $unmatched \n]"
    }
  }

  # RC SETTINGS
  # The kit gives M8 and M9 no resistance. The values are the extraction
  # rules' own, so that supply analysis above M7 can run.
  source [file join $kit_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are estimated on M5, where the tree will run, instead of the
  # kit's mixed figure of 51 ohm/um.
  set_wire_rc -clock -layer M5

  if {[file extension $checkpoint] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  set_dont_use $dont_use_cells
}

# SCAN ENABLE FOR REPAIR
# The functional SDC holds scan_en at 0, and the shift SDC times it as an
# input. For hold repair the enable is freed and given a minimum input
# delay of 0 against each clock, as shift mode has, so that the shift paths
# into SI and the enable's own paths into SE and the clock gates are
# repaired too. It gets no maximum delay, so no setup path starts at it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set first 1
  foreach clock [all_clocks] {
    set options [expr {$first ? {} : {-add_delay}}]
    set_input_delay {*}[at_mean_arrival [get_full_name $clock]] -min 0 {*}$options [get_ports scan_en]
    set first 0
  }
}
