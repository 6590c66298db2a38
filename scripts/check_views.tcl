# One read-back session of scripts/check_views.py (CHECK_STEP: lef, netlist, liberty or timing)

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc read_kit_liberty {} {
    foreach library [setting CHECK_LIBERTY] { read_liberty $library }
}

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

if {[catch {
    set step [setting CHECK_STEP]
    switch $step {
        lef {
            foreach lef [setting CHECK_LEF] { read_lef $lef }
            set master [[ord::get_db] findMaster [setting CHECK_TOP]]
            if {$master eq "NULL"} { error "no macro [setting CHECK_TOP] in the LEF" }
            set units [[ord::get_db_tech] getDbUnitsPerMicron]
            puts "MACRO [$master getName] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]"
            foreach term [$master getMTerms] {
                foreach pin [$term getMPins] {
                    foreach box [$pin getGeometry] {
                        puts "PIN [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName]\
                            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]\
                            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
                    }
                }
            }
            foreach box [$master getObstructions] {
                puts "OBS [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]\
                    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]"
            }
        }

        netlist {
            read_kit_liberty
            read_verilog [setting CHECK_NETLIST]
            link_design [setting CHECK_TOP]
            foreach port [get_ports *] { puts "PORT [get_full_name $port] [get_property $port direction]" }
            set used {}
            foreach instance [get_cells *] {
                set master [get_property $instance ref_name]
                dict incr used $master
                if {[string match fakeram* $master]} { puts "SRAM [get_full_name $instance]" }
            }
            dict for {master count} $used { puts "MASTER $master $count" }
            puts "INSTANCES [llength [get_cells *]]"
        }

        liberty {
            read_liberty [setting CHECK_VIEW]
            read_verilog [setting CHECK_WRAPPER]
            link_design flc_view_check
            set cell [get_lib_cells */[setting CHECK_TOP]]
            foreach pin [get_lib_pins -of_objects $cell] {
                set bits [list $pin]
                if {[$pin is_bus]} {
                    set bits {}
                    set members [$pin member_iterator]
                    while {[$members has_next]} { lappend bits [$members next] }
                    $members finish
                }
                foreach bit $bits { puts "LIBPIN [get_name $bit] [get_property $bit direction]" }
            }
        }

        timing {
            read_kit_liberty
            read_verilog [setting CHECK_NETLIST]
            link_design [setting CHECK_TOP]
            read_spef [setting CHECK_SPEF]

            # Drivers without parasitics, each with the number of other pins on its net
            sta::redirect_string_begin
            report_parasitic_annotation -report_unannotated
            set report [sta::redirect_string_end]
            puts $report
            foreach line [split $report \n] {
                if {![regexp {^ (\S+)$} $line -> name]} continue
                if {[llength [get_ports -quiet $name]]} {
                    set net [get_nets -quiet $name]
                } else {
                    set net [get_nets -quiet -of_objects [get_pins $name]]
                }
                set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 0}]
                puts "UNANNOTATED $name $others"
            }

            puts "SDC BEGIN"
            read_sdc [setting CHECK_SDC]
            puts "SDC END"

            # The timer's settings as sign-off times: on-chip variation, recovery and removal, gated clocks
            sta::set_analysis_type_cmd on_chip_variation
            sta::set_recovery_removal_checks_enabled 1
            sta::set_gated_clk_checks_enabled 1
            puts "SETUP [ps [sta::worst_slack_cmd max]]"
            puts "HOLD [ps [sta::worst_slack_cmd min]]"

            if {[info exists ::env(CHECK_SCAN_CLOCKS)]} {
                foreach pin [get_pins -hierarchical */CLK] {
                    set instance [$pin instance]
                    if {![string match SDF* [[$instance cell] name]]} continue
                    puts "CLOCKED [get_full_name $instance] [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]"
                }
            }
        }

        default { error "unknown step $step" }
    }
} message]} {
    puts "CHECK ERROR: $message"
    exit 1
}
puts "CHECK DONE"
exit 0
