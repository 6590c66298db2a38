# Macro places from the data flow: {instance {x y orientation}} in microns, from the core area

proc macro_plan {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {double([$core xMin]) / $unit}]
    set bottom [expr {double([$core yMin]) / $unit}]
    set top [expr {double([$core yMax]) / $unit}]
    set plan {}

    # Instances by kind
    set buckets {}
    set inflight {}
    set directory {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        switch $master {
            fakeram_256x128 {
                if {![regexp $::bucket_group_pattern $name -> group] || ![regexp $::bucket_index_pattern $name -> index]} {
                    error "bucket SRAM $name names no group and column"
                }
                dict set buckets [dict get $::bucket_groups $group]$index $inst
            }
            fakeram7_64x256 { lappend inflight $inst }
            fakeram7_128x64 { lappend directory $inst }
        }
    }
    if {[dict size $buckets] != 8 || [llength $inflight] != 2 || [llength $directory] != 1} {
        error "expected 8 bucket, 2 in-flight and 1 directory SRAM, found [dict size $buckets], [llength $inflight], [llength $directory]"
    }

    # North row of bucket pairs
    set bucket_master [[dict get $buckets A0] getMaster]
    set bucket_width [expr {double([$bucket_master getWidth]) / $unit}]
    set bucket_height [expr {double([$bucket_master getHeight]) / $unit}]
    set row_y [snap_down [expr {$top - $bucket_height}] $bottom $::macro_y_step]
    set x $left
    set boundaries {}
    for {set k 0} {$k < 4} {incr k} {
        lappend boundaries $x
        dict set plan [[dict get $buckets A$k] getName] [list $x $row_y MY]
        set x [snap_up [expr {$x + $bucket_width + $::channel_width}] $left $::site_width]
        dict set plan [[dict get $buckets B$k] getName] [list $x $row_y R0]
        set x [snap_up [expr {$x + $bucket_width + $::pair_gap}] $left $::site_width]
    }

    # In-flight SRAMs under slices 0-1 and 2-3, centred on the boundary between the pairs
    if {[regexp $::inflight_first_pattern [[lindex $inflight 1] getName]]} { set inflight [lreverse $inflight] }
    foreach inst $inflight boundary [list [lindex $boundaries 1] [lindex $boundaries 3]] {
        set width [expr {double([[$inst getMaster] getWidth]) / $unit}]
        set height [expr {double([[$inst getMaster] getHeight]) / $unit}]
        set x [snap_down [expr {$boundary - $width / 2}] $left $::site_width]
        set y [snap_down [expr {$row_y - $::inflight_gap - $height}] $bottom $::macro_y_step]
        dict set plan [$inst getName] [list $x $y R0]
    }

    # Directory flush with the west edge, near the intake
    set inst [lindex $directory 0]
    set height [expr {double([[$inst getMaster] getHeight]) / $unit}]
    set y [snap_down [expr {$row_y - $::directory_gap - $height}] $bottom $::macro_y_step]
    dict set plan [$inst getName] [list $left $y MY]
    return $plan
}

proc snap_down {value origin step} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }
proc snap_up {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step} }
