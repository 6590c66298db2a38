# Floorplan targets against a placed database, run by the layout tool (make own-floorplan)
# FLC_CHECK_DB picks the database (default the detailed placement) and FLC_SETTINGS the settings file.

set settings [expr {[info exists ::env(FLC_SETTINGS)] ? $::env(FLC_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
source $settings
set database [expr {[info exists ::env(FLC_CHECK_DB)] ? $::env(FLC_CHECK_DB) : "$results_dir/5_detail_place.odb"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_db $database

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / $::unit} }

# Utilization: cells, taps and macros over the core, 56% with one point either way
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
puts [format "utilization %.3f of a %.2f x %.2f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {abs($utilization - $target_utilization) > 0.01} { fail [format "utilization %.3f, target %.2f" $utilization $target_utilization] }

# Outline: a 1.5:1 landscape rectangle
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.02} { fail [format "die aspect %.3f, planned 1.5" $aspect] }

# Macros: bucket row along the north edge, in-flight below it, directory on the west edge
set row_y {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    switch $master {
        fakeram_256x128 {
            if {![regexp $bucket_group_pattern $name -> group]} { fail "$name: no bucket group in its name"; continue }
            set group [dict get $bucket_groups $group]
            set planned [expr {$group eq "A" ? "MY" : "R0"}]
            if {$orient ne $planned} { fail "$name: $orient, group $group is $planned" }
            if {[um [expr {[$core yMax] - [$box yMax]}]] > $row_height} { fail "$name: not on the north edge" }
            lappend row_y [$box yMin]
        }
        fakeram7_64x256 {
            if {$orient ne "R0"} { fail "$name: $orient, in-flight SRAMs are R0" }
        }
        fakeram7_128x64 {
            if {$orient ne "MY"} { fail "$name: $orient, the directory is MY" }
            if {[$box xMin] != [$core xMin]} { fail "$name: not flush with the west edge" }
        }
        default { fail "$name: unplanned macro $master" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name: not fixed" }
}
if {[llength $row_y] != 8 || [llength [lsort -unique $row_y]] != 1} { fail "bucket SRAMs: [llength $row_y] found, not all in one row" }

# Keep-outs: no row and no cell centre within the halo of a macro
set halos {}
set halo [expr {round($macro_halo * $unit) - 1}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $halos {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { dict lappend intruders $name [$row getName] }
    }
}
# Global placement leaves cells off their rows and may overlap a halo, so cells are held to the keep-outs
# only once every cell stands on a row.
set row_height_dbu [expr {round($row_height * $unit)}]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height_dbu} { set legal 0; break }
}
if {!$legal} { puts "note: cells are not legalised in $database, so only rows are held to the keep-outs" }
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $halos {
        lassign $keepout name x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { dict lappend intruders $name [$inst getName] }
    }
}
dict for {name objects} $intruders {
    fail "[llength $objects] rows or cells in the keep-out of $name, such as [lindex $objects 0]"
}

# Pin sides: event and notice streams west, descriptors and completions east, the rest south
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(dirty|inval|notice)_} $name]} {
        set side west
    } elseif {[regexp {^(desc|cpl)_} $name]} {
        set side east
    } else {
        set side south
    }
    set box [$bterm getBBox]
    set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$found ne $side} { fail "pin $name on the $found side, planned $side" }
}

# Routing layers: signals on M1 to M7, M8 and M9 for supplies alone
set tech [[ord::get_db] getTech]
lassign $signal_layers lowest highest
set levels [lmap layer [list $lowest $highest] { [$tech findLayer $layer] getRoutingLevel }]
if {[lindex $levels 0] < 1 || [lindex $levels 1] > 7 || $highest ne "M7"} { fail "signal layers $lowest to $highest, planned within M1 to M7 up to M7" }
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # A placed database of an ECO still holds the wires of the layout that it started from.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { fail "net [$net getName] routed above M7"; break }
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $database"
    foreach text [lrange $failures 0 29] { puts "  $text" }
    exit 1
}
puts "check_floorplan: floorplan targets met in $database"
