# Release 1.2: functional ECO on release 1.1's routed database

source [file join [file dirname [info script]] settings.tcl]
set eco2_dir [expr {[info exists ::env(FLC_ECO2_RESULTS)] ? $::env(FLC_ECO2_RESULTS) : "$project_dir/build/eco2"}]
set start_spef_dir [expr {[info exists ::env(FLC_ECO2_SPEF)] ? $::env(FLC_ECO2_SPEF) : "$project_dir/build/signoff/flc-eco/parasitics"}]
set route_mode [expr {[info exists ::env(FLC_ECO2_ROUTE)] ? $::env(FLC_ECO2_ROUTE) : "incremental"}]
if {$route_mode ni {incremental full}} { error "eco2: FLC_ECO2_ROUTE is $route_mode, not incremental or full" }
set start_chains $results_dir/scan_chains.txt
set previous_stage 10_final
set ::clock_tree_built 1
set flow_mode capture
source $flow_dir/load.tcl
set results_dir $eco2_dir
set_propagated_clock [all_clocks]
set route_threads 8
set_thread_count $route_threads
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $eco2_dir/patch/patch.tcl

# Modes and corners
set timing_modes {capture func bist shift}
foreach mode $timing_modes {
    if {$mode ne $flow_mode} {
        set_mode $mode
        foreach corner [dict keys $corners] {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
        read_constraints $project_dir/constraints/$mode.sdc $mode
    }
    set_mode $mode
    if {$mode eq "shift"} {
        set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
    }
    set_propagated_clock [all_clocks]
}
set_mode $flow_mode

proc report_modes {label} {
    foreach mode $::timing_modes {
        set_mode $mode
        foreach corner [dict keys $::corners] {
            set scene [expr {$mode eq $::flow_mode ? $corner : "${mode}_$corner"}]
            puts [format "%s: %s %s setup worst %.1f tns %.1f hold worst %.1f tns %.1f" $label $mode $corner \
                [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
                [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
        }
    }
    set_mode $::flow_mode
}

proc worst_of_mode {mode kind} {
    set_mode $mode
    set worst 1e9
    foreach corner [dict keys $::corners] {
        set scene [expr {$mode eq $::flow_mode ? $corner : "${mode}_$corner"}]
        set slack [worst_slack -scene $scene $kind]
        if {$slack < $worst} { set worst $slack }
    }
    set_mode $::flow_mode
    return $worst
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Sign-off parasitics
# Release 1.1's sign-off run extracts one SPEF a corner with one set of rules, so the files are the same
# and one is read for every scene: read_spef -corner would reach only the scenes of the first mode.
# After the patch the nets whose pins changed or moved are left out of a copy, which is read over the
# placement's estimate, so that every other net keeps its extracted wires.
set start_spef {}
foreach tag [dict values $corners] {
    set spef $start_spef_dir/$tag.spef
    if {![file exists $spef]} { error "eco2: no sign-off parasitics $spef; release 1.1's sign-off run comes first" }
    if {$start_spef eq {}} {
        set start_spef $spef
    } elseif {[catch {exec cmp -s $start_spef $spef}]} {
        error "eco2: $start_spef and $spef differ, and the stage reads one SPEF for all corners"
    }
}
read_spef $start_spef
report_modes before

proc read_spef_except {changed} {
    set in [open $::start_spef]
    set out [open $::eco2_dir/11_eco2.start.spef w]
    set names {}
    set skip 0
    set left 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set name [lindex $line 1]
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            set skip [dict exists $changed [string map {\\ {}} $name]]
            if {$skip} { incr left }
        } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> index name]} {
            dict set names $index $name
        }
        if {!$skip} { puts $out $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    close $in
    close $out
    read_spef $::eco2_dir/11_eco2.start.spef
    puts "eco2: sign-off parasitics on every net but [dict size $changed] that changed, $left of them in the sign-off SPEF"
}

# Start
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start_signatures {}
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_signatures [$net getName] [net_signature $net]
        dict set start_wires [$net getName] [wire_signature $net]
    }
}
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [$inst getName] }
}
if {$route_mode eq "incremental"} { global_route -start_incremental }

# Patch
proc eco_source_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            return [$block findNet [lindex $args 0]]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco2: no port [lindex $args 0]" }
            return [$bterm getNet]
        }
        cell {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco2: no cell $name in the layout" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco2_net_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco2: unknown source $kind"
}

# New cells
# New flops go in as their scan twins, and their clock pins wait until the flops are placed.
set new_flops {}
set flop_clock {}
set is_register {}
foreach name $eco_registers { dict set is_register $name 1 }
foreach cell $eco_cells {
    lassign $cell name master_name output net_name inputs
    if {[dict exists $is_register $name]} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
            error "eco2: new flop $name is a $master_name, which has no scan twin"
        }
        set master_name SDFHx${drive}_ASAP7_75t_$vt
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name" }
    # The database keeps the brackets of register names escaped, as read from the netlist.
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    if {[dict exists $is_register $name]} { lappend new_flops $inst }
}
foreach cell $eco_cells {
    lassign $cell name master_name output net_name inputs
    set inst [$block findInst $name]
    foreach input $inputs {
        set pin [lindex $input 0]
        if {[dict exists $is_register $name] && $pin eq "CLK"} {
            dict set flop_clock $name [lrange $input 1 end]
            continue
        }
        [$inst findITerm $pin] connect [eco_source_net {*}[lrange $input 1 end]]
    }
}

# Moved register inputs
# A new cell that takes over a register's input or a port starts where the old driver stands (which the
# sweep then removes), or at the register if a register or a port drove it.
proc anchor_driver {net where} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} return
    set name [[$driver getInst] getName]
    if {[string match eco2_* $name] && ![dict exists $::anchor $name]} { dict set ::anchor $name $where }
}
proc old_driver_place {net where} {
    if {$net eq "NULL"} { return $where }
    foreach other [$net getITerms] {
        set master_name [[[$other getInst] getMaster] getName]
        if {[$other isOutputSignal] && ![string match {*DFF*} $master_name] && ![string match {SDF*} $master_name]} {
            return [[$other getInst] getLocation]
        }
    }
    return $where
}
set anchor {}
set moved 0
foreach move $eco_moves {
    lassign $move name pin
    set endpoint [$block findInst $name]
    set iterm [$endpoint findITerm $pin]
    set where [old_driver_place [$iterm getNet] [$endpoint getLocation]]
    set net [eco_source_net {*}[lrange $move 2 end]]
    if {[lindex $move 2] eq "new"} { anchor_driver $net $where }
    $iterm disconnect
    $iterm connect $net
    incr moved
}

