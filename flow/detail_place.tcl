# Port buffers, electrical and setup repair, detailed placement

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 4_global_place
source $flow_dir/load.tcl
set_thread_count $place_threads

# Modes for repair, each timed at the slow corner
foreach mode $repair_modes {
    if {$mode eq $flow_mode} continue
    read_constraints $project_dir/constraints/$mode.sdc $mode
    define_scene ${mode}_ss -mode $mode -liberty [dict get $corner_libraries ss]
}
set_mode $flow_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement

# Setup repair
# Clocks are still ideal here, so only setup is repaired; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# Checks and results
estimate_parasitics -placement
foreach mode $repair_modes {
    set_mode $mode
    check_constrained $results_dir/5_detail_place.$mode.check_setup.rpt
}
set_mode $flow_mode
puts "setup over the repair modes at SS: worst [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
check_supplies $results_dir/5_detail_place.supply
report_design_area
save_stage 5_detail_place
write_verilog $results_dir/5_detail_place.v
