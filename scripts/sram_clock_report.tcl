# SRAM clock arrivals against their flops, and slack at the SRAMs, one corner a run

set core_period_ps 1111.0
set sram_names {
    A0 {u_bucket_store.g_group\[0\].g_column\[0\].u_sram.u_sram}
    A1 {u_bucket_store.g_group\[0\].g_column\[1\].u_sram.u_sram}
    A2 {u_bucket_store.g_group\[0\].g_column\[2\].u_sram.u_sram}
    A3 {u_bucket_store.g_group\[0\].g_column\[3\].u_sram.u_sram}
    B0 {u_bucket_store.g_group\[1\].g_column\[0\].u_sram.u_sram}
    B1 {u_bucket_store.g_group\[1\].g_column\[1\].u_sram.u_sram}
    B2 {u_bucket_store.g_group\[1\].g_column\[2\].u_sram.u_sram}
    B3 {u_bucket_store.g_group\[1\].g_column\[3\].u_sram.u_sram}
    IF0 {u_inflight.u_records_low.u_sram}
    IF1 {u_inflight.u_records_high.u_sram}
    DIR {u_directory.u_sram.u_sram}
}

proc fail {message} {
    puts "sram_clock_report: $message"
    puts "FAIL"
    exit 1
}

foreach variable {SRAM_CORNER SRAM_LEF SRAM_LIBERTY SRAM_DEF SRAM_SPEF SRAM_SDC} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach path [concat $::env(SRAM_LEF) $::env(SRAM_LIBERTY) $::env(SRAM_DEF) $::env(SRAM_SPEF) $::env(SRAM_SDC)] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
# A list of label and instance pairs can replace the floorplan's eleven, to check a changed plan.
if {[info exists ::env(SRAM_INSTANCES)] && $::env(SRAM_INSTANCES) ne ""} {
    set sram_names $::env(SRAM_INSTANCES)
}
set corner $::env(SRAM_CORNER)

# Layout in functional mode with its tree
set_thread_count 4
suppress_message STA 1212
foreach path $::env(SRAM_LEF) {
    read_lef $path
}
foreach path $::env(SRAM_LIBERTY) {
    read_liberty $path
}
read_def $::env(SRAM_DEF)

# Every macro of the layout is one of the list
set block [ord::get_db_block]
dict for {label name} $sram_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "no SRAM $label ($name) in the layout"
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        set name [$inst getName]
        if {[lsearch -exact [dict values $sram_names] $name] < 0} {
            fail "macro $name is not in the list"
        }
    }
}
if {$macro_count != [dict size $sram_names]} {
    fail "the layout has $macro_count macros, the list [dict size $sram_names]"
}

# Parasitics and constraints
read_spef $::env(SRAM_SPEF)
# The port budgets in the SDC follow the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# Time unit of the session
# Liberty sets the unit, so it is read off the core period.
set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} {
    fail "no clock core_clk"
}
set period [get_property $clock period]
if {abs($period - $core_period_ps) < 0.01 * $core_period_ps} {
    set to_ps 1.0
} elseif {abs($period * 1000.0 - $core_period_ps) < 0.01 * $core_period_ps} {
    set to_ps 1000.0
} else {
    fail "core_clk has a period of $period, not 1.111 ns"
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "[get_full_name $pin] has no clock arrival"
    }
    return [expr {$value * $::to_ps}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc register_clock_pin {pin} {
    set inst [$pin instance]
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        return ""
    }
    return $clock_pin
}

