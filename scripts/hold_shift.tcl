# HOLD SHIFT FROM THE TREE STAGE TO SIGN-OFF
# Reads one level's database twice, after the tree's repair (placement
# estimates) and finished (extracted SPEF), and gives the shift of hold slack
# at FF for each class of endpoint. The margins of the tree's hold repair are
# taken from it. Run with openroad: LEVEL, ROOT (default build), STAGE
# (tree or final), OUT.
source flow/common.tcl

set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : "build"}]
set stage $::env(STAGE)
set ::clock_tree_built 1
if {$stage eq "tree"} {
  open_checkpoint [file join $root $design cts.odb] $sdc_file
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  open_checkpoint [file join $root $design final.odb] $sdc_file
  foreach corner $corners {
    read_spef -corner $corner [file join $root $design final.spef]
  }
} else {
  error "STAGE is tree or final, not $stage"
}

# CLASSES
# Each endpoint is classed by its pin and by where its path starts.
proc hold_class {path} {
  set end [get_full_name [$path pin]]
  set pins [[$path path] pins]
  set start_port 1
  foreach pin [lrange $pins 1 end] {
    if {[regexp {/(CLK|clk|core_clk)$} [get_full_name $pin]]} {
      set start_port 0
      break
    }
  }
  set cell [get_cells -quiet -of_objects [$path pin]]
  set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
  if {[string match fakeram* $master]} {
    return sram_input
  } elseif {$master eq "attn_head"} {
    return partition_input
  } elseif {[string match */SI $end]} {
    return scan_input
  } elseif {$start_port} {
    return port_input
  } elseif {$cell eq ""} {
    return output_port
  }
  return flop_data
}

set handle [open $::env(OUT) w]
foreach mode_value {0 1} {
  set_case_analysis $mode_value [get_ports scan_en]
  set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
  foreach path $paths {
    puts $handle [format "%s %s %s %.2f" $mode_value [hold_class $path] [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
  }
}
close $handle
puts "wrote $::env(OUT)"
