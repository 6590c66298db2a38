# Timing ECO on the routed database: extracted parasitics, repair, incremental routing

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 8_detail_route
set ::clock_tree_built 1
set flow_mode capture
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set route_threads 8
set_thread_count $route_threads
set block [ord::get_db_block]

# Modes and corners
set timing_modes {capture func bist shift}
foreach mode $timing_modes {
    # The scenes come first, because the port budgets in the SDC are taken from them.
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

# Parasitics
# FLC_ECO_SPEF names a SPEF from sign-off's own extraction, which serves both corners because the kit has
# one set of extraction rules. Without it the routed wires are extracted here.
set signoff_spef [expr {[info exists ::env(FLC_ECO_SPEF)] ? $::env(FLC_ECO_SPEF) : ""}]
if {$signoff_spef ne ""} {
    foreach corner [dict keys $corners] { read_spef -corner $corner $signoff_spef }
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/9_eco.before.spef
    read_spef $results_dir/9_eco.before.spef
}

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
report_modes before

# Repair
# Cells that stand are locked around legalisation, so only new and resized cells move. Each net's pins
# and their places are noted first, to find the nets whose wires no longer fit.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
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

global_route -start_incremental
foreach mode {capture func bist} {
    set_mode $mode
    repair_timing -setup -skip_pin_swap
}
set hold_margin 5
foreach mode $timing_modes {
    set_mode $mode
    repair_timing -hold -hold_margin $hold_margin
}
set_mode $flow_mode
foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Routing of the changed nets
# A net whose pins changed or moved loses its old wire, so that the router takes it up again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $results_dir/9_eco.drc.rpt -verbose 1

# Fill and results
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
filler_placement $filler_masters
global_connect
check_placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_eco.after.spef
read_spef $results_dir/9_eco.after.spef
report_modes after
check_supplies $results_dir/9_eco.supply
report_design_area
save_stage 9_eco
write_verilog $results_dir/9_eco.v