# Clock branch of each SRAM
# The SRAM's clock is followed up through its tap buffers and the tree to the group multiplexer whose
# tree feeds it. That multiplexer's flops, through buffers and clock gates, are the SRAM's branch group.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc feeding_mux {sram} {
    set net [[[$::block findInst $sram] findITerm clk] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^scan_clock_mux_group[0-9]+_} [$inst getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc branch_flops {mux} {
    set pins {}
    set queue [list [[$mux findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^(SDF|DFF|DH|DL)} [$master getName]]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Arrivals and slack
set branch_cache {}
set rows {}
set details {}
dict for {label sram} $sram_names {
    set clock_pin [get_pins $sram/clk]
    set sram_arrival [arrival $clock_pin]

    # Branch group
    set mux [feeding_mux $sram]
    if {$mux eq ""} {
        fail "$label: no group multiplexer above the clock of $sram"
    }
    set mux_name [$mux getName]
    if {![dict exists $branch_cache $mux_name]} {
        set flops [branch_flops $mux]
        if {[llength $flops] == 0} {
            fail "$label: no flops under $mux_name"
        }
        dict set branch_cache $mux_name [summary [lmap pin $flops { arrival $pin }]]
    }
    set branch [dict get $branch_cache $mux_name]

    # Flops that launch into the SRAM or capture from it, on the core clock
    set inputs [get_pins $sram/* -filter "direction == input"]
    set inputs [lmap pin $inputs { if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue; set pin }]
    set outputs [get_pins $sram/* -filter "direction == output"]
    set partners {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set register_pin [register_clock_pin $pin]
        if {$register_pin eq ""} {
            continue
        }
        set name [get_full_name $register_pin]
        if {[dict exists $partners $name]} {
            continue
        }
        set clock_names [lmap object [get_property $register_pin clocks] { get_name $object }]
        if {$clock_names ne "core_clk"} {
            continue
        }
        dict set partners $name [arrival $register_pin]
    }
    if {[dict size $partners] == 0} {
        fail "$label: no core clock flop exchanges data with $sram"
    }
    set partner [summary [dict values $partners]]

    # Worst slack into and out of the macro
    set slacks {}
    foreach {direction delay} {in max in min out max out min} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -from [get_cells $sram] -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            fail "$label: no timed $delay path $direction of $sram"
        }
        lappend slacks [expr {[lindex $worst 0] * $to_ps}]
        lappend details [format "%-4s %-3s %s %8.1f ps  %s -> %s" $label $direction [expr {$delay eq "max" ? "setup" : "hold "}] \
            [expr {[lindex $worst 0] * $to_ps}] [lindex $worst 1] [lindex $worst 2]]
    }
    lappend rows [list $label $sram_arrival [regsub {^scan_clock_mux_} $mux_name {}] $branch $partner $slacks]
}

# Tables
puts "sram_clock_report: corner $corner, functional mode, late rising arrivals in ps"
puts "sram_clock_report: ahead is the flops' mean arrival less the SRAM's, positive where the SRAM is clocked first"
puts ""
puts [format "%-4s %7s  %-17s %-37s  %-37s" "" "" "" "flops under the branch multiplexer" "core flops exchanging data"]
puts [format "%-4s %7s  %-17s %5s %7s %7s %7s %7s  %5s %7s %7s %7s %7s" SRAM clk "branch mux" flops mean min max ahead \
    flops mean min max ahead]
foreach row $rows {
    lassign $row label sram_arrival mux branch partner
    lassign $branch branch_count branch_mean branch_min branch_max
    lassign $partner partner_count partner_mean partner_min partner_max
    puts [format "%-4s %7.1f  %-17s %5d %7.1f %7.1f %7.1f %7.1f  %5d %7.1f %7.1f %7.1f %7.1f" $label $sram_arrival $mux \
        $branch_count $branch_mean $branch_min $branch_max [expr {$branch_mean - $sram_arrival}] \
        $partner_count $partner_mean $partner_min $partner_max [expr {$partner_mean - $sram_arrival}]]
}
puts ""
puts [format "%-4s %10s %10s %10s %10s" SRAM "setup in" "setup out" "hold in" "hold out"]
foreach row $rows {
    lassign [lindex $row 5] setup_in hold_in setup_out hold_out
    puts [format "%-4s %10.1f %10.1f %10.1f %10.1f" [lindex $row 0] $setup_in $setup_out $hold_in $hold_out]
}
puts ""
puts "sram_clock_report: worst paths"
foreach line $details {
    puts "  $line"
}
puts "PASS"
exit 0
