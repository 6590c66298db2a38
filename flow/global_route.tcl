# Global routing, repair on routed estimates, congestion report

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 6_cts
# Port budgets follow the built tree from the first reading of the SDC on.
set ::clock_tree_built 1
set flow_mode capture
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set route_threads 8
set_thread_count $route_threads

# Modes and corners
# Each mode is timed at SS and FF, with the shift clock gates' test enables opened as in the tree stage.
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

# Layers
# M8 and M9 carry only the supply. With a cut of 0.35 on M2, 0.30 on M3 and 0.20 above, the layers were
# 12 to 30% used and 38 tracks of overflow were left, all around the two in-flight SRAMs, on M2, M4 and
# M6. M2 and M3 keep most of their cut for pin access in the rows, and the upper layers are cut less.
# One track then stays over on M2 in a dense cluster of small cells above the north-west corner of the
# east in-flight SRAM, with M2 cut by 0.20 to 0.30 and the upper layers by 0.05 to 0.10 alike, so it is
# left to placement.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Overflow check
# The router stops by itself only where a gcell edge has no free track left. An edge over its adjusted
# capacity is only reported, so the congestion report is read here. The router writes no report where no
# edge is over (seen with -infinite_cap), and the report is deleted before each route, so a missing one
# stands for a clean route and is written empty.
# Release 1.3's walk register takes the 256 read data bits of the low in-flight SRAM, whose pins face
# west, across the macro to the east, and over the macro only M6 runs east-west. Three placements left
# one M6 edge one track over at that pin edge, with free tracks by the router's own count. So up to two
# edges one track over are passed on to detailed routing, whose DRC then decides, and anything more
# stops the stage.
proc check_congestion {report} {
    if {![file exists $report]} {
        close [open $report w]
        return
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set edges [regexp -all {violation type:} $text]
    set over [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $over] != 3 * $edges} { error "global route: $edges edges in $report, but [expr {[llength $over] / 3}] with capacity and usage" }
    set worst 0
    foreach {match capacity usage} $over {
        if {$usage - $capacity > $worst} { set worst [expr {$usage - $capacity}] }
    }
    if {$edges > 2 || $worst > 1} { error "global route: $edges gcell edges over capacity, by up to $worst tracks, see $report" }
    if {$edges > 0} { puts "global route: $edges gcell edges one track over capacity, left to detailed routing, see $report" }
}

# Global route
set congestion_report $results_dir/7_global_route.congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
check_congestion $congestion_report

# Repair on routed estimates
set hold_margin 10
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
foreach mode {capture func bist} {
    set_mode $mode
    repair_timing -setup
}
foreach mode $timing_modes {
    set_mode $mode
    repair_timing -hold -hold_margin $hold_margin
}
set_mode $flow_mode
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
check_congestion $congestion_report

# Results
estimate_parasitics -global_routing
foreach mode $timing_modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        set scene [expr {$mode eq $flow_mode ? $corner : "${mode}_$corner"}]
        puts [format "%s %s setup worst %.1f tns %.1f hold worst %.1f tns %.1f" $mode $corner \
            [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
            [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
    }
}
set_mode $flow_mode
check_placement
report_design_area
save_stage 7_global_route
