# Floorplan: outline, macros, pins

source [file join [file dirname [info script]] settings.tcl]
set previous_stage ""
source $flow_dir/load.tcl
source $flow_dir/macro_plan.tcl
file mkdir $results_dir
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Area after the scan swap
# Each DFFHQN flop is counted at the area of its SDFH twin, which replaces it after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin ne "NULL"} { set master $twin }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area * (1 + $tap_share + $placement_share) + $macro_area) / $target_utilization}]
    # A multiple of the macro step, so that the bucket row, which stands on that step, ends at the north edge
    set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $macro_y_step) * $macro_y_step}]
    set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Macros
set plan [macro_plan]
dict for {name place} $plan {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros [dict map {name place} $plan { lindex $place 2 }]

# Keep-outs
# A hard blockage over each macro and its halo keeps global placement out too, not only legalisation.
set halo [expr {round($macro_halo * $unit)}]
dict for {name place} $plan {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins
# West: event and notice streams beside the intake, north to south, below the bucket row.
# East: descriptors near the stripe issue in the north, completions below them.
# South: each shift group's clock, scan inputs and outputs on its own quarter of the edge, west to east,
# with APB between groups 0 and 1 and the core clock, reset and test pins at the middle.
set west {}
foreach stream {dirty inval} {
    lappend west ${stream}_valid ${stream}_ready
    for {set bit 0} {$bit < 64} {incr bit} { lappend west ${stream}_event\[$bit\] }
}
lappend west notice_valid notice_ready
for {set bit 0} {$bit < 64} {incr bit} { lappend west notice_data\[$bit\] }

set east {desc_valid desc_ready desc_last}
for {set bit 0} {$bit < 128} {incr bit} { lappend east desc_data\[$bit\] }
lappend east cpl_valid cpl_ready
for {set bit 0} {$bit < 32} {incr bit} { lappend east cpl_data\[$bit\] }

set south_blocks {}
for {set group 0} {$group < 4} {incr group} {
    set pins {}
    for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} { lappend pins scan_in\[$chain\] }
    lappend pins shift_clk$group
    for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} { lappend pins scan_out\[$chain\] }
    lappend south_blocks [expr {($group + 0.5) / 4}] $pins
}
set apb {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend apb apb_paddr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb apb_pwdata\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb apb_prdata\[$bit\] }
lappend apb apb_pready apb_pslverr
lappend south_blocks 0.25 $apb
lappend south_blocks 0.5 {core_clk core_rst_n test_mode scan_en mbist_en mbist_done mbist_fail}

# Every port must appear exactly once in the order above.
set ordered [concat $west $east {*}[dict values $south_blocks]]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $ordered [$bterm getName]] < 0} { error "port [$bterm getName] has no place in the pin order" }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]]} { error "a port appears twice in the pin order" }

# M4 and M5 share one track grid
set track_pitch 0.048
set track_offset 0.012
proc on_track {value} { expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch} }

# West edge, spread over the band below the bucket row
set bucket_row_y [tcl::mathfunc::max {*}[lmap {name place} $plan { lindex $place 1 }]]
set span [expr {$bucket_row_y - 2 * $core_margin}]
set pitch [expr {$span / [llength $west]}]
set channel [open $results_dir/pins_west.txt w]
puts $channel "# port edge layer x_um y_um, north to south, DRAM cache side"
set index 0
foreach name $west {
    set y [on_track [expr {$bucket_row_y - ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
    puts $channel "$name west $pin_layer_horizontal [format %.3f 0] [format %.3f $y]"
    incr index
}
close $channel

# East edge, over the whole height
set pitch [expr {($die_height - 2 * $core_margin) / [llength $east]}]
set channel [open $results_dir/pins_east.txt w]
puts $channel "# port edge layer x_um y_um, north to south, flash back-end side"
set index 0
foreach name $east {
    set y [on_track [expr {$die_height - $core_margin - ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
    puts $channel "$name east $pin_layer_horizontal [format %.3f $die_width] [format %.3f $y]"
    incr index
}
close $channel

# South edge, blocks centred on their share of the width at ten M5 tracks a pin
set pitch [expr {10 * $track_pitch}]
set channel [open $results_dir/pins_south.txt w]
puts $channel "# port edge layer x_um y_um, west to east, APB and test controller side"
foreach {share pins} $south_blocks {
    set start [expr {$core_margin + $share * $core_width - ([llength $pins] - 1) * $pitch / 2}]
    set index 0
    foreach name $pins {
        set x [on_track [expr {$start + $index * $pitch}]]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
        puts $channel "$name south $pin_layer_vertical [format %.3f $x] [format %.3f 0]"
        incr index
    }
}
close $channel

save_stage 1_floorplan
