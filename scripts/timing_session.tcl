set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "attn_engine"}]
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss ff"}]
set constraint_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file [file normalize [file join $constraint_dir ${top}_$mode.sdc]]
cd [file dirname [file dirname [file normalize [info script]]]]

# Results are read from build/ unless BUILD_ROOT names another folder, and
# the partition from PARTITION_ROOT, by default the same root.
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : $build_root}]
set partition attn_head
set unannotated_limit 10                ;# nets with a load and no parasitics, or with loads missing from them
set failures {}

# INPUTS
# Each level is timed from the netlist and SPEF that its finish stage wrote
# after its database. A database newer than either means a stale view.
set levels [expr {$top eq $partition ? [list $top] : [list $top $partition]}]
foreach level $levels {
  set root($level) [expr {$level eq $top ? $build_root : $partition_root}]
  foreach kind {odb v spef} {
    set file($level,$kind) $root($level)/$level/final.$kind
    if {![file exists $file($level,$kind)]} {
      error "missing $file($level,$kind)"
    }
  }
  if {[file mtime $file($level,v)] < [file mtime $file($level,odb)] || [file mtime $file($level,spef)] < [file mtime $file($level,v)]} {
    error "$root($level)/$level/final.v or final.spef is older than final.odb"
  }
  puts "$level: $file($level,v), $file($level,spef)"
}
if {![file exists $sdc_file]} {
  error "missing [file tail $sdc_file] in $constraint_dir"
}

# LIBRARIES
# The partition's Liberty view is not read, because its copies are linked
# from its netlist. The SRAMs have a typical view only, which serves both
# corners.
source flow/libs.tcl
# The I/O ECO revision holds the base's macros.
set level_macros(attn_engine_eco) $level_macros(attn_engine)
set level_macros(attn_engine_a1) $level_macros(attn_engine)
suppress_msg 1212
set read_libraries {}
foreach corner $corners {
  set libraries($corner) [kit_liberty [string toupper $corner]]
  foreach level $levels {
    lappend libraries($corner) {*}[macro_liberty $level]
  }
  foreach library $libraries($corner) {
    if {![file exists $library]} {
      error "missing $library"
    }
    if {$library ni $read_libraries} {
      read_liberty $library
      lappend read_libraries $library
    }
  }
}

# NETLISTS
foreach level [lreverse $levels] {
  read_verilog $file($level,v)
}
# The I/O ECO revision's netlist keeps the base's module name.
set module [expr {$top in {attn_engine_eco attn_engine_a1} ? "attn_engine" : $top}]
if {![link_design -no_black_boxes $module]} {
  error "$top does not link"
}
set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {$top ne $partition && [llength $copies] == 0} {
  error "$top holds no copy of $partition"
}
set copy_names [lmap copy $copies {get_full_name $copy}]
puts "copies of $partition: [expr {[llength $copies] ? [join $copy_names {, }] : {none}}]"

# OpenSTA times a net with two drivers without a warning. With a tie cell
# among them the net is a constant, and the paths through it go unreported.
set doubly_driven 0
foreach net [get_nets -hierarchical *] {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      lappend drivers [get_full_name $pin]
    }
  }
  if {[llength $drivers] > 1} {
    incr doubly_driven
    puts "net [get_full_name $net] has drivers [join $drivers {, }]"
  }
}
if {$doubly_driven > 0} {
  lappend failures "$doubly_driven nets with more than one driver"
}

# PARASITICS AND CORNERS
# All files of a corner go into one named set. Read with -corner, each file
# would replace the one before, and one set shared by both corners would
# keep the reduced wire models of whichever corner came first. The top goes
# first, because a net read again loses its network, and each copy then
# adds its share of every boundary net to the top's. Both corners read the
# same files, since the kit has one set of extraction rules.
sta::redirect_string_begin
foreach corner $corners {
  read_spef -name ${corner}_spef $file($top,spef)
  foreach copy $copy_names {
    read_spef -name ${corner}_spef -path $copy $file($partition,spef)
  }
}
set messages [sta::redirect_string_end]
set mismatches [regexp -all -inline -line {^Warning.*$} $messages]
foreach message [lrange $mismatches 0 9] {
  puts $message
}
if {[llength $mismatches] > 0} {
  lappend failures "[llength $mismatches] SPEF names that the netlist lacks"
}
foreach corner $corners {
  define_scene $corner -liberty $libraries($corner) -spef ${corner}_spef
}

