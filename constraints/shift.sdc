# Scan shift mode: four staggered shift clocks, times in ps and loads in fF

# shift_clk0 to shift_clk3, 200 MHz, each 1250 ps behind the last
create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports shift_clk0]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports shift_clk1]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports shift_clk2]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports shift_clk3]
set shift_clocks [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_clock_uncertainty -setup 150 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# Mode pins
# Shift mode: test_mode and scan_en high, so every flop takes its scan input from the shift clock of its group. The tester changes these pins only while every clock is stopped.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held in every mode so that the group clock multiplexers are never live.
set_case_analysis 1 [get_ports scan_en]
# BIST is off in shift mode.
set_case_analysis 0 [get_ports mbist_en]
# The core and APB clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {desc_* cpl_*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Scan chains: chains 8g to 8g+7 on shift_clk<g>
for {set group 0} {$group < 4} {incr group} {
    set shift [at_mean_arrival shift_clk$group]
    set first [expr {8 * $group}]
    set scan_in_ports {}
    set scan_out_ports {}
    for {set chain $first} {$chain < $first + 8} {incr chain} {
        lappend scan_in_ports scan_in\[$chain\]
        lappend scan_out_ports scan_out\[$chain\]
    }
    set_input_delay {*}$shift -max [expr {0.45 * 5000}] [get_ports $scan_in_ports]
    set_input_delay {*}$shift -min 0 [get_ports $scan_in_ports]
    set_output_delay {*}$shift -max [expr {0.45 * 5000}] [get_ports $scan_out_ports]
    set_output_delay {*}$shift -min 0 [get_ports $scan_out_ports]
}

# Functional and test ports
# Which group's flops sit behind a port is decided by placement, so each port is timed against all four
# shift clocks, and the bounds between groups below leave only the clock of its own group with a full check.
set other_in [get_ports {dirty_valid dirty_event[*] inval_valid inval_event[*] notice_ready desc_ready cpl_valid cpl_data[*]
    apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] core_rst_n test_mode scan_en mbist_en}]
set other_out [get_ports {dirty_ready inval_ready notice_valid notice_data[*] desc_valid desc_data[*] desc_last cpl_ready
    apb_prdata[*] apb_pready apb_pslverr mbist_done mbist_fail}]
set add {}
for {set group 0} {$group < 4} {incr group} {
    set shift [at_mean_arrival shift_clk$group]
    set_input_delay {*}$shift -max [expr {0.45 * 5000}] {*}$add $other_in
    set_input_delay {*}$shift -min 0 -add_delay $other_in
    set_output_delay {*}$shift -max [expr {0.45 * 5000}] {*}$add $other_out
    set_output_delay {*}$shift -min 0 -add_delay $other_out
    set add -add_delay
}

# Paths between shift groups
for {set launch 0} {$launch < 4} {incr launch} {
    for {set capture 0} {$capture < 4} {incr capture} {
        if {$launch == $capture} continue
        # A scan flop captures only its scan input while scan_en is high and every memory's chip enable is low, so paths between different shift clocks are false. They keep one shift period as a bound and have no hold check.
        set_max_delay 5000 -ignore_clock_latency -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
        set_false_path -hold -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
    }
}
