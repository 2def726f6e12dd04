yosys -import

source [file join [file dirname [info script]] libs.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# SETTINGS
if {![info exists ::env(DESIGN_TOP)]} { error "DESIGN_TOP is not set" }
set top $::env(DESIGN_TOP)
set out_dir [env_or OUT_DIR build/$top]
set lib_dir [env_or LIB_DIR $out_dir/lib]
set period [env_or CLOCK_PERIOD 1071.8]
set flavors [env_or SYNTH_VT L]
set blackboxes [env_or BLACKBOXES {}]
set rtl_files [env_or RTL_FILES [concat rtl/attn_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/attn_pkg.sv]]]]
file mkdir $out_dir $lib_dir
file delete $out_dir/synth.v $out_dir/synth_stat.txt $out_dir/synth_summary.txt

# LIBERTY AT SS
# Yosys reads plain text, so the zipped views are expanded once into lib_dir.
# ABC takes its cells from one merged file, because with several files it
# finds no inverter in the first and crashes in &nf. The first flavour gives
# the flops, tie cells and buffers.
proc read_text {file} {
  if {[file extension $file] eq ".gz"} {
    return [exec gzip -dc $file]
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

set vt [lindex $flavors 0]
set flop_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_SS.lib]
set logic_liberty [file join $lib_dir asap7sc7p5t_logic_[join $flavors _]_SS.lib]
if {![file exists $flop_liberty] || ![file exists $logic_liberty]} {
  set flop_text {}
  set logic_text {}
  foreach file [kit_liberty SS $flavors] {
    set text [read_text $file]
    if {[string match *_SEQ_* $file]} {
      if {$flop_text eq ""} { set flop_text $text }
      continue
    }
    set first [lindex [regexp -inline -indices -line {^\s*cell\s*\(} $text] 0 0]
    set last [string last "\}" $text]
    if {$logic_text eq ""} {
      append logic_text [string range $text 0 [expr {$first - 1}]]
    }
    append logic_text [string range $text $first [expr {$last - 1}]]
  }
  append logic_text "\}\n"
  foreach {file text} [list $flop_liberty $flop_text $logic_liberty $logic_text] {
    set handle [open $file.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $file.[pid] $file
  }
}

# Every level's macros are read, because the front end checks all RTL files,
# the other level's wrappers too.
set macro_liberty {}
foreach level [lsort [array names level_macros]] {
  lappend macro_liberty {*}[macro_liberty $level]
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFASR* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
read_liberty -lib $flop_liberty $logic_liberty {*}$macro_liberty
plugin -i slang
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# A black box is instantiated without parameters, as the hardened view has
# none. The front end copies the module's parameters onto each instance.
foreach module $blackboxes {
  set text [tee -q -s result.string dump $top/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name $top/t:$module
  }
}

# Registers are kept from merging until the flops are mapped, because the RTL
# duplicates some on purpose to split their fan-out (each partition's reset,
# the load bus drivers, the shift amount).
yosys proc
# Register arrays are mapped to flops here, one word per element and without
# widening, so that each flop keeps its element's name. Left to synth, the
# memory passes joined the score array's sixteen products into two 128-bit
# words named after the first two, and lane 8's product then carried lane 1's
# name.
memory -nowiden -nordff
simplemap t:\$dff
setattr -set keep 1 t:\$_DFF_*

# GENERIC SYNTHESIS
# Each module is optimized on its own first, so that its flops can be named
# after their register there, before flattening gives the net a name from
# another level. Equivalence and the constraints find flops by these names.
# Carry chains go to Kogge-Stone prefix adders rather than the kit's full
# adder cells, which map as slow ripple chains at SS.
synth -top $top -run :fine -noabc -booth
yosys rename -wire -suffix _reg t:*DFF*
flatten
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
# Every flop maps to DFFHQNx1, whose scan twin SDFHx1 has the same pins plus
# SE and SI.
delete t:\$scopeinfo
setattr -unset keep t:*DFF*
opt_dff
opt_clean -purge
dfflibmap -liberty $flop_liberty {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt
setundef -zero

# LOGIC MAPPING
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $constraints "set_load 3.9"
close $constraints

abc -liberty $logic_liberty {*}$dont_use_args -D $period -constr $out_dir/abc.constr \
  -script "+strash;dch;&get,-n;&nf,{D};&put;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge

# REPORTS
check -assert -mapped
set liberty_args {}
foreach file [list $flop_liberty $logic_liberty {*}$macro_liberty] {
  lappend liberty_args -liberty $file
}
proc count {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {(\d+) objects} $text -> number]} { error "select -count gave no count for $selection" }
  return $number
}

set stat_text [tee -q -o $out_dir/synth_stat.txt -s result.string stat {*}$liberty_args]
if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> area]} {
  error "stat gave no chip area"
}
set cells [count "$top/t:*_ASAP7_75t_*"]
set summary [list "design $top" "cells $cells" "flops [count $top/t:DFFHQN*]" \
  "clock_gates [count $top/t:ICG*]" "macros [count $top/t:fakeram*]" [format "area_um2 %.1f" $area]]
foreach flavor {L R SL} {
  set number [count "$top/t:*_ASAP7_75t_$flavor"]
  lappend summary [format "vt_%s %d %.1f%%" $flavor $number [expr {100.0 * $number / max($cells, 1)}]]
}
set handle [open $out_dir/synth_summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