# Changed output ports
foreach move $eco_port_moves {
    set port_name [lindex $move 0]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "eco2: no port $port_name" }
    set net [eco_source_net {*}[lrange $move 1 end]]
    set driver [output_iterm [$bterm getNet]]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
        set where [old_driver_place [$iterm getNet] [[$driver getInst] getLocation]]
        $iterm disconnect
        $iterm connect $net
    } else {
        set where [expr {$driver eq "NULL" ? [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]] : [[$driver getInst] getLocation]}]
        $bterm disconnect
        $bterm connect $net
    }
    if {[lindex $move 1] eq "new"} { anchor_driver $net $where }
    incr moved
}

# Flops no longer read
# Each leaves its chain: the next flop's scan input, or the buffer in front of it, takes the scan input
# of the flop that goes.
proc feeds_scan_input {iterm} {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
    if {![regexp {^(BUF|HB|INV)} $master_name]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [feeds_scan_input $load]} { return 1 }
        }
    }
    return 0
}
set removed_flops 0
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no flop $name to remove" }
    set scan_net [[$inst findITerm SI] getNet]
    set output_net [[$inst findITerm QN] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [feeds_scan_input $iterm]} {
            $iterm disconnect
            $iterm connect $scan_net
        }
    }
    foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $scan_net
    }
    odb::dbInst_destroy $inst
    incr removed_flops
}
# Renamed flops
# A flop whose synthesized kind changed (its reset value, say) takes the name that the ECO netlist gives
# it, so that sign-off pairs it by name.
set renamed_flops {}
foreach pair $eco_renamed_registers {
    lassign $pair old_name new_name
    set inst [$block findInst $old_name]
    if {$inst eq "NULL"} { error "eco2: no flop $old_name to rename" }
    $inst rename [string map {[ \\[ ] \\]} $new_name]
    dict set renamed_flops $old_name $new_name
}
puts "eco2: [llength $eco_cells] cells added, [llength $new_flops] of them flops, $moved endpoints moved, $removed_flops flops removed,\
    [dict size $renamed_flops] renamed"

