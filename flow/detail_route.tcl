# Detailed routing, fill, final database and netlist

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 7_global_route
set ::clock_tree_built 1
set flow_mode capture
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
set route_threads 8
set_thread_count $route_threads

# Detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $results_dir/8_detail_route.drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -verbose 1

# Fill
# Decaps are left out of the fill, because a decap placed after routing can break spacing to the wires.
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
filler_placement $filler_masters
global_connect
check_placement

# Checks and results
# The router's checker after fill, with its markers in the report.
drt::check_drc -output_file $results_dir/8_detail_route.check.rpt
check_supplies $results_dir/8_detail_route.supply
report_design_area
save_stage 8_detail_route
write_verilog $results_dir/8_detail_route.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$filler_masters $tap_master] $results_dir/8_detail_route.pg.v
