source [file join [file dirname [info script]] common.tcl]

open_checkpoint [file join $build_dir floorplan.odb] ""

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $grid_connections {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
foreach {master lower upper cut_pitch} $macro_connections {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2.0 2.0 2.0 2.0}
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $master -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $master -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir pdn.odb]
