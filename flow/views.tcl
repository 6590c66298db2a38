# Hand-off views of the final layout, one session a view (FLC_VIEW: spef, sdc, liberty or lef)

source [file join [file dirname [info script]] settings.tcl]
set views_dir [expr {[info exists ::env(FLC_VIEWS)] ? $::env(FLC_VIEWS) : "$results_dir/views"}]
set work_dir $views_dir/work
file mkdir $work_dir
set view $::env(FLC_VIEW)
set mode [expr {[info exists ::env(FLC_VIEW_MODE)] ? $::env(FLC_VIEW_MODE) : ""}]
set spef $views_dir/flc.spef
set_thread_count $threads

# Kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }

proc corner_libraries {tag} {
    set libraries {}
    foreach vt $::vts {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libraries [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    foreach master $::macro_masters { lappend libraries $::platform_dir/lib/NLDM/$master.lib }
    return $libraries
}

# Copies a written view into the hand-off folder with a header after the first line that matches after,
# leaving out the lines that match drop.
proc hand_over {source target header {after .} {drop {}}} {
    set input [open $source]
    set output [open $target w]
    set placed 0
    while {[gets $input line] >= 0} {
        if {$drop ne "" && [regexp $drop $line]} continue
        puts $output $line
        if {!$placed && [regexp $after $line]} {
            puts $output $header
            set placed 1
        }
    }
    close $input
    close $output
    if {!$placed} { error "$source has no line that matches $after" }
}

switch $view {
    spef {
        # The layout tool's own extraction gave 17% more wire capacitance than sign-off's, and 9 ps less
        # setup slack at SS. So this view is extracted by OpenROAD from the DEF, as sign-off extracts,
        # and OpenROAD can't read the layout tool's .odb. The Liberty is read only for the command units
        # of setRC.tcl, which puts the kit's via resistances into the database.
        foreach master $macro_masters { read_liberty $platform_dir/lib/NLDM/$master.lib }
        read_def $results_dir/10_final.def
        source $rc_script
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $work_dir/flc.spef
        hand_over $work_dir/flc.spef $spef [join [list \
            "// Parasitics of the final layout of flc (10_final.def), extracted with the kit's rcx_patterns.rules" \
            "// and the via resistances of its setRC.tcl. The rules hold one extraction model (DensityModel 0), so" \
            "// this file serves the SS and FF timing corners alike, as in sign-off." ] \n] {^\*L_UNIT}
    }

    sdc {
        # Both corners are loaded, so that each port budget counts from a register whose clock arrives
        # near the mean at SS and at FF alike.
        define_corners {*}[dict keys $corners]
        dict for {corner tag} $corners {
            foreach library [corner_libraries $tag] { read_liberty -corner $corner $library }
        }
        read_db $results_dir/10_final.odb
        source $flow_dir/checks.tcl
        foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
        set ::clock_tree_built 1
        if {$mode eq "shift"} {
            # Every clock gate's SE is held at 0 in the view, although scan_en drives it high in shift. The
            # kit's ICG views give the clock arc a condition under which OpenSTA passes no rising edge with
            # SE at 1, and the flops behind the gates would go untimed. Sign-off drops that condition.
            set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
        }
        read_constraints $project_dir/constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $work_dir/flc.$mode.sdc

        # The writer names the SS library in every set_driving_cell, which the FF corner can't find.
        set header [list \
            "# Constraints of flc in $mode mode, for the final netlist with flc.spef and the kit's SS or FF libraries" \
            "# Written by flow/views.tcl from constraints/$mode.sdc. Each port delay counts from the clock pin of a" \
            "# register or SRAM whose clock arrives near the mean at both corners (-reference_pin)." ]
        if {$mode eq "shift"} {
            lappend header \
                "# Every clock gate's SE pin is held at 0 here, although scan_en drives it high in shift. With SE at 1" \
                "# the kit's ICG timing views pass no rising clock edge in OpenSTA, and the flops behind the gates would" \
                "# go untimed. With SE at 0 the clock passes as it does in sign-off, which drops that arc condition."
        }
        set header [join $header \n]
        set stream [open $work_dir/flc.$mode.sdc]
        set text [read $stream]
        close $stream
        regsub -all -line {^# libraries:.*\n} $text "" text
        regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
        set stream [open $work_dir/flc.$mode.plain.sdc w]
        puts -nonewline $stream $text
        close $stream
        hand_over $work_dir/flc.$mode.plain.sdc $views_dir/flc.$mode.sdc $header
    }

    liberty {
        # One corner a session: with both loaded, the FF view took the SS clock-to-output.
        set corner $::env(FLC_VIEW_CORNER)
        foreach library [corner_libraries [dict get $corners $corner]] { read_liberty $library }
        read_db $results_dir/10_final.odb
        read_spef $spef

        # The model would count the driving cell into every arc, so its constraints leave it out.
        hand_over $views_dir/flc.$mode.sdc $work_dir/flc.$mode.model.sdc "# without set_driving_cell" . {^set_driving_cell }
        read_sdc $work_dir/flc.$mode.model.sdc
        write_timing_model -library_name flc_${mode}_$corner -cell_name flc $work_dir/flc_${mode}_$corner.lib

        set common [list \
            "Boundary model of flc at [string toupper $corner], written by flow/views.tcl from the final netlist, flc.spef" \
            "and flc.$mode.sdc without its driving cells. Arcs count from the rising edge of their own clock pin." \
            "Setup and hold at the inputs carry the SDC's derates, 5% early and late and 10% on the SRAMs, whose" \
            "timing views are typical only, so arcs through an SRAM are estimates. Clock-to-output arcs carry no" \
            "derate: a model written without the derates had the same tables." \
            "" \
            "Left out: clock uncertainty (the top adds its own), the paths between registers inside the block," \
            "path exceptions (the bounds between clocks), every arc of a port that case analysis holds in this" \
            "mode, and the inputs that the block does not read." ]
        set scope [dict create \
            func [list \
                "Functional mode: test_mode, scan_en and mbist_en low, shift_clk0 to shift_clk3 stopped." \
                "Ports are timed against core_clk, and against apb_clk the APB ports, apb_rst_n and the scan ports" \
                "whose chain begins or ends on an APB register." \
                "Not modeled: the test modes (see the shift and capture views) and BIST."] \
            shift [list \
                "Scan shift mode: test_mode and scan_en high, mbist_en low, core_clk and apb_clk stopped." \
                "scan_in\[8g\] to scan_in\[8g+7\] have setup and hold, and scan_out\[8g\] to scan_out\[8g+7\] clock-to-output," \
                "against shift_clk<g> alone. Functional ports are timed against the shift clocks of the flops behind" \
                "them, which for a few ports belong to two groups." \
                "The 1.25 ns stagger (shift_clk<g> rises at g x 1.25 ns of its 5 ns period) is the clocks' waveform" \
                "in flc.shift.sdc: the top must define its clocks so, because a Liberty arc holds no clock phase." \
                "Not modeled: the functional and capture modes, and BIST."] \
            capture [list \
                "Capture mode: test_mode high, scan_en and mbist_en low, apb_clk and the shift clocks stopped." \
                "Every port is timed against core_clk, which also clocks the APB flops in this mode." \
                "Not modeled: the functional and shift modes, and BIST."]]
        set lines [concat [dict get $scope $mode] [list ""] $common]
        hand_over $work_dir/flc_${mode}_$corner.lib $views_dir/flc_${mode}_$corner.lib \
            "/*\n[join [lmap line $lines { string trimright "  $line" }] \n]\n*/"
    }

    lef {
        # Supply pins are rewritten to the bump pads by scripts/lef_supply_pins.py.
        read_db $results_dir/10_final.odb
        write_abstract_lef -bloat_occupied_layers $work_dir/flc.lef
    }

    default {
        error "unknown view $view, not spef, sdc, liberty or lef"
    }
}
