# Swap every flop for its scan twin, run after the power grid

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Sort the flops
# DFFHQN keeps its QN and D pins in SDFH, so only SE and SI are new. A flop
# with no scan twin (Q output, falling edge, asynchronous set or reset, or a
# latch) stops the stage, because leaving it out would break the rule that
# every flop is on a chain.
set scan_plain_flops {}
set scan_refused {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend scan_plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DH|DL|SDFL)} $master_name]} {
    lappend scan_refused "[$inst getName] ($master_name)"
  }
}
if {[llength $scan_refused] > 0} {
  error "scan_swap: [llength $scan_refused] flops have no scan twin: [lrange $scan_refused 0 19]"
}
if {[llength $scan_plain_flops] == 0} {
  error "scan_swap: no DFFHQN flop found"
}

# Swap
# replace_cell wants the same pins, so each twin is created beside its flop,
# takes over its nets and then its name.
set scan_swap_count [dict create]
foreach entry $scan_plain_flops {
  lassign $entry inst twin_name
  set twin_master [$scan_db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan_swap: the library has no $twin_name"
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $scan_block $twin_master "${name}_scan_twin"]
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus [$inst getPlacementStatus]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr scan_swap_count $twin_name
}

# Supplies of the new cells
global_connect

foreach twin_name [lsort [dict keys $scan_swap_count]] {
  puts "scan_swap: [dict get $scan_swap_count $twin_name] x $twin_name"
}
puts "scan_swap: [llength $scan_plain_flops] flops swapped, SE on scan_en, SI open"
