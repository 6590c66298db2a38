# Area recovery: hold buffers and repair buffers with slack to spare go, and cells with setup slack to
# spare take a smaller size of their own kind (release 1.2's stage, with FLC_ECO2_AREA_RECOVERY set)
#
# Source after the design, its modes and parasitics are loaded. recover_area gives every standard cell
# off the clock network that has a smaller size of the same function and threshold voltage the smallest
# size with which the worst setup slack at its outputs, over every scene, stays at least keep_ps and
# their slew at most slew_ps; a cell that no smaller size serves keeps its own. Each size is timed on
# its own as it goes in, so the slack of the cells after it reads the sizes before it. Registers,
# clock gates, macros, taps, fillers and every cell with a pin on a clock net keep their sizes, and so
# do cells whose outputs have no timed path (the scan enable's tree, held by case analysis). Downsizing
# leaves each cell's origin where it is and narrows it, so the placement stays legal. Hold is not
# judged here: a smaller cell is slower on its own paths and lightens its driver by a little, and the
# stage's later hold repair reads both.

proc area_recovery_kind {master_name} {
    if {[regexp {^([A-Z][A-Z0-9]*?)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master_name -> base drive vt]} {
        return "$base/$vt"
    }
    return ""
}

proc recover_area {keep_ps slew_ps {allowed {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    # Sizes by kind, smallest first, without the cells that the flow may not use
    set sizes {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set kind [area_recovery_kind $name]
            if {$kind eq "" || [$master getType] ne "CORE"} continue
            set barred 0
            foreach pattern [expr {[lsearch -glob $allowed $name] >= 0 ? {} : $::dont_use}] {
                if {[string match $pattern $name]} { set barred 1; break }
            }
            if {$barred || [catch {get_lib_cells */$name} found] || $found eq ""} continue
            dict lappend sizes $kind [list [expr {[$master getWidth] * [$master getHeight] / $micron2}] $name]
        }
    }
    dict for {kind list} $sizes { dict set sizes $kind [lsort -real -index 0 $list] }

    # Candidates, largest gain first
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set kind [area_recovery_kind $name]
        if {$kind eq "" || ![dict exists $sizes $kind] || [$inst isDoNotTouch]} continue
        if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1; break }
        }
        if {$on_clock} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $micron2}]
        set smallest [lindex [dict get $sizes $kind] 0 0]
        if {$smallest >= $area - 1e-6} continue
        lappend candidates [list [expr {$area - $smallest}] [$inst getName] $name $area $kind]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]

    set resized 0
    set kept 0
    set untimed 0
    set saved 0.0
    foreach candidate $candidates {
        lassign $candidate - inst_name own area kind
        set cell [get_cells $inst_name]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] == 0} continue
        set slack [area_recovery_slack $outputs]
        if {$slack eq ""} { incr untimed; continue }
        if {$slack < $keep_ps} { incr kept; continue }
        set chosen ""
        foreach size [dict get $sizes $kind] {
            lassign $size size_area size_name
            if {$size_area >= $area - 1e-6} break
            replace_cell $cell $size_name
            set slack [area_recovery_slack $outputs]
            if {$slack ne "" && $slack >= $keep_ps && [area_recovery_slew $outputs] <= $slew_ps} {
                set chosen $size_name
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $cell $own
            incr kept
            continue
        }
        incr resized
        set saved [expr {$saved + $area - $size_area}]
    }
    puts [format "area recovery: %d cells take a smaller size, %.1f um2 saved; %d of %d candidates keep theirs, %d have no timed path" \
        $resized $saved $kept [llength $candidates] $untimed]
    return [list $resized $saved]
}

