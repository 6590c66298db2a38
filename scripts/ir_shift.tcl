# Static IR drop of the shift workload per rail, fed at the bump points of the sign-off power sources

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set def_file $::env(IR_DEF)
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "$project_dir/signoff/flc_power.toml"}]
set sram_dir $::env(IR_SRAM_LIBS)
set out_dir $::env(IR_OUT)
set limit_pct 2.4
set supply 0.7
file mkdir $out_dir

# Kit views
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The first Liberty read sets the time unit, so the cells (ps) come before the SRAM views (ns).
foreach vt {RVT LVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $sram_dir/$macro.lib
}
read_def $def_file

# Shift clocks and mode pins
create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports shift_clk3]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set_case_analysis 0 [get_ports {core_clk apb_clk}]
set_load 5 [all_outputs]

# Activity
# Without the shift run's VCD, every scan input toggles on half of its shift edges (random fill) and the
# other inputs hold. Activity propagation ignores case analysis, so the mode pins also get their levels
# as duty, which opens the group clock multiplexers and the scan path of every flop.
if {[info exists ::env(IR_VCD)]} {
    read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
    set activity "VCD $::env(IR_VCD)"
} else {
    set held {}
    foreach port [get_ports * -filter "direction == input"] {
        if {![string match shift_clk* [get_name $port]] && ![string match scan_in* [get_name $port]]} {
            lappend held $port
        }
    }
    set_power_activity -input_ports $held -activity 0.0 -duty 0.0
    set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0.0 -duty 1.0
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5

    # Random fill toggles every flop output on half of the shift edges
    set flop_outputs [get_pins -of_objects [all_registers] -filter "direction == output"]
    set_power_activity -pins $flop_outputs -activity 0.5 -duty 0.5 -clock [get_clocks shift_clk0]
    set activity "random fill, every flop output on half of the 200 MHz shift edges, mode pins at their levels"
}
report_power > $out_dir/power.rpt

# Resistance
# The kit's M8 and M9 carry no resistance, so they get sign-off's value. The other layers and the vias
# take the platform's figures.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Feed points
set handle [open $sources_file]
set net ""
array set points {}
while {[gets $handle line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
        set points($net) {}
    } elseif {[regexp {^\s*\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
        lappend points($net) [list $layer $x $y]
    }
}
close $handle

set failed 0
foreach {net nominal} [list VDD $supply VSS 0.0] {
    if {![info exists points($net)] || [llength $points($net)] == 0} {
        puts "IR_SHIFT ERROR: no feed points for $net in $sources_file"
        set failed 1
        continue
    }
    set vsrc $out_dir/$net.vsrc
    set handle [open $vsrc w]
    foreach point $points($net) {
        lassign $point layer x y
        puts $handle "$x,$y,0.5,$nominal"
    }
    close $handle

    set_pdnsim_net_voltage -net $net -voltage $nominal
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv

    # Worst node against the rail's own voltage
    set worst 0.0
    set nodes 0
    set handle [open $out_dir/$net.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            continue
        }
        incr nodes
        set drop [expr {abs($nominal - $volts)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $handle
    if {$nodes == 0} {
        puts "IR_SHIFT ERROR: no node voltages for $net"
        set failed 1
        continue
    }
    set pct [expr {100.0 * $worst / $supply}]
    puts [format "IR_SHIFT %s worst drop %.2f mV, %.3f%% of %.2f V over %d pins, %d feed points" \
        $net [expr {1000 * $worst}] $pct $supply $nodes [llength $points($net)]]
    if {$pct > $limit_pct} {
        set failed 1
    }
}

puts "IR_SHIFT activity: $activity"
if {$failed} {
    puts "IR_SHIFT FAIL (limit $limit_pct%)"
    exit 1
}
puts "IR_SHIFT PASS (limit $limit_pct%)"
exit 0
