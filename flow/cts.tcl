# Clock tree, SRAM clock taps, shift clock feeds, timing repair in every mode

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 5_detail_place
# The tree is built in capture mode, the one mode in which a single clock reaches every flop, the APB
# flops included, so that the builder balances all of them to one insertion delay.
set flow_mode capture
source $flow_dir/load.tcl
set_thread_count $place_threads
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40

# SRAM taps, shift feeds and repair
set sram_advance 60
set sram_feed_buffer BUFx4f_ASAP7_75t_R
set sram_tap_buffer BUFx8_ASAP7_75t_R
set shift_delay_buffer BUFx2_ASAP7_75t_R
set hold_margin 10

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Clock nets below a net, through the tree's buffers and inverters, and the flop clock pins at their ends.
# Gated branches are followed for the flops but not for the nets, because a tap behind a clock gate stops
# with its enable.
proc clock_subtree {root_net} {
    set nets {}
    set flops {}
    set queue [list [list $root_net 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net free
        if {$free} { lappend nets $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$free && [regexp {^(BUF|INV|CKINV)} $master]}]]
                }
            }
        }
    }
    return [list $nets $flops]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

# SRAM clock pins off the tree
# Left on, they would join a separate macro tree and be clocked far ahead of the flops.
set sram_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    dict set sram_roots [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
}

# Clock tree
# The platform prices clock wires at about 51 ohm/um, where M5, on which the trunks run, has about 19.
set_wire_rc -clock -layer M5
# The tools' hook bounds the skew where the tree builder offers it.
set clock_hook [file join $project_dir tools cts_hook.tcl]
if {[file exists $clock_hook]} {
    source $clock_hook
    build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group multiplexers and their flops
set group_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_clock_mux_group([0-9]+)_} [$inst getName] -> group]} {
        dict set group_muxes [$inst getName] $group
    }
}
set mux_nets {}
set mux_flops {}
dict for {mux group} $group_muxes {
    set net [[[$block findInst $mux] findITerm Y] getNet]
    lassign [clock_subtree $net] nets flops
    dict set mux_nets [$net getName] $nets
    dict set mux_flops [$net getName] $flops
}

# SRAM clock taps
# Each SRAM gets a pair of buffers of its own, so that the 25 fF pin and the wire to it stay off the
# flops' nets: one at the nearest pin of the tree net that feeds it, which drives the wire, and one at the
# clock pin. The feed is the net nearest in time to sram_advance ahead of the group's flops that passes
# within tap_reach of the pin. It is moved up or down the tree for a few tries, and the try nearest the
# aim is kept. A bucket SRAM's clock pin lies at its north end, 45 to 60 um from the nearest tree net,
# and may stand in the next group's strip. Where no net of its own group passes near, the SRAM is fed
# from another group's core tree, which runs on the same core clock in every mode but shift, where the
# SRAMs are idle.
set tap_delay 50.0
set tap_tolerance 10.0
set tap_reach 120.0
set tap_targets {}
dict for {sram root_net} $sram_roots {
    dict set tap_targets $sram [expr {[mean_arrival [dict get $mux_flops [$root_net getName]]] - $sram_advance}]
}
set tap_feeds {}
set feed_master [[ord::get_db] findMaster $sram_feed_buffer]
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
dict for {sram root_net} $sram_roots {
    set root_name [$root_net getName]
    set target [dict get $tap_targets $sram]
    set inst [$block findInst $sram]
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $feed_master ${sram}_clock_feed]
    set tap [odb::dbInst_create $block $tap_master ${sram}_clock_tap]
    $buffer setPlacementStatus PLACED
    $tap setPlacementStatus PLACED
    $tap setLocation $pin_x $pin_y
    set link_net [odb::dbNet_create $block ${sram}_clock_link]
    set tap_net [odb::dbNet_create $block ${sram}_clock]
    $link_net setSigType CLOCK
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $link_net
    [$tap findITerm A] connect $link_net
    [$tap findITerm Y] connect $tap_net
    [$inst findITerm clk] connect $tap_net
    set aim [expr {$target - $tap_delay}]
    set tried {}
    set kept ""
    set kept_error 1e30
    set candidates [dict get $mux_nets $root_name]
    for {set step 0} {$step < 6} {incr step} {
        set best ""
        set best_cost 1e30
        foreach net $candidates {
            if {[$net getName] in $tried} continue
            set driver ""
            set distance 1e30
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
                lassign [[$iterm getInst] getLocation] x y
                set here [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
                if {$here < $distance} {
                    set distance $here
                    set place [list $x $y]
                }
            }
            if {$driver eq "" || $distance > $tap_reach} continue
            set driver_arrival [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            set cost [expr {abs($driver_arrival - $aim) + $distance / 4.0}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_place $place
            }
        }
        if {$best eq "" && $step == 0} {
            set candidates {}
            dict for {name nets} $mux_nets {
                if {[string match *_core_clk $name]} { lappend candidates {*}$nets }
            }
            continue
        }
        if {$best eq ""} break
        lappend tried [$best getName]
        set feed [$buffer findITerm A]
        if {[$feed getNet] ne "NULL"} { $feed disconnect }
        $feed connect $best
        $buffer setLocation {*}$best_place
        estimate_parasitics -placement
        set sram_arrival [arrival $sram/clk]
        if {abs($sram_arrival - $target) < $kept_error} {
            set kept [list $best $best_place]
            set kept_error [expr {abs($sram_arrival - $target)}]
        }
        if {abs($sram_arrival - $target) < $tap_tolerance} break
        set aim [expr {$aim - ($sram_arrival - $target)}]
    }
    if {$kept eq ""} { error "no clock tree net under $root_name passes near $sram" }
    set feed [$buffer findITerm A]
    if {[$feed getNet] ne [lindex $kept 0]} {
        $feed disconnect
        $feed connect [lindex $kept 0]
        $buffer setLocation {*}[lindex $kept 1]
        estimate_parasitics -placement
        set sram_arrival [arrival $sram/clk]
    }
    set tap_delay [expr {$sram_arrival - [arrival [$buffer getName]/A]}]
    dict set tap_feeds $sram [[[$buffer findITerm A] getNet] getName]
}

