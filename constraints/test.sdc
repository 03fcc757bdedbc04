# scan_clk on all three trees, shared by the shift and capture modes

set constraints_dir [file dirname [info script]]

# clock
# scan_clk reaches the clk_rx, clk_core and pclk trees through their clock
# muxes, so the three domains are one clock and every crossing is timed.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# test_mode selects scan_clk at the muxes and the reset ports at the reset
# synchronizers. It is a static strap and never switches in a test.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir common.sdc]

# ports
# Every data port is timed against scan_clk, the resets too, since the reset
# synchronizers pass the ports straight through in this mode.
source /opt/signoff/sdc.tcl
set test_side [at_mean_arrival scan_clk]

set test_inputs [get_ports {rx_valid rx_data[*] rx_ctrl[*] eg_credit apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_rx_n rst_core_n rst_apb_n scan_in[*]}]
set test_outputs [all_outputs]

set_input_delay  {*}$test_side -max 2500 $test_inputs
set_input_delay  {*}$test_side -min 0    $test_inputs
set_output_delay {*}$test_side -max 2500 $test_outputs
set_output_delay {*}$test_side -min 0    $test_outputs