# Sweep
# Logic that now drives nothing goes, round by round. Registers, clock gates, macros, taps and the
# clock tree's cells stay.
set kept_masters {DFF* SDF* ICG* DHL* DLL* fakeram* TAPCELL* FILLER* DECAP*}
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set keep 0
        foreach pattern $kept_masters {
            if {[string match $pattern $master_name]} { set keep 1; break }
        }
        if {$keep || [string match clk* [$inst getName]] || [string match *clkbuf* [$inst getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} { set used 1; break }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set used 1; break }
            }
            if {$used} break
        }
        if {$outputs > 0 && !$used} { lappend dead $inst }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net [lsort -unique $nets] {
            if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
set stream [open $eco2_dir/11_eco2.removed.txt w]
puts $stream "# Cells swept by release 1.2's functional ECO, written by flow/eco2_functional.tcl"
puts $stream [join [lsort $removed] \n]
close $stream
puts "eco2: [llength $removed] cells swept"

# Places of the new cells
# A new cell without an anchor starts at the mean of its neighbours, over a few rounds. Nets of more than
# eight pins count only where a cell has no other, because the shared selects pulled every copied
# multiplexer of a register array onto one spot, whose rows the global route then overflowed.
set place_fanout_limit 8
proc mean_place {inst} {
    foreach narrow {1 0} {
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {$narrow && [llength [$net getITerms]] > $::place_fanout_limit} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $::place $neighbour]} {
                    set where [dict get $::place $neighbour]
                    if {$where eq {}} continue
                    lassign $where x y
                } elseif {[$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
            }
        }
        if {$count} { return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    return {}
}
set new_cells {}
foreach cell $eco_cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst ne "NULL"} { lappend new_cells $inst }
}
puts "eco2: [llength $new_cells] new cells stay after the sweep"
set place {}
foreach inst $new_cells {
    dict set place $inst [expr {[dict exists $anchor [$inst getName]] ? [dict get $anchor [$inst getName]] : {}}]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchor [$inst getName]]} continue
        set where [mean_place $inst]
        if {$where ne {}} { dict set place $inst $where }
    }
}
foreach inst $new_cells {
    set where [dict get $place $inst]
    if {$where eq {}} { error "eco2: new cell [$inst getName] connects to no placed cell" }
    lassign $where x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# Legalisation with every standing cell of its released size locked, so only new cells and cells that
# repair resized move
set moved_copies {}
proc legalise {{keep_out {}}} {
    set block [ord::get_db_block]
    set blockages {}
    foreach box $keep_out { lappend blockages [odb::dbBlockage_create $block {*}$box] }
    set locked {}
    foreach name $::standing {
        if {[dict exists $::moved_copies $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] eq [dict get $::standing_master $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    check_placement
}
set standing_master {}
set swept_or_standing $standing
set standing {}
foreach name $swept_or_standing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend standing $name
    dict set standing_master $name [[$inst getMaster] getName]
}

# Spreading
# A large patch does not fit into the rows around its anchors: release 1.2's 14,437 cells, legalised
# from there, pushed 4,246 cells more than 12 rows away and overflowed 4,790 gcell edges. Past a few
# thousand cells the placer spreads the new cells first, with every standing cell locked.
# Release 1.2's new cells gather at the pin edges of the in-flight SRAMs, whose read data nets now also
# run to the descriptor's beat registers near the east edge. New cells keep 3 um off every macro edge
# that carries pins of a net that the patch reaches, so that those pins keep their rows for access, and
# the spreading is repeated after repair, whose buffers land beside the pins that they drive. With both,
# the first full route of run 12 left 2 gcell edges over capacity, against 10 with the keep-out alone.
# (-routability_driven was tried with -incremental and gave the same placement, so it is not used.)
set spread_threshold 3000
set pin_edge_keep_out 3.0
proc pin_edge_boxes {cells} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set new_cell {}
    foreach inst $cells { dict set new_cell $inst 1 }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set west 0; set east 0; set south 0; set north 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set reached 0
            foreach other [$net getITerms] {
                if {[dict exists $new_cell [$other getInst]]} { set reached 1; break }
            }
            if {!$reached} continue
            set pin [$iterm getBBox]
            set side [lindex [lsort -real -index 1 [list \
                [list west [expr {[$pin xMin] - [$box xMin]}]] [list east [expr {[$box xMax] - [$pin xMax]}]] \
                [list south [expr {[$pin yMin] - [$box yMin]}]] [list north [expr {[$box yMax] - [$pin yMax]}]]]] 0 0]
            incr $side
        }
        set margin [expr {round($::pin_edge_keep_out * $micron)}]
        if {$west} { lappend boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]] }
        if {$east} { lappend boxes [list [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]] }
        if {$south} { lappend boxes [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMin]] }
        if {$north} { lappend boxes [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $margin}]] }
        if {$west + $east + $south + $north} {
            puts "eco2: [$inst getName]: new cells keep $::pin_edge_keep_out um off its pin edges\
                (pins reached: west $west, east $east, south $south, north $north)"
        }
    }
    return $boxes
}
proc spread_new_cells {keep_out} {
    if {[llength $::new_cells] <= $::spread_threshold} return
    set block [ord::get_db_block]
    set locked {}
    foreach name $::standing {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [dict get $::standing_master $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set blockages {}
    foreach box $keep_out { lappend blockages [odb::dbBlockage_create $block {*}$box] }
    global_placement -incremental -density $::place_density -pad_left 1 -pad_right 1
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
set macro_keep_out {}
if {[llength $new_cells] > $spread_threshold} {
    set macro_keep_out [pin_edge_boxes $new_cells]
    spread_new_cells $macro_keep_out
}
legalise $macro_keep_out

# Scan groups of the new flops
# Release 1.1's chains give each flop its group, and the groups are strips from west to east. A new
# flop joins the group of its strip, unless that group has no leaf of its clock, or the chain lengths
# would spread by more than the limit. Then flops next to a strip's edge go to the neighbour.
set group_count 4
set chains_per_group 8
set length_spread_limit_pct 2.0
set chain_group {}
set chain_order {}
set flop_group {}
set stream [open $start_chains]
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
        dict set chain_group [lindex $words 1] [lindex $words 2]
    } elseif {[lindex $words 0] eq "flop"} {
        lassign $words - chain position name
        if {[dict exists $renamed_flops $name]} { set name [dict get $renamed_flops $name] }
        if {[$block findInst $name] eq "NULL"} continue
        dict lappend chain_order $chain $name
        dict set flop_group $name [dict get $chain_group $chain]
    }
}
close $stream
if {[dict size $chain_group] != $group_count * $chains_per_group} {
    error "eco2: $start_chains lists [dict size $chain_group] chains"
}

set group_west [lrepeat $group_count 1e12]
set group_east [lrepeat $group_count -1e12]
set flop_place {}
dict for {name group} $flop_group {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set where [center $inst]
    dict set flop_place $name $where
    lset group_west $group [expr {min([lindex $group_west $group], [lindex $where 0])}]
    lset group_east $group [expr {max([lindex $group_east $group], [lindex $where 0])}]
}
set group_edges {}
for {set g 1} {$g < $group_count} {incr g} {
    lappend group_edges [expr {([lindex $group_east [expr {$g - 1}]] + [lindex $group_west $g]) / 2}]
}
proc group_at {x} {
    set group 0
    foreach edge $::group_edges {
        if {$x >= $edge} { incr group }
    }
    return $group
}

# Clock leaves
# A leaf is a net of the built tree that drives flop clock pins. Its key is the clock that it carries:
# the clock gate above it, copies of one gate sharing the key of their source, or else the functional
# root above its group's multiplexer, which is a port or a cell that is no buffer (the APB clock
# multiplexer).
set leaf_key {}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_iterm $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco2: no root above the clock net [$net getName]"
}
proc clock_key {net} {
    if {[dict exists $::leaf_key [$net getName]]} { return [dict get $::leaf_key [$net getName]] }
    set key {}
    set walk $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [output_iterm $walk]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            regsub {_group[0-9]+$} [string map {\\ {}} [$inst getName]] {} gate
            set key "gate $gate"
            break
        }
        if {[string match scan_clock_mux_group* [$inst getName]]} {
            set key "root [string map {\\ {}} [[clock_root [[$inst findITerm A1] getNet]] getName]]"
            break
        }
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input [$iterm getNet] }
        }
        if {[llength $input] != 1} break
        set walk [lindex $input 0]
    }
    dict set ::leaf_key [$net getName] $key
    return $key
}
set leaves {}
dict for {name group} $flop_group {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    set key [clock_key $net]
    if {$key eq {}} { error "eco2: the clock of $name leads to no multiplexer or clock gate" }
    if {![dict exists $leaves "$key $group" [$net getName]]} {
        dict set leaves "$key $group" [$net getName] [center [[output_iterm $net] getInst]]
    }
}

proc new_flop_key {name} {
    lassign [dict get $::flop_clock [string map {\\ {}} $name]] kind object pin
    if {$kind eq "port"} { return "root [string map {\\ {}} [[[[ord::get_db_block] findBTerm $object] getNet] getName]]" }
    if {$kind ne "cell"} { error "eco2: the clock of $name comes from $kind $object" }
    set inst [[ord::get_db_block] findInst $object]
    if {[string match ICG* [[$inst getMaster] getName]]} { return "gate [string map {\\ {}} $object]" }
    return "root [string map {\\ {}} [[[$inst findITerm $pin] getNet] getName]]"
}

