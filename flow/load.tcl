# Read the kit and a stage's database: source after settings.tcl, with previous_stage set (empty for the netlist)

set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }

# Libraries by corner
set lib_dir $platform_dir/lib/NLDM
define_corners {*}[dict keys $corners]
set corner_libraries {}
dict for {corner tag} $corners {
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # The oldest release of each library, as the platform uses.
            dict lappend corner_libraries $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    # The SRAMs have a typical view only; the same view serves both corners under a 10% derate.
    foreach master $macro_masters { dict lappend corner_libraries $corner $lib_dir/$master.lib }
    foreach library [dict get $corner_libraries $corner] { read_liberty -corner $corner $library }
}

if {$previous_stage eq ""} {
    read_verilog $netlist
    link_design flc
} else {
    read_db $results_dir/$previous_stage.odb
}

source $flow_dir/checks.tcl
read_constraints $project_dir/constraints/$flow_mode.sdc $flow_mode
source $rc_script
set_dont_use $dont_use
