# Functional mode: clk_rx, clk_core and pclk, asynchronous to each other

set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk_rx   -period 941.2 [get_ports clk_rx]
create_clock -name clk_core -period 1000  [get_ports clk_core]
create_clock -name pclk     -period 4000  [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks {clk_rx clk_core}]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks {clk_rx clk_core pclk}]

# mode
# Functional use holds both test straps at 0: the clock muxes pass the
# functional clocks and the scan flops take their D inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set rx_side [at_mean_arrival clk_rx]
set core_side [at_mean_arrival clk_core]
set apb_side [at_mean_arrival pclk]

# ingress from the PCS
set ingress [get_ports {rx_valid rx_data[*] rx_ctrl[*]}]
set_input_delay {*}$rx_side -max 375 $ingress
set_input_delay {*}$rx_side -min 0   $ingress

# flow control to the transmit side
set_output_delay {*}$rx_side -max 470 [get_ports fc_high_water]
set_output_delay {*}$rx_side -min 0   [get_ports fc_high_water]

# egress to the packet buffer, and its credits
set egress [get_ports {eg_valid eg_data[*] eg_seg_*}]
set_output_delay {*}$core_side -max 450 $egress
set_output_delay {*}$core_side -min 0   $egress
set_input_delay  {*}$core_side -max 450 [get_ports eg_credit]
set_input_delay  {*}$core_side -min 0   [get_ports eg_credit]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_side -max 2000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# scan ports
# The chains shift only in the test modes. In functional use scan_in is
# don't-care and scan_out toggles unobserved, so both are bounded like
# asynchronous ports. Before the chains are stitched they have no path.
set scan_heads [get_ports {scan_in[*]}]
set scan_tails [get_ports {scan_out[*]}]
set stitched 0
foreach cell [get_fanin -to $scan_tails -startpoints_only -only_cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
        set stitched 1
    }
}
if {$stitched} {
    set_max_delay 1000 -ignore_clock_latency -from $scan_heads
    set_false_path -hold -from $scan_heads
    set_max_delay 1000 -ignore_clock_latency -to $scan_tails
    set_false_path -hold -to $scan_tails
}

# crossings
# Each crossing is bounded by one period of its destination clock (at most
# 1000 ps) without clock latency, in place of a setup check between clocks
# that have no phase relation. Hold across them means nothing and is cut.
set into_rx 941.2
set into_core 1000
set into_apb 1000

# Commit pointer words, clk_rx to clk_core. clk_rx writes the newest commit
# pointer into one of eight words at the same edge that moves the Gray write
# pointer. clk_core loads the word two clk_core edges after the edge at which
# the first synchronizer stage takes the new pointer, so at least two clk_core
# periods after the write, and a word is not written again until the read
# pointer, synchronized back, has passed it. A delay under one clk_core period
# keeps the word settled at the capture edge with a period to spare.
set pointer_words [get_cells {*u_commit_ptr_tx.ptr_words[*}]
set pointer_capture [get_pins {*u_fifo_rd.commit_ptr[*/D}]
set_max_delay $into_core -ignore_clock_latency -from $pointer_words -to $pointer_capture
set_false_path -hold -from $pointer_words -to $pointer_capture

# Gray write and read pointers of the commit pointer words, into two-flop
# synchronizers. Each moves by at most one step per source edge, so one bit
# changes at a time. Bounded by one clk_rx period, the shorter of the two,
# every change lands before the next one starts and within one destination
# period, so the destination samples the old or the new value, never a mix.
set pointer_write [get_pins {*u_fifo_rd.g_write_sync*.u_sync.sync_stage[0]*/D}]
set_max_delay $into_rx -ignore_clock_latency -to $pointer_write
set_false_path -hold -to $pointer_write
set pointer_read [get_pins {*u_commit_ptr_tx.g_read_sync*.u_sync.sync_stage[0]*/D}]
set_max_delay $into_rx -ignore_clock_latency -to $pointer_read
set_false_path -hold -to $pointer_read

# Gray read pointer of the commit FIFO, clk_core to clk_rx, which gives free
# space and the high-water flag. It moves by at most one entry per clk_core
# cycle, so the Gray reasoning above holds. One clk_rx period is also less
# than one source period.
set read_pointer [get_pins {*u_read_ptr_rx.g_sync*.u_sync.sync_stage[0]*/D}]
set_max_delay $into_rx -ignore_clock_latency -to $read_pointer
set_false_path -hold -to $read_pointer

# APB request toggle, pclk to clk_rx, a level into a two-flop synchronizer.
set apb_request [get_pins {*u_apb_rx_regs.u_req_sync.sync_stage[0]*/D}]
set_max_delay $into_rx -ignore_clock_latency -to $apb_request
set_false_path -hold -to $apb_request

# Held APB request, pclk to clk_rx. Address, write flag and data load with
# the toggle and hold until the acknowledge returns, and clk_rx reads them
# only after two synchronizer stages, so a bound of one clk_rx period keeps
# them settled.
set apb_held [get_cells {*u_apb_regs.req_address[* *u_apb_regs.req_write* *u_apb_regs.req_data[*}]
set_max_delay $into_rx -ignore_clock_latency -from $apb_held -to [get_clocks clk_rx]
set_false_path -hold -from $apb_held -to [get_clocks clk_rx]

# APB acknowledge toggle, clk_rx to pclk, a level into a two-flop synchronizer.
set apb_ack [get_pins {*u_apb_regs.u_ack_sync.sync_stage[0]*/D}]
set_max_delay $into_apb -ignore_clock_latency -to $apb_ack
set_false_path -hold -to $apb_ack

# Held APB answer, clk_rx to pclk. ack_data, ack_high and ack_error load at
# the edge that flips ack_toggle and hold until the next request, which pclk
# can send only after it has synchronized the toggle.
set apb_answer [get_cells {*u_apb_rx_regs.ack_data[* *u_apb_rx_regs.ack_high[* *u_apb_rx_regs.ack_error*}]
set_max_delay $into_apb -ignore_clock_latency -from $apb_answer -to [get_clocks pclk]
set_false_path -hold -from $apb_answer -to [get_clocks pclk]

# Reset crossings. Each domain's synchronized reset, and the flush requests
# and echoes made from it, are levels that last many destination cycles and
# enter two-flop synchronizers.
set flush_into_core [get_pins {*u_flush_ctrl.u_rx_request_sync.sync_stage[0]*/D *u_flush_ctrl.u_core_ack_sync.sync_stage[0]*/D}]
set_max_delay $into_core -ignore_clock_latency -to $flush_into_core
set_false_path -hold -to $flush_into_core
set flush_into_rx [get_pins {*u_flush_ctrl.u_core_request_sync.sync_stage[0]*/D *u_flush_ctrl.u_rx_ack_sync.sync_stage[0]*/D}]
set_max_delay $into_rx -ignore_clock_latency -to $flush_into_rx
set_false_path -hold -to $flush_into_rx
set rx_reset_into_apb [get_pins {*u_apb_regs.u_rx_reset_sync.sync_stage[0]*/D}]
set_max_delay $into_apb -ignore_clock_latency -to $rx_reset_into_apb
set_false_path -hold -to $rx_reset_into_apb

# Reset ports. They are asserted asynchronously and released through the
# reset synchronizers of their own domain, which resolve a release that
# lands near a clock edge. The bound keeps the port's wire within one period.
set_max_delay $into_rx -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]
set_max_delay $into_core -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $into_apb -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]