set new_group {}
set new_place {}
foreach inst $new_flops {
    set name [$inst getName]
    set where [center $inst]
    dict set new_place $name $where
    set key [new_flop_key $name]
    dict set flop_key $name $key
    set group [group_at [lindex $where 0]]
    if {![dict exists $leaves "$key $group"]} {
        set best {}
        for {set g 0} {$g < $group_count} {incr g} {
            if {[dict exists $leaves "$key $g"] && ($best eq {} || abs($g - $group) < abs($best - $group))} { set best $g }
        }
        if {$best eq {}} { error "eco2: no leaf of clock {$key} for $name" }
        puts "eco2: $name joins group $best, the nearest with a leaf of {$key}"
        set group $best
    }
    dict set new_group $name $group
}

# Balance between groups
# A group's total sets its chains' lengths, since its new flops are shared over its eight chains. Where
# the totals by place spread too far, each total is held within a band and the difference crosses the
# strip edges, carried by the new flops nearest to each edge that have a leaf of their clock beyond it.
set group_total [lrepeat $group_count 0]
dict for {c order} $chain_order {
    set g [dict get $chain_group $c]
    lset group_total $g [expr {[lindex $group_total $g] + [llength $order]}]
}
proc group_counts {} {
    set counts [lrepeat $::group_count 0]
    dict for {name g} $::new_group { lset counts $g [expr {[lindex $counts $g] + 1}] }
    return $counts
}
set counts [group_counts]
set by_place {}
set sum 0
for {set g 0} {$g < $group_count} {incr g} {
    lappend by_place [expr {[lindex $group_total $g] + [lindex $counts $g]}]
    incr sum [lindex $by_place end]
}
set chain_length [expr {double($sum) / ($group_count * $chains_per_group)}]
set band [expr {$chains_per_group * (int($length_spread_limit_pct / 100.0 * $chain_length) - 1)}]
if {$band < 0} { error "eco2: chains of $chain_length flops leave no room for the length limit" }
if {[tcl::mathfunc::max {*}$by_place] - [tcl::mathfunc::min {*}$by_place] > $band} {
    # The band's floor is the lowest that takes every flop.
    set floor [expr {$sum / $group_count - $band}]
    while 1 {
        set target {}
        set total 0
        foreach here $by_place {
            set held [expr {min(max($here, $floor), $floor + $band)}]
            lappend target $held
            incr total $held
        }
        if {$total >= $sum} break
        incr floor
    }
    set fullest [lsearch -exact $target [tcl::mathfunc::max {*}$target]]
    lset target $fullest [expr {[lindex $target $fullest] - ($total - $sum)}]
    # Flows to the east go first, west to east, then flows to the west, east to west, so that a group
    # passes on flops that it has just taken.
    set flows {}
    set carried 0
    for {set edge 0} {$edge < $group_count - 1} {incr edge} {
        set carried [expr {$carried + [lindex $by_place $edge] - [lindex $target $edge]}]
        lappend flows $carried
    }
    set spilled 0
    set eastward {}
    set westward {}
    for {set edge 0} {$edge < $group_count - 1} {incr edge} {
        if {[lindex $flows $edge] > 0} { lappend eastward $edge }
        if {[lindex $flows $edge] < 0} { set westward [linsert $westward 0 $edge] }
    }
    foreach edge [concat $eastward $westward] {
        set count [expr {abs([lindex $flows $edge])}]
        set from [expr {[lindex $flows $edge] > 0 ? $edge : $edge + 1}]
        set to [expr {[lindex $flows $edge] > 0 ? $edge + 1 : $edge}]
        set edge_x [lindex $group_edges $edge]
        set candidates {}
        dict for {name g} $new_group {
            if {$g == $from && [dict exists $leaves "[dict get $flop_key $name] $to"]} {
                lappend candidates [list $name [expr {abs([lindex [dict get $new_place $name] 0] - $edge_x)}]]
            }
        }
        if {[llength $candidates] < $count} {
            error "eco2: $count new flops must cross the edge of groups $edge and [expr {$edge + 1}], and only [llength $candidates] can"
        }
        foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$count - 1}]] {
            dict set new_group [lindex $candidate 0] $to
            incr spilled
        }
    }
    puts "eco2: group totals by place [join $by_place {, }], balanced to [join $target {, }]: $spilled new flops cross a strip edge"
}

