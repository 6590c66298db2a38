# Scan groups, shift clock multiplexers and chain stitching, run after the first global placement

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_group_count 4
set scan_chains_per_group 8
set scan_clock_ports {core_clk apb_clk}
# First stage of the two-flop synchronizer (register stage of flc_sync)
set scan_first_stage_pattern {\.stage(\[[0-9]+\])?(\$.*)?$}

if {[$scan_block findInst scan_enable_invert_group0] ne "NULL"} {
  error "scan_group: the design already has its scan groups"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_group: the library has no $name"
  }
  return $master
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_group: the design has no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_new_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Split located items {payload x y} into about count clusters of equal size,
# columns by x first and then rows by y inside each column.
proc scan_split {items count} {
  set columns [expr {max(1, int(ceil(sqrt($count))))}]
  set rows [expr {max(1, int(ceil(double($count) / $columns)))}]
  set by_x [lsort -integer -index 1 $items]
  set clusters {}
  set total [llength $by_x]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $by_x [expr {$c * $total / $columns}] [expr {($c + 1) * $total / $columns - 1}]]
    set column [lsort -integer -index 2 $column]
    set size [llength $column]
    for {set r 0} {$r < $rows} {incr r} {
      set cluster [lrange $column [expr {$r * $size / $rows}] [expr {($r + 1) * $size / $rows - 1}]]
      if {[llength $cluster] > 0} {
        lappend clusters $cluster
      }
    }
  }
  return $clusters
}

proc scan_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Buffer tree from source_net to the input pins in loads ({iterm x y}),
# built bottom up so that no buffer drives more than max_fanout pins.
proc scan_buffer_tree {block source_net loads max_fanout master prefix} {
  set level 0
  set buffers {}
  while {[llength $loads] > $max_fanout} {
    set clusters [scan_split $loads [expr {int(ceil(double([llength $loads]) / $max_fanout))}]]
    set next_loads {}
    set index 0
    foreach cluster $clusters {
      lassign [scan_centroid $cluster] x y
      set buffer [scan_new_inst $block $master ${prefix}_buffer_${level}_$index $x $y]
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$buffer findITerm Y] connect $net
      foreach load $cluster {
        scan_move_pin [lindex $load 0] $net
      }
      lappend next_loads [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
      incr index
    }
    set loads $next_loads
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $source_net} {
      scan_move_pin $iterm $source_net
    }
  }
  return [list $level [llength $buffers]]
}

# Trace the functional clock roots
# A root is any net reached from a clock port through combinational cells
# that drives a flop, clock gate or macro clock pin. The APB flops sit behind
# the test-mode multiplexer, so their root is that multiplexer's output.
set scan_root_nets {}
set scan_root_label [dict create]
set scan_root_sinks [dict create]
set scan_gate_root [dict create]
set scan_flop_root [dict create]
set scan_traced [dict create]
set scan_queue {}
foreach port_name $scan_clock_ports {
  lappend scan_queue [list [scan_port_net $scan_block $port_name] $port_name]
}
while {[llength $scan_queue] > 0} {
  set scan_queue [lassign $scan_queue entry]
  lassign $entry net label
  set net_name [$net getName]
  if {[dict exists $scan_traced $net_name]} {
    set labels [dict get $scan_traced $net_name]
    if {$label ni $labels} {
      dict set scan_traced $net_name [lsort [concat $labels $label]]
    }
    continue
  }
  dict set scan_traced $net_name [list $label]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF|DH|DL|ICG)} $master_name] || [$master getType] eq "BLOCK"} {
      if {[$master getType] ne "BLOCK" && $pin_name ne "CLK"} {
        error "scan_group: clock net $net_name reaches [$inst getName]/$pin_name"
      }
      lappend sinks $iterm
      if {[string match ICG* $master_name]} {
        dict set scan_gate_root [$inst getName] $net_name
      } elseif {[$master getType] ne "BLOCK"} {
        dict set scan_flop_root [$inst getName] $net_name
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_queue [list [$output getNet] $label]
        }
      }
    }
  }
  if {[llength $sinks] > 0} {
    lappend scan_root_nets $net
    dict set scan_root_sinks $net_name $sinks
  }
}
foreach net $scan_root_nets {
  set label [join [dict get $scan_traced [$net getName]] _]
  set taken [dict values $scan_root_label]
  set unique $label
  for {set i 1} {$unique in $taken} {incr i} {
    set unique ${label}_$i
  }
  dict set scan_root_label [$net getName] $unique
}

