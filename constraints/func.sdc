# Functional mode: core and APB clocks, times in ps and loads in fF

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, asynchronous to core_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Mode pins
# Functional mode: no test, no scan shift, no BIST. The tester changes these pins only while every clock is stopped.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held in every mode so that the group clock multiplexers are never live.
set_case_analysis 0 [get_ports scan_en]
# BIST is off in functional mode.
set_case_analysis 0 [get_ports mbist_en]
# The tester stops the shift clocks outside shift mode.
set_case_analysis 0 [get_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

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
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# West edge, DRAM cache side
set west_in [get_ports {dirty_valid dirty_event[*] inval_valid inval_event[*] notice_ready}]
set west_out [get_ports {dirty_ready inval_ready notice_valid notice_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * 1111}] $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max [expr {0.40 * 1111}] $west_out
set_output_delay {*}$core -min 0 $west_out

# East edge, flash back-end
set east_in [get_ports {desc_ready cpl_valid cpl_data[*]}]
set east_out [get_ports {desc_valid desc_data[*] desc_last cpl_ready}]
set_input_delay {*}$core -max [expr {0.55 * 1111}] $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max [expr {0.55 * 1111}] $east_out
set_output_delay {*}$core -min 0 $east_out

# South edge, APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [expr {0.45 * 10000}] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [expr {0.45 * 10000}] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# South edge, resets, scan and BIST against the core clock
# Each reset enters a two-flop synchronizer of its own domain and is timed like the other south pins.
set_input_delay {*}$apb -max [expr {0.45 * 10000}] [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
set test_in [get_ports {core_rst_n test_mode scan_en scan_in[*] mbist_en}]
set test_out [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$core -max [expr {0.45 * 1111}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max [expr {0.45 * 1111}] $test_out
set_output_delay {*}$core -min 0 $test_out

# Crossings between apb_clk and core_clk
# The two clocks meet only in the request and acknowledge handshake, whose data is held until the request has crossed, so each direction is bounded by one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and read data going back to the APB side.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