# Clock and scan enable of the new flops
# Each takes the nearest scan enable leaf, by the place of the leaf's driver, that has room: a fifth more
# sinks than it drives, and two at least. With no such bound the spilled flops of release 1.2 crowded the
# leaves at the strip edges, whose late clocks then missed hold by 100 ps at placement.
# A new flop joins a clock leaf of its clock and group that has room in the same way only if it lies
# within 3 um of the box of the leaf's sinks, so that no leaf's wire grows by more than that. The others
# are gathered into clusters of at most 8 flops within 8 um of the first, and each cluster gets a leaf of
# its own: a copy of the driver of the nearest leaf whose parent net has room for it, with every input on
# the same net (a clock gate stays a gate of the same enable), placed at the cluster's centre. In run 12's first build every
# new flop joined a leaf with room wherever it was, leaves took flops up to 150 um away, and sign-off found
# 715 flops over the clock slew limit (123 ps against 60 at TT). With a reach of 20 um from the leaf's
# driver and clusters of 12 within 12 um, 11 leaves still reached 74 to 106 ps at SS (release 1.1: 50).
set leaf_margin [expr {3 * $micron}]
set cluster_span [expr {8 * $micron}]
set cluster_size 8
proc leaf_room {net} {
    if {![dict exists $::room [$net getName]]} {
        dict set ::room [$net getName] [expr {max(2, int(0.2 * ([llength [$net getITerms]] - 1)))}]
    }
    return [dict get $::room [$net getName]]
}
proc leaf_box {net} {
    if {![dict exists $::leaf_boxes [$net getName]]} {
        set xs {}; set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center [$iterm getInst]] x y
            lappend xs $x; lappend ys $y
        }
        dict set ::leaf_boxes [$net getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    return [dict get $::leaf_boxes [$net getName]]
}
set leaf_boxes {}
proc nearest_leaf {where candidates {inside_box 0}} {
    set best {}
    set any {}
    dict for {leaf at} $candidates {
        set gap [distance $where $at]
        if {$any eq {} || $gap < [lindex $any 1]} { set any [list $leaf $gap] }
        set net [[ord::get_db_block] findNet $leaf]
        if {$inside_box} {
            lassign [leaf_box $net] x1 y1 x2 y2
            lassign $where x y
            if {$x < $x1 - $::leaf_margin || $x > $x2 + $::leaf_margin || $y < $y1 - $::leaf_margin || $y > $y2 + $::leaf_margin} continue
        }
        if {[leaf_room $net] <= 0} continue
        if {$best eq {} || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
    }
    if {$best eq {}} {
        if {$inside_box} { return {} }
        incr ::crowded
        return [lindex $any 0]
    }
    return [lindex $best 0]
}
set room {}
set crowded 0
set enable_leaves {}
dict for {name group} $flop_group {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_leaves [$net getName]]} {
        set driver [output_iterm $net]
        dict set enable_leaves [$net getName] [expr {$driver eq "NULL" ? [dict get $flop_place $name] : [center [$driver getInst]]}]
    }
}
set clock_pins {}
set unplaced_clock {}
foreach inst $new_flops {
    set name [$inst getName]
    set where [dict get $new_place $name]
    set leaf [nearest_leaf $where $enable_leaves]
    [$inst findITerm SE] connect [$block findNet $leaf]
    dict incr room $leaf -1
    set key "[dict get $flop_key $name] [dict get $new_group $name]"
    set leaf [nearest_leaf $where [dict get $leaves $key] 1]
    if {$leaf eq {}} {
        dict lappend unplaced_clock $key $inst
        continue
    }
    [$inst findITerm CLK] connect [$block findNet $leaf]
    dict incr room $leaf -1
    dict lappend clock_pins $leaf $name
}
# A parent net takes at most two copies: in run 12 one BUFx8 took twelve, its slew reached 136 ps at SS and
# the copies' flops came 30 ps after their neighbours, which broke the shift stagger limit (104.8 ps).
# Copies placed within 10 um of the driver that they copy, instead of at the cluster's centre, left setup
# at -65 ps after repair.
set copies_per_parent 2
set copies_on_parent {}
set parents_full 0
proc parent_net {driver} {
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [[$iterm getNet] getName]
        }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    return {}
}
set leaf_copies {}
dict for {key insts} $unplaced_clock {
    set left $insts
    while {[llength $left] > 0} {
        lassign [dict get $new_place [[lindex $left 0] getName]] seed_x seed_y
        set cluster {}
        set rest {}
        foreach inst $left {
            lassign [dict get $new_place [$inst getName]] x y
            if {[llength $cluster] < $cluster_size && abs($x - $seed_x) <= $cluster_span && abs($y - $seed_y) <= $cluster_span} {
                lappend cluster $inst
            } else {
                lappend rest $inst
            }
        }
        set left $rest
        set sum_x 0; set sum_y 0
        foreach inst $cluster {
            lassign [dict get $new_place [$inst getName]] x y
            set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
        set by_distance {}
        dict for {leaf at} [dict get $leaves $key] { lappend by_distance [list $leaf [distance $centre $at]] }
        set original {}
        foreach candidate [lsort -real -index 1 $by_distance] {
            set driver [[output_iterm [$block findNet [lindex $candidate 0]]] getInst]
            set parent_net [parent_net $driver]
            if {![dict exists $copies_on_parent $parent_net] || [dict get $copies_on_parent $parent_net] < $copies_per_parent} {
                set original $driver
                dict incr copies_on_parent $parent_net
                break
            }
        }
        if {$original eq {}} {
            set original [[output_iterm [$block findNet [lindex [lindex [lsort -real -index 1 $by_distance] 0] 0]]] getInst]
            incr parents_full
        }
        set copy_name "eco2_clock_leaf_[llength $leaf_copies]"
        set copy [odb::dbInst_create $block [$original getMaster] $copy_name]
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block ${copy_name}_net]
        $net setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        foreach inst $cluster {
            [$inst findITerm CLK] connect $net
            dict lappend clock_pins ${copy_name}_net [$inst getName]
        }
        lappend leaf_copies $copy_name
        lappend new_cells $copy
    }
}
global_connect
puts "eco2: [llength $new_flops] new flops on [dict size $clock_pins] clock leaves, [llength $leaf_copies] of them new copies\
    of a nearby leaf's driver ($parents_full on a parent net that had two already); $crowded scan enable pins on a\
    leaf past its room"

# Stitch
# Each chain of a group takes new flops until the group's chains differ by one flop at most. Each new
# flop goes where it adds the least wire, between two flops of a chain that still takes some. The chain
# ends stay as they are.
dict for {name where} $new_place { dict set flop_place $name $where }
for {set g 0} {$g < $group_count} {incr g} {
    set members {}
    dict for {name group} $new_group {
        if {$group == $g} { lappend members [list $name {*}[dict get $new_place $name]] }
    }
    if {[llength $members] == 0} continue
    set quota {}
    for {set c [expr {$g * $chains_per_group}]} {$c < ($g + 1) * $chains_per_group} {incr c} {
        dict set quota $c 0
    }
    for {set k 0} {$k < [llength $members]} {incr k} {
        set shortest {}
        dict for {c taken} $quota {
            set length [expr {[llength [dict get $chain_order $c]] + $taken}]
            if {$shortest eq {} || $length < [lindex $shortest 1]} { set shortest [list $c $length] }
        }
        dict incr quota [lindex $shortest 0]
    }
    foreach member [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
        set name [lindex $member 0]
        set where [lrange $member 1 2]
        set best {}
        for {set c [expr {$g * $chains_per_group}]} {$c < ($g + 1) * $chains_per_group} {incr c} {
            if {[dict get $quota $c] == 0} continue
            set order [dict get $chain_order $c]
            set previous [dict get $flop_place [lindex $order 0]]
            for {set i 1} {$i < [llength $order]} {incr i} {
                set next [dict get $flop_place [lindex $order $i]]
                set cost [expr {[distance $previous $where] + [distance $where $next] - [distance $previous $next]}]
                if {$best eq {} || $cost < [lindex $best 2]} { set best [list $c $i $cost] }
                set previous $next
            }
        }
        lassign $best c i
        set order [dict get $chain_order $c]
        set successor [[$block findInst [lindex $order $i]] findITerm SI]
        set inst [$block findInst $name]
        [$inst findITerm SI] connect [$successor getNet]
        $successor disconnect
        $successor connect [[$inst findITerm QN] getNet]
        dict set chain_order $c [linsert $order $i $name]
        dict incr quota $c -1
    }
}