# Gated branches
# Every sink behind a clock gate is a flop or macro, with no second gate.
set scan_gate_sinks [dict create]
dict for {gate_name root_name} $scan_gate_root {
  set gate [$scan_block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  if {$gated_net ne "NULL"} {
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set scan_flop_root [$inst getName] $root_name
      } elseif {[$master getType] ne "BLOCK"} {
        error "scan_group: gated clock of $gate_name reaches [$inst getName] ($master_name)"
      }
      lappend sinks $iterm
    }
  }
  dict set scan_gate_sinks $gate_name $sinks
}

# Split the flops into groups
# Groups are strips of equal flop count from west to east.
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {![dict exists $scan_flop_root $name]} {
      error "scan_group: flop $name is not clocked from [join $scan_clock_ports {, }]"
    }
    lassign [scan_center $inst] x y
    lappend scan_flops [list $name $x $y]
  }
}
set scan_flop_total [llength $scan_flops]
if {$scan_flop_total < $scan_group_count * $scan_chains_per_group} {
  error "scan_group: only $scan_flop_total flops"
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set scan_group_flops [lrepeat $scan_group_count {}]
set scan_flop_group [dict create]
for {set g 0} {$g < $scan_group_count} {incr g} {
  set members [lrange $scan_flops [expr {$g * $scan_flop_total / $scan_group_count}] \
                 [expr {($g + 1) * $scan_flop_total / $scan_group_count - 1}]]
  lset scan_group_flops $g $members
  foreach member $members {
    dict set scan_flop_group [lindex $member 0] $g
  }
}
set scan_group_edges {}
for {set g 1} {$g < $scan_group_count} {incr g} {
  set west [lindex $scan_group_flops [expr {$g - 1}] end 1]
  set east [lindex $scan_group_flops $g 0 1]
  lappend scan_group_edges [expr {($west + $east) / 2}]
}

proc scan_group_at {x} {
  set group 0
  foreach edge $::scan_group_edges {
    if {$x >= $edge} {
      incr group
    }
  }
  return $group
}

proc scan_sink_group {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::scan_flop_group [$inst getName]]} {
    return [dict get $::scan_flop_group [$inst getName]]
  }
  return [scan_group_at [lindex [scan_center $inst] 0]]
}

# Clone clock gates whose sinks span groups
# The gate keeps the group with most of its sinks, and each other group gets
# a copy with the same enables, so that every gated sink hangs from its own
# group's multiplexer.
set scan_gate_group [dict create]
set scan_clone_count 0
set scan_gate_copies {}
dict for {gate_name sinks} $scan_gate_sinks {
  set gate [$scan_block findInst $gate_name]
  set by_group [dict create]
  foreach iterm $sinks {
    dict lappend by_group [scan_sink_group $iterm] $iterm
  }
  if {[dict size $by_group] == 0} {
    dict set scan_gate_group $gate_name [scan_group_at [lindex [scan_center $gate] 0]]
    continue
  }
  set home -1
  set home_size -1
  dict for {g members} $by_group {
    if {[llength $members] > $home_size} {
      set home $g
      set home_size [llength $members]
    }
  }
  dict set scan_gate_group $gate_name $home
  set root_name [dict get $scan_gate_root $gate_name]
  dict for {g members} $by_group {
    if {$g == $home} {
      continue
    }
    set items {}
    foreach iterm $members {
      lassign [scan_center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
    lassign [scan_centroid $items] x y
    set clone [scan_new_inst $scan_block [$gate getMaster] ${gate_name}_group$g $x $y]
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
    set clone_net [odb::dbNet_create $scan_block ${gate_name}_group${g}_clock]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $members {
      scan_move_pin $iterm $clone_net
    }
    dict set scan_gate_group [$clone getName] $g
    dict set scan_gate_root [$clone getName] $root_name
    dict set scan_gate_sinks [$clone getName] $members
    dict lappend scan_root_sinks $root_name [$clone findITerm CLK]
    lappend scan_gate_copies [list [$clone getName] $gate_name $g]
    incr scan_clone_count
  }
}

# Shift clock multiplexers
# The kit has no clock multiplexer, so each is an AO22 (A1 and A2 for the
# functional clock with scan_en low, B1 and B2 for the shift clock with
# scan_en high). No glitch-free structure is needed, because the tester
# changes scan_en only while every clock is stopped, and the AND-OR passes
# both clocks without inversion through similar arcs.
set scan_vt [lindex [split [[[$scan_block findInst [lindex $scan_flops 0 0]] getMaster] getName] _] end]
set scan_mux_master [scan_find_master AO22x2_ASAP7_75t_$scan_vt]
set scan_inverter_master [scan_find_master INVx2_ASAP7_75t_$scan_vt]
set scan_buffer_master [scan_find_master BUFx4f_ASAP7_75t_$scan_vt]
set scan_enable_net [scan_port_net $scan_block scan_en]
set scan_core_box [$scan_block getCoreArea]
set scan_micron [$scan_block getDbUnitsPerMicron]

set scan_group_sinks [dict create]
dict for {root_name sinks} $scan_root_sinks {
  foreach iterm $sinks {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $scan_gate_group $inst_name]} {
      set g [dict get $scan_gate_group $inst_name]
    } else {
      set g [scan_sink_group $iterm]
    }
    dict lappend scan_group_sinks "$root_name $g" $iterm
  }
}
set scan_mux_count 0
set scan_fixed_cells {}
for {set g 0} {$g < $scan_group_count} {incr g} {
  set shift_net [scan_port_net $scan_block shift_clk$g]
  set west [expr {$g == 0 ? [$scan_core_box xMin] : [lindex $scan_group_edges [expr {$g - 1}]]}]
  set east [expr {$g == $scan_group_count - 1 ? [$scan_core_box xMax] : [lindex $scan_group_edges $g]}]

  # Place the group's multiplexers at its shift clock pin, inside the strip
  # Without a placed pin they go to the middle of the strip's south edge.
  set x [expr {($west + $east) / 2}]
  foreach pin [[$scan_block findBTerm shift_clk$g] getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {min(max($x, $west + 2 * $scan_micron), $east - 2 * $scan_micron)}]
  set y [expr {[$scan_core_box yMin] + $scan_micron}]

  set inverter [scan_new_inst $scan_block $scan_inverter_master scan_enable_invert_group$g $x $y]
  set inverted_net [odb::dbNet_create $scan_block scan_enable_n_group$g]
  [$inverter findITerm A] connect $scan_enable_net
  [$inverter findITerm Y] connect $inverted_net
  lappend scan_fixed_cells $inverter

  foreach root $scan_root_nets {
    set root_name [$root getName]
    set key "$root_name $g"
    if {![dict exists $scan_group_sinks $key]} {
      continue
    }
    set label [dict get $scan_root_label $root_name]
    set mux [scan_new_inst $scan_block $scan_mux_master scan_clock_mux_group${g}_$label $x $y]
    set mux_net [odb::dbNet_create $scan_block scan_clock_group${g}_$label]
    [$mux findITerm A1] connect $root
    [$mux findITerm A2] connect $inverted_net
    [$mux findITerm B1] connect $shift_net
    [$mux findITerm B2] connect $scan_enable_net
    [$mux findITerm Y] connect $mux_net
    foreach iterm [dict get $scan_group_sinks $key] {
      scan_move_pin $iterm $mux_net
    }
    lappend scan_fixed_cells $mux
    incr scan_mux_count
  }
}

