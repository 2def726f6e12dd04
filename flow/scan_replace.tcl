if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }
if {![info exists ::scan_sync_pattern]} { set ::scan_sync_pattern {*_sync.stage*} }

set block [ord::get_db_block]
set enable_port [$block findBTerm $::scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan_replace: no port $::scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::scan_enable_port]
  $enable_port connect $enable_net
}

# SWAP EACH FLOP FOR ITS SCAN TWIN
# The masters differ in their pins, so each flop is rebuilt under its own
# name and keeps D, CLK, QN and its place. SI takes the flop's own QN until
# the chains are stitched after placement, which adds no net and no load
# away from the cell.
set replaced 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
  set name [$inst getName]
  if {[string match $::scan_sync_pattern $name]} {
    incr excluded
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr replaced
}

if {$replaced == 0} {
  error "scan_replace: no DFFHQN flop found"
}
puts "scan_replace: $replaced flops swapped for SDFH, $excluded synchronizer flops ($::scan_sync_pattern) left out"

# Exceptions read earlier lost the rebuilt flops with the old instances.
if {[llength [all_clocks]] > 0} {
  puts "scan_replace: warning: constraints read before this step no longer hold on the rebuilt flops, read them again before timing"
}