# Chain description, traced from each scan input
proc scan_reached {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set step [string match INV* $master_name]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_reached [$output getNet] [expr {($parity + $step) % 2}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm $parity] }
    }
    return $found
}
set chain_lines {}
set flop_lines {}
set lengths {}
for {set c 0} {$c < $group_count * $chains_per_group} {incr c} {
    set g [dict get $chain_group $c]
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set parity 0
    set position 0
    while 1 {
        set reached [scan_reached $net $parity]
        if {[llength $reached] != 1} { error "eco2: chain $c reaches {$reached} after position $position" }
        lassign [lindex $reached 0] kind object parity
        if {$kind eq "port"} break
        lappend flop_lines "flop $c $position [string map {\\ {}} [$object getName]] $parity"
        incr position
        set net [[$object findITerm QN] getNet]
        set parity [expr {($parity + 1) % 2}]
    }
    if {[$object getName] ne "scan_out\[$c\]"} { error "eco2: chain $c ends at [$object getName]" }
    lappend chain_lines "chain $c $g shift_clk$g scan_in\[$c\] scan_out\[$c\] $position $parity"
    lappend lengths $position
}
set stream [open $eco2_dir/scan_chains.txt w]
puts $stream "# Scan description of [$block getName], generated by flow/eco2_functional.tcl from release 1.1's chains"
puts $stream "# Every flop is an SDFH with only QN, so each stage inverts. A flop is"
puts $stream "# inverted where it holds the complement of the bit shifted in at scan_in,"
puts $stream "# and a chain's output is inverted where its length is odd."
puts $stream "# chain CHAIN GROUP CLOCK SCAN_IN SCAN_OUT LENGTH OUTPUT_INVERTED"
puts $stream "# flop CHAIN POSITION INSTANCE INVERTED (position 0 is next to scan_in)"
puts $stream [join $chain_lines \n]
puts $stream [join $flop_lines \n]
close $stream
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - $shortest) / $shortest}]
puts [format "eco2: chains of %d to %d flops, spread %.2f%%" $shortest [tcl::mathfunc::max {*}$lengths] $spread]
if {$spread > $length_spread_limit_pct} { error "eco2: chain lengths spread by more than $length_spread_limit_pct%" }
global_connect

# Changed nets
proc changed_nets {} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_signatures $name] || [dict get $::start_signatures $name] ne [net_signature $net]} {
            dict set changed [string map {\\ {}} $name] $net
        }
    }
    return $changed
}

# Repair on the placement
# The copied cones keep synthesis's sizes and unbuffered fan-outs. Repair buffers and sizes them from
# the sign-off parasitics of every unchanged net and the estimate of the rest. It moves no cell, removes
# no buffer and leaves the clock tree as it is, and a mode is repaired only where it misses.
proc repair_setup {} {
    foreach mode {capture func bist} {
        if {[worst_of_mode $mode -max] < 0} {
            puts "eco2: repairing setup in $mode"
            set_mode $mode
            repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_last_gasp -skip_placing_again
        }
    }
    set_mode $::flow_mode
}
proc repair_hold {} {
    foreach mode $::timing_modes {
        if {[worst_of_mode $mode -min] < 0} {
            puts "eco2: repairing hold in $mode"
            set_mode $mode
            repair_timing -hold -hold_margin 5 -skip_cell_moves -skip_last_gasp -skip_placing_again
        }
    }
    set_mode $::flow_mode
}
# The scan enable is held by case analysis in every mode, so timing gives its nets no slew and repair
# leaves them alone; sign-off's electrical check reads their slew all the same. The enable is freed while
# repair buffers for slew and load. In run 12's first build, 62 scan enable pins of leaves that took new
# flops past their room broke the slew limit at sign-off.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
# Spreading moves cells that repair has sized and buffered, so repair runs again on the new places, for
# slew and load as well as setup: run 12's first build repaired setup alone there, and sign-off found 112
# pins over the slew limit.
proc repair_after_spread {} {
    if {[llength $::new_cells] <= $::spread_threshold} return
    estimate_parasitics -placement
    read_spef_except [changed_nets]
    repair_electrical
    repair_setup
    legalise $::macro_keep_out
}
estimate_parasitics -placement
read_spef_except [changed_nets]
report_modes placed
repair_electrical
repair_setup
# Repair adds buffers beside the pins that it buffers, the SRAMs' too, so the new and repaired cells are
# spread once more, as before repair.
spread_new_cells $macro_keep_out
legalise $macro_keep_out
repair_after_spread
estimate_parasitics -placement
read_spef_except [changed_nets]
report_modes repaired