# Tree report
# Arrivals are the slow corner's, from the mux outputs down, with the capture tree alone loaded.
dict for {root_name flops} $mux_flops {
    set arrivals [lsort -real [lmap pin $flops { arrival $pin }]]
    puts [format "tree %s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps" $root_name [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
dict for {sram feed} $tap_feeds {
    puts [format "sram tap %s: %.1f ps, slew %.1f ps, aim %.1f ps, from %s" $sram [arrival $sram/clk] \
        [get_property [get_pins $sram/clk] slew_max] [dict get $tap_targets $sram] $feed]
}

# Shift clock feeds
# The tree comes down to each group multiplexer's functional input at its own time. Each shift input gets
# a chain of buffers that matches that time, so that the shift clocks reach their flops with the capture
# tree's balance and the stagger between groups stays at the waveform's 1.25 ns.
read_constraints $project_dir/constraints/shift.sdc shift
define_scene shift_ss -mode shift -liberty [dict get $corner_libraries ss]
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set shift_period [get_property [get_clocks shift_clk0] period]
proc shift_lag {mux group} {
    set offset [expr {$group * $::shift_period / 4.0}]
    return [expr {[arrival $mux/B1] - $offset - [arrival $mux/A1]}]
}
# Buffers can only add delay, so every feed is brought up to the latest one, in two passes because each
# buffer also slows the net that it hangs from.
set shift_delay_count 0
proc add_shift_delays {} {
    global group_muxes block micron shift_delay_buffer shift_delay_count
    set latest -1e30
    dict for {mux group} $group_muxes { set latest [expr {max($latest, [shift_lag $mux $group])}] }
    dict for {mux group} $group_muxes {
        lassign [[$block findInst $mux] getLocation] x y
        for {set step 0} {$step < 30} {incr step} {
            if {[shift_lag $mux $group] > $latest - 8.0} break
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $shift_delay_buffer] \
                shift_delay_group${group}_$shift_delay_count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed [[$block findInst $mux] findITerm B1]
            set delayed_net [odb::dbNet_create $block shift_delay_group${group}_${shift_delay_count}_out]
            $delayed_net setSigType CLOCK
            [$buffer findITerm A] connect [$feed getNet]
            [$buffer findITerm Y] connect $delayed_net
            # The multiplexer is kept from repair, so it is freed for the edit alone.
            set mux_inst [$block findInst $mux]
            $mux_inst setDoNotTouch 0
            $feed disconnect
            $feed connect $delayed_net
            $mux_inst setDoNotTouch 1
            $buffer setDoNotTouch 1
            incr shift_delay_count
            estimate_parasitics -placement
        }
    }
}
dict for {mux group} $group_muxes {
    puts [format "shift feed %s: functional input at %.1f ps, shift input %.1f ps behind it before the feeds" \
        $mux [arrival $mux/A1] [shift_lag $mux $group]]
}
add_shift_delays
add_shift_delays
dict for {mux group} $group_muxes {
    puts [format "shift feed %s: functional input at %.1f ps, shift input %.1f ps behind it" $mux [arrival $mux/A1] [shift_lag $mux $group]]
}
puts "shift feeds: $shift_delay_count delay buffers"
set_mode $flow_mode
global_connect
detailed_placement

# Constraints with the built tree
# Port budgets follow the mean arrival of the tree from here on, taken from the mode's own scenes, which
# therefore come first. Reading an SDC again adds its port delays to those already set, so each mode's
# port delays are removed first.
set ::clock_tree_built 1
set timing_modes {capture func bist shift}
foreach mode $timing_modes {
    set_mode $mode
    foreach corner [dict keys $corners] {
        if {$mode ne $flow_mode && !($mode eq "shift" && $corner eq "ss")} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
    }
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    read_constraints $project_dir/constraints/$mode.sdc $mode
}
# The timer passes no rising edge through a clock gate whose test enable is held at 1, which leaves every
# gated flop untimed in shift mode. The gates' test enables are opened here instead, as sign-off times
# those flops, so that their scan paths get hold repair.
set_mode shift
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
foreach mode $timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Timing repair
# Repair works on the mode of commands, so each mode is taken in turn. Shift setup has four times the
# core period and needs none.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_mode $flow_mode
estimate_parasitics -placement
repair_design
foreach mode {capture func bist} {
    set_mode $mode
    repair_timing -setup -setup_margin $setup_margin
}
foreach mode $timing_modes {
    set_mode $mode
    repair_timing -hold -hold_margin $hold_margin
}
set_mode $flow_mode
detailed_placement
check_placement

# Checks and results
estimate_parasitics -placement
foreach mode $timing_modes {
    set_mode $mode
    check_constrained $results_dir/6_cts.$mode.check_setup.rpt
    foreach corner [dict keys $corners] {
        set scene [expr {$mode eq $flow_mode ? $corner : "${mode}_$corner"}]
        puts [format "%s %s setup worst %.1f tns %.1f hold worst %.1f tns %.1f" $mode $corner \
            [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
            [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
    }
}
set_mode $flow_mode
check_supplies $results_dir/6_cts.supply
report_design_area
save_stage 6_cts
write_verilog $results_dir/6_cts.v
