# Final database and hand-off views. With FLC_VIEW_CORNER set, the Liberty view of that one corner.

source [file join [file dirname [info script]] settings.tcl]
set final_source [expr {[info exists ::env(FLC_FINAL_FROM)] ? $::env(FLC_FINAL_FROM) : "9_eco"}]
set view_sdc $results_dir/10_final.views.sdc
set ::clock_tree_built 1

if {![info exists ::env(FLC_VIEW_CORNER)]} {
    set previous_stage $final_source
    set flow_mode func
    source $flow_dir/load.tcl
    set_propagated_clock [all_clocks]
    save_stage 10_final

    # Netlists
    write_verilog $results_dir/10_final.v
    write_verilog -include_pwr_gnd -remove_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L} $results_dir/10_final.pg.v

    # Parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/10_final.spef

    # Constraints, one file a mode, as the layout is timed
    foreach mode {func shift capture bist} {
        if {$mode ne $flow_mode} { read_constraints $project_dir/constraints/$mode.sdc $mode }
        write_sdc -mode $mode $results_dir/10_final.$mode.sdc
    }

    # Constraints for the timing views
    # The port drivers are left out, because the model would count the driving cell into every arc.
    set stream [open $project_dir/constraints/func.sdc]
    set lines [split [read $stream] \n]
    close $stream
    set stream [open $view_sdc w]
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} { puts $stream $line }
    }
    close $stream

    # Abstract
    write_abstract_lef -bloat_occupied_layers $results_dir/10_final.lef
} else {
    # Timing view of one corner
    # Only this corner's libraries are loaded: with both, the fast view took the slow clock to output.
    set corner $::env(FLC_VIEW_CORNER)
    if {![dict exists $corners $corner]} { error "unknown corner $corner, not one of [dict keys $corners]" }
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    set tag [dict get $corners $corner]
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    foreach master $macro_masters { read_liberty $platform_dir/lib/NLDM/$master.lib }
    read_db $results_dir/10_final.odb
    source $flow_dir/checks.tcl
    read_spef $results_dir/10_final.spef
    read_constraints $view_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name flc_$corner -cell_name flc $results_dir/10_final_$corner.lib
}
