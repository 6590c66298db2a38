# Flow checks that stop a stage

# Reads an SDC and fails on any object pattern that matches nothing, since such a constraint is silently
# dropped. Each pattern of a query is tried alone, so one typo in a list is found too.
proc read_constraints {sdc {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flc_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flc_plain_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} { return $found }
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {![llength [::flc_plain_QUERY {*}$options $pattern]]} {
                    error "constraint matches nothing: QUERY $pattern"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flc_plain_$query ::$query
    }
    if {$failed} { error "$sdc: $message" }
}

# Fails on unconstrained endpoints, unclocked registers, ports without a delay and loops.
proc check_constrained {report} {
    check_setup -verbose > $report
    set text [string trim [read [set channel [open $report]]]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "constraints have gaps, see $report"
    }
}

# Fails on a macro that is unplaced, outside the core, overlapping another, off the site grid or turned
# against its plan. expected is a dict of instance name to orientation.
proc check_macros {expected} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macro $name is not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {![dict exists $expected $name]} { error "macro $name has no planned place" }
        if {[$inst getOrient] ne [dict get $expected $name]} {
            error "macro $name is [$inst getOrient], planned [dict get $expected $name]"
        }
        if {([$box xMin] - [$core xMin]) % $site_width} { error "macro $name is off the site grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] / 2 != [dict size $expected]} { error "[llength $boxes] / 2 macros placed, [dict size $expected] planned" }
}

# Fails on any instance whose supply pin is not connected, and on a grid that leaves shapes or instances unfed.
# Before legalisation cells sit off their rails, so only the grid itself is checked then (placed 0).
proc check_supplies {report_prefix {placed 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        file delete $report_prefix.$net.rpt
        set options [expr {$placed ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net -error_file $report_prefix.$net.rpt {*}$options} message]} {
            error "supply $net: $message"
        }
        if {[file exists $report_prefix.$net.rpt] && [file size $report_prefix.$net.rpt] > 0} {
            error "supply $net has unconnected parts, see $report_prefix.$net.rpt"
        }
    }
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}
