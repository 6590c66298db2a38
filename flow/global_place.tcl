# Global placement, scan grouping and the CI checks

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 3_power_grid
source $flow_dir/load.tcl
source $flow_dir/macro_plan.tcl
set_thread_count $place_threads

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Routability-driven, because the first full pass overflowed one M2 edge in the cell cluster at the
# north-west corner of the second in-flight SRAM, where its read data and the slices' write data meet.
global_placement -timing_driven -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# Scan grouping hook
# Grouping reads the flops' places, so the cells are placed again around the new multiplexers and chains.
if {[file exists $flow_dir/scan_group.tcl]} {
    source $flow_dir/scan_group.tcl
    global_placement -incremental -timing_driven -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
}

# Checks
check_constrained $results_dir/4_global_place.check_setup.rpt
check_macros [dict map {name place} [macro_plan] { lindex $place 2 }]
check_supplies $results_dir/4_global_place.supply 0

save_stage 4_global_place
write_verilog $results_dir/4_global_place.v

# Copy without scan outputs for the equivalence proof, which holds scan_en low and has no chains in the RTL
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results_dir/4_global_place.equiv.v
