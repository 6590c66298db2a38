# Functional ECO on the routed release database: patch, sweep, place, route, repair, fill

source [file join [file dirname [info script]] settings.tcl]
set eco_dir [expr {[info exists ::env(FLC_ECO_RESULTS)] ? $::env(FLC_ECO_RESULTS) : "$project_dir/build/eco"}]
set previous_stage 10_final
set ::clock_tree_built 1
set flow_mode capture
source $flow_dir/load.tcl
set results_dir $eco_dir
set_propagated_clock [all_clocks]
set route_threads 8
set_thread_count $route_threads
set db [ord::get_db]
set block [ord::get_db_block]
source $eco_dir/patch/patch.tcl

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

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

# Parasitics
# The extracted wires are written and read back, as the release's stage 9 does. Read straight from the
# extraction, the fast corner showed hold misses of up to 6.5 ps on the unchanged release layout, which
# the release's stage 9 (read back from SPEF) and sign-off do not show.
proc extract_wires {label} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco_dir/11_eco.$label.spef
    read_spef $::eco_dir/11_eco.$label.spef
}
extract_wires before
report_modes before

# Pins and places before the change
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
remove_fillers
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
}
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing [$inst getName] }
}

# Patch
# An input of a new cell takes the net of a release cell's output, a port or another new cell.
proc eco_source_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            return [$block findNet [lindex $args 0]]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            return [$bterm getNet]
        }
        cell {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco: unknown source $kind"
}

foreach cell $eco_cells {
    lassign $cell name master_name output net_name inputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
}
foreach cell $eco_cells {
    lassign $cell name master_name output net_name inputs
    set inst [$block findInst $name]
    foreach input $inputs {
        set pin [lindex $input 0]
        [$inst findITerm $pin] connect [eco_source_net {*}[lrange $input 1 end]]
    }
}
# A new cell that takes over a register's input starts where that input's old driver stands (which the
# sweep then removes), or at the register if a register or a port drove it.
set moved 0
set anchor {}
foreach move $eco_moves {
    lassign $move name pin
    set endpoint [$block findInst $name]
    set iterm [$endpoint findITerm $pin]
    set where [$endpoint getLocation]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal] && ![string match {*DFF*} [[[$other getInst] getMaster] getName]] \
                    && ![string match {SDF*} [[[$other getInst] getMaster] getName]]} {
                set where [[$other getInst] getLocation]
            }
        }
    }
    if {[lindex $move 2] eq "new"} {
        set driver [lindex [[$block findNet [lindex $move 3]] getITerms] 0]
        foreach other [[$block findNet [lindex $move 3]] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        set driver_name [[$driver getInst] getName]
        if {![dict exists $anchor $driver_name]} { dict set anchor $driver_name $where }
    }
    $iterm disconnect
    $iterm connect [eco_source_net {*}[lrange $move 2 end]]
    incr moved
}
puts "eco: [llength $eco_cells] cells added, $moved endpoints moved"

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
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
set stream [open $eco_dir/11_eco.removed.txt w]
puts $stream "# Cells swept by the functional ECO, written by flow/eco_functional.tcl"
puts $stream [join [lsort $removed] \n]
close $stream
puts "eco: [llength $removed] cells swept"

# Places of the new cells
# Each new cell starts at the mean of the cells that it connects to, new cells taking their
# neighbours' current places, over a few rounds.
set new_cells {}
foreach cell $eco_cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst ne "NULL"} { lappend new_cells $inst }
}
puts "eco: [llength $new_cells] new cells stay after the sweep"
foreach inst $new_cells {
    if {[dict exists $anchor [$inst getName]]} {
        dict set place $inst [dict get $anchor [$inst getName]]
        continue
    }
    set sum_x 0; set sum_y 0; set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[string match eco_* [$neighbour getName]] || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
        }
    }
    dict set place $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchor [$inst getName]]} continue
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place $neighbour]} {
                    set where [dict get $place $neighbour]
                    if {$where eq {}} continue
                    lassign $where x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
            }
        }
        if {$count} { dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# Legalisation with every standing cell of its released size locked, so only new cells and cells that
# repair resized move
proc legalise {} {
    set block [ord::get_db_block]
    set locked {}
    foreach name $::standing {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] eq [dict get $::standing_master $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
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
legalise

# Repair on the placement
# The copied cones keep synthesis's sizes and unbuffered fan-outs, which the release's cells got from the
# flow's repair. Repair here buffers and sizes them. It moves no cell, removes no buffer and leaves the
# clock tree as it is, and a mode is repaired only where it misses: on a layout that meets setup, a
# repair without these bounds resized 21,579 cells and removed 1,595 of the release's buffers.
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
proc repair_setup {} {
    foreach mode {capture func bist} {
        if {[worst_of_mode $mode -max] < 0} {
            puts "eco: repairing setup in $mode"
            set_mode $mode
            repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_last_gasp -skip_placing_again
        }
    }
    set_mode $::flow_mode
}
estimate_parasitics -placement
report_modes placed
repair_design
repair_setup
legalise
estimate_parasitics -placement
report_modes repaired
save_stage 11_eco_placed

# Routing
# Every signal wire is routed again with the release's settings. An incremental route of the 3,785
# patched nets overflowed by 10,714 gcell edges and left 14,782 violations, and a full route takes minutes.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_iterations 100 -congestion_report_file $eco_dir/11_eco.congestion.rpt -verbose
estimate_parasitics -global_routing
report_modes global
# Repair on the global routes
# The patch search can end on another equal patch from build to build, since the proof's witnesses vary.
# A build of 2026-12-24 ended on 1,664 cells in place of 1,677 and read -33.9 ps in capture here, after
# +13.4 ps on the placement. Where a mode misses setup on the global routes, it is repaired once more on
# them and the nets that this changes are routed again incrementally.
set global_misses 0
foreach mode {capture func bist} {
    if {[worst_of_mode $mode -max] < 0} { set global_misses 1 }
}
if {$global_misses} {
    global_route -start_incremental
    repair_setup
    legalise
    global_route -end_incremental -congestion_report_file $eco_dir/11_eco.global_repair.congestion.rpt
    estimate_parasitics -global_routing
    report_modes global_repaired
}
# Detailed routing starts only with setup nearly met on the global routes.
foreach mode {capture func} {
    if {[worst_of_mode $mode -max] < -30} { error "eco: $mode misses setup by more than 30 ps at global route" }
}
detailed_route -output_drc $eco_dir/11_eco.route.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1
extract_wires routed
report_modes routed

# Nets whose pins change in repair lose their wires and are routed again
proc reroute_changed {label} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::signatures $name] || [dict get $::signatures $name] ne [net_signature $net]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr rerouted
        }
    }
    puts "eco: $label: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/11_eco.$label.drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers 1] -verbose 1
}
set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
}

# Repair
set standing {}
set standing_master {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
        dict set standing_master [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_setup
set hold_margin 5
foreach mode $timing_modes {
    if {[worst_of_mode $mode -min] < 0} {
        puts "eco: repairing hold in $mode"
        set_mode $mode
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
    }
}
set_mode $flow_mode
legalise
reroute_changed repair

# Fill and results
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
filler_placement $filler_masters
global_connect
check_placement
extract_wires after
report_modes after
check_supplies $eco_dir/11_eco.supply
report_design_area
save_stage 11_eco
write_verilog $eco_dir/11_eco.v
