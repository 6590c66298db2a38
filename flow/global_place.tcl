# Global placement, scan grouping and the CI checks

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 3_power_grid
source $flow_dir/load.tcl
source $flow_dir/macro_plan.tcl
set_thread_count $place_threads

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Pin edges of the in-flight SRAMs
# Each has 512 data pins on its west edge, which the walk register, the beat selection and the snapshot
# data all reach. With cells at full density in front of that edge, one gcell edge there stayed over
# capacity after global route, so global placement holds a strip in front of each pin edge to a lower
# density. The strips go again after global placement, because legalisation refuses the fixed end caps
# under them.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set pin_strips {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[$inst getOrient] ne "R0"} { error "global_place: [$inst getName] is not R0, so its pins do not face west" }
    set box [$inst getBBox]
    set strip_east [expr {double([$box xMin]) / $unit - $macro_halo}]
    set strip_west [expr {$strip_east - $inflight_pin_strip}]
    lappend pin_strips [create_blockage -region [list $strip_west [expr {double([$box yMin]) / $unit}] \
        $strip_east [expr {double([$box yMax]) / $unit}]] -max_density $inflight_pin_strip_density]
}

# Routability-driven, because the first full pass overflowed one M2 edge in the cell cluster at the
# north-west corner of the second in-flight SRAM, where its read data and the slices' write data meet.
# Timing-driven placement keeps none of its own trial repairs. Kept, they came to 574 um2 (4.8% of the
# cells), most of which the repairs after placement made again. Without them the placed design took
# 39 um2 less for the same setup slack.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# Scan grouping hook
# Grouping reads the flops' places, so the cells are placed again around the new multiplexers and chains.
if {[file exists $flow_dir/scan_group.tcl]} {
    source $flow_dir/scan_group.tcl
    global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density \
        -pad_left $cell_padding -pad_right $cell_padding
}

foreach strip $pin_strips { odb::dbBlockage_destroy $strip }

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