# Chain order inside a group
# Each group is cut into eight columns of equal count, and each chain climbs
# the west half of its column and comes back down the east half, so that
# both ends lie near the south edge. Inside a 5 um slab, flops of one clock
# leaf (root or gate) follow each other.
proc scan_leaf {name} {
  set inst [$::scan_block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

proc scan_bad_end {name} {
  set inst [$::scan_block findInst $name]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net ne "NULL" && [llength [$output_net getBTerms]] > 0} {
    return 1
  }
  if {[regexp $::scan_first_stage_pattern [string map {\\ {}} $name]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match TIE* $driver_master]} {
      return 1
    }
    if {[string match SDF* $driver_master]} {
      set this_root [dict get $::scan_flop_root $name]
      set that_root [dict get $::scan_flop_root [$driver_inst getName]]
      return [expr {$this_root ne $that_root}]
    }
    if {![regexp {^(BUF|HB|INV)} $driver_master]} {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

proc scan_order_half {members slab ascending} {
  set keyed {}
  foreach member $members {
    lassign $member name x y
    set bin [expr {$y / $slab}]
    lappend keyed [list $name $x $y [expr {$ascending ? $bin : -$bin}] [scan_leaf $name]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  if {!$ascending} {
    set keyed [lreverse $keyed]
  }
  set keyed [lsort -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 0]
  }
  return $order
}

set scan_slab [expr {5 * $scan_micron}]
set scan_chain_order {}
for {set g 0} {$g < $scan_group_count} {incr g} {
  set members [lindex $scan_group_flops $g]
  set total [llength $members]
  for {set k 0} {$k < $scan_chains_per_group} {incr k} {
    set column [lrange $members [expr {$k * $total / $scan_chains_per_group}] \
                  [expr {($k + 1) * $total / $scan_chains_per_group - 1}]]
    set half [expr {[llength $column] / 2}]
    set order [concat [scan_order_half [lrange $column 0 [expr {$half - 1}]] $scan_slab 1] \
                      [scan_order_half [lrange $column $half end] $scan_slab 0]]

    # A chain must not end on a synchronizer's first stage or a port flop
    for {set i [expr {[llength $order] - 1}]} {$i >= 0 && [scan_bad_end [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} {
      error "scan_group: chain [expr {$g * $scan_chains_per_group + $k}] has no flop that may end it"
    }
    set last [lindex $order end]
    lset order end [lindex $order $i]
    lset order $i $last
    lappend scan_chain_order $order
  }
}

# Remove the tie-off behind each scan_out
proc scan_remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_remove_dead_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch
set scan_description {}
set scan_chain_lines {}
set scan_hop_length 0
for {set c 0} {$c < [llength $scan_chain_order]} {incr c} {
  set order [lindex $scan_chain_order $c]
  set g [expr {$c / $scan_chains_per_group}]
  set previous_net [scan_port_net $scan_block "scan_in\[$c\]"]
  set position 0
  set previous_place {}
  foreach name $order {
    set inst [$scan_block findInst $name]
    set place [scan_center $inst]
    if {$previous_place ne ""} {
      incr scan_hop_length [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    }
    set previous_place $place
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block ${name}_scan_out]
      $output connect $previous_net
    }
    lappend scan_description "flop $c $position [string map {\\ {}} $name] [expr {$position % 2}]"
    incr position
  }
  set out_port [$scan_block findBTerm "scan_out\[$c\]"]
  if {$out_port eq "NULL"} {
    error "scan_group: the design has no port scan_out\[$c\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    scan_remove_dead_driver $old_net
  }
  $out_port connect $previous_net
  lappend scan_chain_lines "chain $c $g shift_clk$g scan_in\[$c\] scan_out\[$c\] [llength $order] [expr {[llength $order] % 2}]"
}

# Scan enable tree
# Every load of scan_en, the multiplexers' selects included, hangs from a
# tree of at most 16 pins a buffer, so that the port sees a handful of loads.
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [scan_center [$iterm getInst]] x y
    lappend scan_enable_loads [list $iterm $x $y]
  }
}
lassign [scan_buffer_tree $scan_block $scan_enable_net $scan_enable_loads 16 $scan_buffer_master scan_enable_tree] \
  scan_tree_levels scan_tree_buffers

# Keep the multiplexers and their select inverters
# Repair may otherwise size them apart or rebuild them, which would break the
# match between the four groups' clock paths.
foreach inst $scan_fixed_cells {
  $inst setDoNotTouch 1
}

global_connect

# Scan description
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set scan_chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists results_dir]} {
  set scan_chains_file [file join $results_dir scan_chains.txt]
} else {
  set scan_chains_file [file normalize [file join [file dirname [info script]] .. build flc scan_chains.txt]]
}
file mkdir [file dirname $scan_chains_file]
set stream [open $scan_chains_file w]
puts $stream "# Scan description of [$scan_block getName], generated by flow/scan_group.tcl"
puts $stream "# Every flop is an SDFH with only QN, so each stage inverts. A flop is"
puts $stream "# inverted where it holds the complement of the bit shifted in at scan_in,"
puts $stream "# and a chain's output is inverted where its length is odd."
puts $stream "# chain CHAIN GROUP CLOCK SCAN_IN SCAN_OUT LENGTH OUTPUT_INVERTED"
puts $stream "# flop CHAIN POSITION INSTANCE INVERTED (position 0 is next to scan_in)"
foreach line $scan_chain_lines {
  puts $stream $line
}
foreach line $scan_description {
  puts $stream $line
}
close $stream

# Gate copies
# The equivalence proof folds each copy back into its source gate, because
# the checker pairs a copy with its source only where both share a clock net,
# and here each copy hangs from the multiplexer of its own group.
set scan_copies_file [file join [file dirname $scan_chains_file] gate_copies.txt]
set stream [open $scan_copies_file w]
puts $stream "# Clock gate copies of [$scan_block getName], generated by flow/scan_group.tcl"
puts $stream "# copy COPY SOURCE GROUP"
foreach copy $scan_gate_copies {
  puts $stream "copy [string map {\\ {}} [join $copy]]"
}
close $stream

set scan_lengths {}
foreach order $scan_chain_order {
  lappend scan_lengths [llength $order]
}
puts "scan_group: $scan_flop_total flops in $scan_group_count groups, [llength $scan_chain_order] chains of [tcl::mathfunc::min {*}$scan_lengths] to [tcl::mathfunc::max {*}$scan_lengths]"
puts "scan_group: [llength $scan_root_nets] clock roots, $scan_mux_count multiplexers, $scan_clone_count gate copies"
puts [format "scan_group: %.1f mm of flop-to-flop chain wire, Manhattan" [expr {$scan_hop_length / 1000.0 / $scan_micron}]]
puts "scan_group: scan_en tree of $scan_tree_buffers buffers in $scan_tree_levels levels"
puts "scan_group: description in $scan_chains_file, gate copies in $scan_copies_file"