# Worst setup slack over the outputs, over every scene; empty where no path is timed
proc area_recovery_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc area_recovery_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Buffer removal: buffers whose names match one of the patterns, off the clock network, go where their
# output and their driver's output both keep at least spare_ps of setup slack, their output at least
# hold_ps of hold slack, their driver is a cell (not a port), and the driver's net then has at most
# max_loads loads. A driver loses one buffer at most in a call, and the loads of a removed buffer keep
# theirs, since each buffer is judged on the nets as they stand before the call: removed together, the
# buffers of one tree would pile every load onto its root (in a first try with no such bound, 2,724
# buffers went and the slow corner missed setup by 1.15 ns). The stage's repair of slew, load, setup and
# hold afterwards puts a buffer back wherever one is needed.
proc remove_spare_buffers {patterns spare_ps hold_ps max_loads} {
    set block [ord::get_db_block]
    set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set names {}
    set touched_drivers {}
    set saved 0.0
    set seen 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { set matched 1; break }
        }
        if {!$matched} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1; break }
        }
        if {$on_clock} continue
        incr seen
        set cell [get_cells [$inst getName]]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [llength $output] != 1} continue
        set slack [area_recovery_slack $output]
        if {$slack eq "" || $slack < $spare_ps} continue
        set hold [get_property $output slack_min]
        if {![string is double -strict $hold] || $hold < $hold_ps} continue
        set in_net [get_nets -of_objects $input]
        set out_net [get_nets -of_objects $output]
        set drivers [get_pins -quiet -of_objects $in_net -filter "direction == output"]
        if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $out_net]] > 0} continue
        set driver [get_full_name $drivers]
        set own [get_full_name $output]
        if {[dict exists $touched_drivers $driver] || [dict exists $touched_drivers $own]} continue
        set loads [expr {[llength [get_pins -of_objects $in_net -filter "direction == input"]] - 1 \
            + [llength [get_pins -of_objects $out_net -filter "direction == input"]]}]
        if {$loads > $max_loads} continue
        set slack [area_recovery_slack $drivers]
        if {$slack eq "" || $slack < $spare_ps} continue
        dict set touched_drivers $driver 1
        dict set touched_drivers $own 1
        lappend names [$inst getName]
        set saved [expr {$saved + [$master getWidth] * [$master getHeight] / $micron2}]
    }
    if {[llength $names] > 0} { remove_buffers {*}$names }
    puts [format "buffer removal: %d of %d buffers removed, %.1f um2" [llength $names] $seen $saved]
    return [list [llength $names] $saved]
}

# Hold buffer removal: a buffer whose name matches the pattern, off the clock network, goes where the
# hold slack at its output less its own delay, both the earliest over every scene, stays at least
# keep_ps, its driver is a cell and its driver's net then has at most max_loads loads. A chain gives up
# one buffer at most in a call: a buffer beside one that goes stays, since both were judged with the
# other in place.
proc remove_spare_hold_buffers {pattern keep_ps max_loads} {
    set block [ord::get_db_block]
    set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set names {}
    set touched {}
    set saved 0.0
    set seen 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || [$inst isDoNotTouch] || ![string match $pattern [$inst getName]]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1; break }
        }
        if {$on_clock} continue
        incr seen
        set name [$inst getName]
        if {[dict exists $touched $name]} continue
        set cell [get_cells $name]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [llength $output] != 1} continue
        set hold [get_property $output slack_min]
        set late_in [get_property $input arrival_min]
        set late_out [get_property $output arrival_min]
        if {![string is double -strict $hold] || ![string is double -strict $late_in] || ![string is double -strict $late_out]} continue
        if {$hold - ($late_out - $late_in) < $keep_ps} continue
        set in_net [get_nets -of_objects $input]
        set out_net [get_nets -of_objects $output]
        set drivers [get_pins -quiet -of_objects $in_net -filter "direction == output"]
        if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $out_net]] > 0} continue
        set loads [get_pins -of_objects $out_net -filter "direction == input"]
        if {[llength [get_pins -of_objects $in_net -filter "direction == input"]] - 1 + [llength $loads] > $max_loads} continue
        set neighbours [list [get_full_name [get_cells -of_objects $drivers]]]
        foreach load $loads { lappend neighbours [get_full_name [get_cells -of_objects $load]] }
        if {[lsearch -exact $names [lindex $neighbours 0]] >= 0} continue
        foreach neighbour $neighbours { dict set touched $neighbour 1 }
        lappend names $name
        set saved [expr {$saved + [$master getWidth] * [$master getHeight] / $micron2}]
    }
    if {[llength $names] > 0} { remove_buffers {*}$names }
    puts [format "hold buffer removal: %d of %d buffers removed, %.1f um2" [llength $names] $seen $saved]
    return [list [llength $names] $saved]
}

# Cells, taps and macros, fillers aside, in um2: what the floorplan check counts
proc area_recovery_cell_area {} {
    set block [ord::get_db_block]
    set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron2}]
    }
    return $area
}
