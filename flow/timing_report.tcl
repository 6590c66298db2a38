# Timing of the placed design in one mode (FLC_MODE, default func): setup at SS, hold at SS and FF

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLC_MODE)]} { set flow_mode $::env(FLC_MODE) }
set previous_stage 5_detail_place
source $flow_dir/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
file mkdir $results_dir/timing
set report $results_dir/timing/$flow_mode.rpt

check_constrained $results_dir/timing/$flow_mode.check_setup.rpt

# Worst paths
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -corner ss -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 3 -digits 1 >> $report

# Totals by corner
set summary {}
foreach {corner check} {ss max ss min ff min} {
    set wns [worst_slack -corner $corner -$check]
    set tns [total_negative_slack -corner $corner -$check]
    lappend summary [format "%s %s %s worst %.1f tns %.1f" $flow_mode $corner [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns]
}

# Setup by unit
# Endpoints are grouped by the first part of their instance path, so that each RTL unit sees its own
# worst path and the number of its failing endpoints.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend endpoints {*}[get_pins -filter "direction == input" [$inst getName]/*] }
}
set worst {}
set worst_pin {}
set failing {}
foreach pin $endpoints {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set unit ports
    } elseif {![regexp {^(u_[^./]+)[./]} $name -> unit]} {
        set unit top
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_pin $unit $pin
    }
    dict incr failing $unit [expr {$slack < 0}]
}
set channel [open $report a]
puts $channel "\nSetup at SS by unit: worst slack (ps), failing endpoints, worst endpoint"
dict for {unit slack} $worst {
    puts $channel [format "%-20s %8.1f %6d %s" $unit $slack [dict get $failing $unit] [get_full_name [dict get $worst_pin $unit]]]
}
close $channel
dict for {unit pin} $worst_pin {
    report_checks -corner ss -path_delay max -to $pin -digits 1 >> $report
}

set channel [open $results_dir/timing/$flow_mode.summary w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