# Area recovery (a trial, off unless FLC_ECO2_AREA_RECOVERY is set)
# Release 1.2's RTL takes 494 um2 more than release 1.1's in synthesis (its 786 new flops alone about
# 290 um2 as scan twins), or a point of the frozen core, and release 1.1's layout holds 56.2% of it, so
# the patch left 57.6% in run 13, over the floorplan's 56% with a point either way. Run 15 tried giving
# slack back for area here: hold buffers whose hold slack without them stays ahead of a margin, repair
# buffers with setup slack on both sides, then smaller sizes (flow/area_recovery.tcl), and slew, load
# and setup repaired again on the estimate where a mode misses. FLC_ECO2_AREA_RECOVERY holds five
# numbers: the hold margin (ps), the setup slack that a removed buffer leaves on both sides (ps), the
# most loads of the driver's net after a removal, the setup slack that a smaller size keeps (ps), and
# the rounds of each removal (a round takes one buffer of a chain or tree). A smaller size also keeps
# its output's slew at 200 ps at most (the limit is 320 at SS). With 150 ps and no bound on the loads,
# 2,724 buffers went in a try on release 1.2's routed database and the slow corner missed setup by
# 1.15 ns; with 50 ps and 16 loads it missed by 146 ps. Run 15's settings "25 100 8 40 2" and
# "20 60 8 25 3" left 57.1% of the core, still over the band, so the release is built without it.
if {[info exists ::env(FLC_ECO2_AREA_RECOVERY)] && $::env(FLC_ECO2_AREA_RECOVERY) ne ""} {
    lassign $::env(FLC_ECO2_AREA_RECOVERY) hold_buffer_keep buffer_spare recovery_max_loads resize_keep recovery_rounds
    if {![string is integer -strict $recovery_rounds] || $recovery_rounds < 1} {
        error "eco2: FLC_ECO2_AREA_RECOVERY is '$::env(FLC_ECO2_AREA_RECOVERY)', not five numbers"
    }
    set resize_slew 200
    source $flow_dir/area_recovery.tcl
    set area_before [area_recovery_cell_area]
    for {set round 1} {$round <= $recovery_rounds} {incr round} {
        remove_spare_hold_buffers hold* $hold_buffer_keep $recovery_max_loads
    }
    for {set round 1} {$round <= $recovery_rounds} {incr round} {
        remove_spare_buffers {rebuffer* eco* load_slew*} $buffer_spare $hold_buffer_keep $recovery_max_loads
    }
    estimate_parasitics -placement
    read_spef_except [changed_nets]
    recover_area $resize_keep $resize_slew
    estimate_parasitics -placement
    read_spef_except [changed_nets]
    repair_electrical
    repair_setup
    estimate_parasitics -placement
    read_spef_except [changed_nets]
    puts [format "eco2: area recovery: cell area %.1f um2 before, %.1f after" $area_before [area_recovery_cell_area]]
    report_modes recovered
}
save_stage 11_eco2_placed

# Routing
# Only the nets whose pins changed or moved lose their wires and are routed again, with the release's
# layer adjustments. As in the release's global route stage, any gcell edge over its capacity stops the
# stage, after the report and the placed DEF for its picture are written. The router reports the markers
# of an earlier route (release 1.1's among them) where its own route leaves none, so they are cleared
# before each route.
proc congested_boxes {report} {
    if {![file exists $report]} {
        close [open $report w]
        return {}
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set boxes {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    if {[llength $boxes] != [regexp -all {violation type:} $text]} { error "eco2: $report has entries without a box" }
    return $boxes
}
proc stop_on_congestion {report label} {
    set boxes [congested_boxes $report]
    if {[llength $boxes] > 0} {
        write_def $::eco2_dir/11_eco2.$label.def
        error "eco2: $label global route: [llength $boxes] gcell edges over capacity, see $report"
    }
}
set rerouted {}
proc drop_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set ::rerouted $name 1
    }
}
proc clear_route_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
}
# A route that leaves a few edges over capacity is tried again after the new and resized cells are spread
# once more with those edges and 2 um around them kept free, and repaired again, up to eight times; unchanged cells stay
# locked. Legalising the cells away from the edges alone, as first written, crowded the rows beyond: full
# routes went from 7 edges to 13 and 24, from 10 to 12 and 8, and from 2 to 4 and 7. With more than 50
# edges over a route stops at once: release 1.2's incremental route of 704 edges grew to 2,212 and then
# 4,640. The fallback after a failed incremental route routes every signal net again in each try, as
# release 1.1 did.
set congestion_report $eco2_dir/11_eco2.$route_mode.congestion.rpt
set route_tries 8
set few_edges 50
set keep_out $macro_keep_out
for {set try 1} {1} {incr try} {
    clear_route_markers
    file delete $congestion_report
    if {$route_mode eq "full"} {
        set every {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} { dict set every [string map {\\ {}} [$net getName]] $net }
        }
        drop_wires $every
        puts "eco2: route $try: every signal net, [dict size $every]"
        global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
    } else {
        set changed [changed_nets]
        drop_wires $changed
        puts "eco2: route $try: [dict size $changed] nets changed since release 1.1"
        global_route -end_incremental -congestion_report_file $congestion_report -verbose
    }
    set boxes [congested_boxes $congestion_report]
    if {[llength $boxes] == 0 || [llength $boxes] > $few_edges || $try == $route_tries} break
    file copy -force $congestion_report $eco2_dir/11_eco2.$route_mode.$try.congestion.rpt
    write_def $eco2_dir/11_eco2.$route_mode.$try.def
    puts "eco2: route $try: [llength $boxes] gcell edges over capacity; the new cells are spread again 2 um away from them"
    if {$route_mode eq "incremental"} { global_route -start_incremental }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend keep_out [list [expr {round(($x1 - 2.0) * $micron)}] [expr {round(($y1 - 2.0) * $micron)}] \
            [expr {round(($x2 + 2.0) * $micron)}] [expr {round(($y2 + 2.0) * $micron)}]]
    }
    spread_new_cells $keep_out
    legalise $keep_out
    repair_after_spread
}
stop_on_congestion $congestion_report $route_mode
estimate_parasitics -global_routing
read_spef_except [changed_nets]
report_modes global
# Repair on the global routes
# Each retry spreads and repairs on the placement's estimate, and the routes then cost setup: in run 12
# a route that passed in its sixth try read -37 ps in capture. Setup is repaired once more on the global
# routes where a mode misses, and the nets that this changes are routed again incrementally, with the
# same stop on overflow.
set global_misses 0
foreach mode {capture func bist} {
    if {[worst_of_mode $mode -max] < 0} { set global_misses 1 }
}
if {$global_misses} {
    global_route -start_incremental
    repair_setup
    legalise $macro_keep_out
    clear_route_markers
    set global_repair_report $eco2_dir/11_eco2.global_repair.congestion.rpt
    file delete $global_repair_report
    global_route -end_incremental -congestion_report_file $global_repair_report
    stop_on_congestion $global_repair_report global_repair
    estimate_parasitics -global_routing
    read_spef_except [changed_nets]
    report_modes global_repaired
}
# Detailed routing starts only with setup nearly met on the global routes.
write_db $eco2_dir/11_eco2_global.odb
foreach mode {capture func} {
    if {[worst_of_mode $mode -max] < -30} {
        set_mode $mode
        report_checks -path_delay max -group_path_count 10 -format end
        report_checks -path_delay max -fields {capacitance slew fanout} -digits 1
        error "eco2: $mode misses setup by more than 30 ps at global route"
    }
}
detailed_route -output_drc $eco2_dir/11_eco2.route.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
proc extract_wires {label} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco2_dir/11_eco2.$label.spef
    read_spef $::eco2_dir/11_eco2.$label.spef
}
extract_wires routed
report_modes routed
save_stage 11_eco2_routed

