# Power grid

source [file join [file dirname [info script]] settings.tcl]
set previous_stage 2_tapcell
source $flow_dir/load.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Bump straps
# Bumps stand on a 50 um grid from the die origin, the first row and column 25 um in. Each M8 and M9
# pair is centred on its bump row or column, so every bump pad lands on a strap of its own net.
foreach {layer strap axis_min} [list M8 $m8_strap [$core yMin] M9 $m9_strap [$core xMin]] {
    lassign $strap width spacing
    set centre [expr {$bump_pitch / 2 - double($axis_min) / $unit}]
    set offset [expr {$centre - $width - $spacing / 2}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $bump_pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid
# M5 straps over each SRAM land on its M4 supply pins and meet the core M6 straps above. The grid has
# no halo, so that the core straps reach the rails in the row halo beside each SRAM.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies $results_dir/3_power_grid.supply

# Scan swap hook
if {[file exists $flow_dir/scan_swap.tcl]} {
    source $flow_dir/scan_swap.tcl
    global_connect
    check_supplies $results_dir/3_power_grid.supply
}

save_stage 3_power_grid