# CLOCK GATES IN SHIFT
# Once a condition of the ICG's conditional CLK to GCLK arcs is constant
# true, OpenSTA drops the plain arc, and the conditional ones pass falling
# edges only, so with scan_en held high every gated register goes
# unclocked. A high scan_en is therefore moved from the port to the scan
# flops' SE pins, and the gates' SE pins are left free, which times the
# gates as open. The move follows each case value that the SDC sets, so
# that at_mean_arrival later in the SDC sees the gated registers clocked.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set gate_pins {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value pins} {
  global gates gate_pins
  sdc_set_case_analysis $value $pins
  set held {}
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held] > 0} {
    set flop_pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend flop_pins $pin
      }
    }
    unset_case_analysis [get_ports scan_en]
    sdc_set_case_analysis 1 $flop_pins
    lappend gate_pins {*}$held
    puts "scan_en: case moved to [llength $flop_pins] scan flops, [llength $held] clock gates left open"
  }
}

# ASYNCHRONOUS SOURCES
# The ports that the SDC bounds with set_max_delay -ignore_clock_latency and
# frees of hold with set_false_path -hold are noted as it is read.
set bounded_from {}
set hold_free_from {}
proc from_ports {arguments} {
  set index [lsearch -exact $arguments -from]
  if {$index < 0} {
    return {}
  }
  set names {}
  foreach object [lindex $arguments [expr {$index + 1}]] {
    if {[sta::object_type $object] eq "Port"} {
      lappend names [get_full_name $object]
    }
  }
  return $names
}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  if {"-ignore_clock_latency" in $args} {
    lappend ::bounded_from {*}[from_ports $args]
  }
  sdc_set_max_delay {*}$args
}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  if {"-hold" in $args && "-setup" ni $args} {
    lappend ::hold_free_from {*}[from_ports $args]
  }
  sdc_set_false_path {*}$args
}

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the top's own
# registers, as sign-off and the hand-off SDC take it with every partition
# copy and SRAM a macro. Read flat, the SDC helper would average over the
# copies' registers too, whose deeper tree moves the mean and every port
# slack by about 12 ps. The helper asks sta::all_registers from its own
# namespace, so a command of that name there answers without them, and a
# helper that no longer asks it there fails the session.
set sink_macros {}
set mean_arrival_queries 0
foreach level $levels {
  lappend sink_macros {*}$level_macros($level)
}
if {[llength $copy_names] > 0} {
  namespace eval ::clock_arrival::sta {}
  proc ::clock_arrival::sta::all_registers {args} {
    global copy_names sink_macros mean_arrival_queries
    incr mean_arrival_queries
    set kept {}
    foreach pin [::sta::all_registers {*}$args] {
      set instance [$pin instance]
      if {[lindex [split [get_full_name $instance] /] 0] in $copy_names} {
        continue
      }
      if {[[$instance cell] name] in $sink_macros} {
        continue
      }
      lappend kept $pin
    }
    return $kept
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} sdc_error]
set messages [sta::redirect_string_end]
foreach command {set_case_analysis set_max_delay set_false_path} {
  rename $command {}
  rename sdc_$command $command
}
set asynchronous_ports [lsort -unique [lmap name $bounded_from {expr {$name in $hold_free_from ? $name : [continue]}}]]
puts -nonewline $messages
if {$status} {
  error "[file tail $sdc_file]: $sdc_error"
}
if {[regexp -line {^(Warning|Error).*$} $messages message]} {
  error $message
}
if {[llength $copy_names] > 0 && [llength [info commands ::clock_arrival::measure]] > 0 && $mean_arrival_queries == 0} {
  error "the SDC's mean clock arrival was taken without the top's own register list"
}

# The partition's own SDC is not read here, so its SRAMs get the same 10%
# derate for their typical-only view.
if {$top ne $partition} {
  foreach macro $level_macros($partition) {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}

# Gates still held open
set blocked {}
foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE || lib_pin_name == ENA"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend blocked [get_full_name $pin]
  }
}
foreach name $blocked {
  puts "clock gate pin $name is held at 1"
}
if {[llength $blocked] > 0} {
  lappend failures "[llength $blocked] clock gates held open by a constant"
}

# ANNOTATION
# A driver with no load, such as a tree builder's dummy load, needs no
# parasitics.
sta::redirect_string_begin
foreach corner $corners {
  report_parasitic_annotation -name ${corner}_spef -report_unannotated
}
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set section ""
foreach line $annotation {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$section eq "partial" || $pin eq "" || ($net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1)} {
      lappend unannotated $name
    }
  }
}
set unannotated [lsort -unique $unannotated]
puts "unannotated nets: [llength $unannotated] (limit $unannotated_limit)"
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] unannotated nets"
}