# Repair of the routed layout: slew and load on the extracted wires, then setup and hold only in the modes
# that miss. The scan enable nets that take new flops past a leaf's room are buffered here if needed.
set repair_signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set repair_signatures [$net getName] [net_signature $net] }
}
set standing {}
set standing_master {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
        dict set standing_master [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_electrical
repair_setup
repair_hold

# Leaf copies back among their flops
# The global placer leaves clock nets out, so spreading moves a leaf copy with its enable's neighbours:
# in run 13 one copy ended 69 um from its only flop, whose clock pin read 63.2 ps of slew at TT against
# 60 and failed sign-off's clocks check. A copy more than 10 um from the centre of its flops goes back
# there, and its nets are routed again with the repair's. (Done before every legalisation, this moved
# the spreading's other cells too, and the repair on the global routes then missed by 45 ps.)
set copy_reach 10.0
foreach name $leaf_copies {
    set copy [$block findInst $name]
    if {$copy eq "NULL"} continue
    set sinks {}
    foreach output [$copy getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] ne $copy} { lappend sinks [center [$iterm getInst]] }
        }
    }
    if {[llength $sinks] == 0} continue
    set sum_x 0.0; set sum_y 0.0
    foreach at $sinks {
        set sum_x [expr {$sum_x + [lindex $at 0]}]; set sum_y [expr {$sum_y + [lindex $at 1]}]
    }
    set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set gap [expr {[distance [center $copy] $centre] / double($micron)}]
    if {$gap <= $copy_reach} continue
    set box [$copy getBBox]
    $copy setLocation [expr {round([lindex $centre 0] - [$box getDX] / 2.0)}] [expr {round([lindex $centre 1] - [$box getDY] / 2.0)}]
    $copy setPlacementStatus PLACED
    dict set moved_copies $name $gap
    puts "eco2: leaf copy $name moved back to its [llength $sinks] flops from [format %.1f $gap] um away"
}
legalise $macro_keep_out
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $repair_signatures $name] || [dict get $repair_signatures $name] ne [net_signature $net]} {
        dict set touched [string map {\\ {}} $name] $net
    }
}
drop_wires $touched
puts "eco2: repair: [dict size $touched] nets to route again"
set repair_report $eco2_dir/11_eco2.repair.congestion.rpt
file delete $repair_report
clear_route_markers
global_route -end_incremental -congestion_report_file $repair_report
stop_on_congestion $repair_report repair
detailed_route -output_drc $eco2_dir/11_eco2.repair.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Second repair on the moved copies' new wires
# The first repair timed the copies' nets on their old wires. Moved, two copies' scan enable pins read
# 0.323 ns of slew at SS against 0.32 in run 13, so the routed layout is extracted and repaired once more.
if {[dict size $moved_copies] > 0} {
    extract_wires repaired
    set moved_copies {}
    set repair_signatures {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set repair_signatures [$net getName] [net_signature $net] }
    }
    set standing {}
    set standing_master {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend standing [$inst getName]
            dict set standing_master [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    repair_electrical
    repair_setup
    repair_hold
    legalise $macro_keep_out
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $repair_signatures $name] || [dict get $repair_signatures $name] ne [net_signature $net]} {
            dict set touched [string map {\\ {}} $name] $net
        }
    }
    drop_wires $touched
    puts "eco2: second repair: [dict size $touched] nets to route again"
    set repair_report $eco2_dir/11_eco2.repair2.congestion.rpt
    file delete $repair_report
    clear_route_markers
    global_route -end_incremental -congestion_report_file $repair_report
    stop_on_congestion $repair_report repair2
    detailed_route -output_drc $eco2_dir/11_eco2.repair2.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] -verbose 1
}

# Fill and results
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
filler_placement $filler_masters
global_connect
check_placement
extract_wires after
report_modes after
check_supplies $eco2_dir/11_eco2.supply
report_design_area
save_stage 11_eco2
write_verilog $eco2_dir/11_eco2.v

# Changes against release 1.1
set added 0
set resized 0
set relocated 0
set final_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name]} continue
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master start_place start_orient
    if {$master_name ne $start_master} { incr resized }
    if {[$inst getLocation] ne $start_place || [$inst getOrient] ne $start_orient} { incr relocated }
}
set gone 0
dict for {name start} $start_cells {
    if {![string match FILLER* [lindex $start 0]] && ![dict exists $final_cells $name]} { incr gone }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} { incr rewired }
}
set renamed [dict size $renamed_flops]
puts "eco2: cells added [expr {$added - $renamed}], removed [expr {$gone - $renamed}], renamed $renamed, resized $resized, moved $relocated"
puts "eco2: nets rerouted [dict size $rerouted] by the $route_mode route, $rewired nets with other wires than in release 1.1"
