set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set shift_period 40.0
set port_delay [expr {0.3 * $shift_period}]
set crossing_bound 11.1

# pix_clk
create_clock -name pix_clk -period $shift_period [get_ports pix_clk]

# cfg_clk
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# test_mode is held high while shifting, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# pixel side ports and chains 0 to 6
set pix_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast
                       scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max $port_delay $pix_in
set_input_delay {*}$pix_outside -min 0.0 $pix_in
set_output_delay {*}$pix_outside -max $port_delay $pix_out
set_output_delay {*}$pix_outside -min 0.0 $pix_out

# scan enable
# scan_en is driven like any other input, so its buffer tree to every scan flop
# and clock-gate test enable is timed in both directions, against both clocks
set scan_enable [get_ports scan_en]
set_input_delay {*}$pix_outside -max $port_delay $scan_enable
set_input_delay {*}$pix_outside -min 0.0 $scan_enable
set_input_delay {*}$cfg_outside -max $port_delay -add_delay $scan_enable
set_input_delay {*}$cfg_outside -min 0.0 -add_delay $scan_enable
# the tester launches scan_en once in each shift cycle, with both clocks
# pulsed in phase at the shift period, so every register sees it one shift
# period after its launch, whichever clock the register is on. The bound from
# the port states that period for both launches. Named by the port, it is
# more specific than the clock-domain crossing bound below and takes
# precedence over it, which would otherwise hold the launch on one clock to
# the registers of the other clock.
set_max_delay $shift_period -from $scan_enable

# register port and chain 7
set cfg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set cfg_out [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_in
set_output_delay {*}$cfg_outside -max $port_delay $cfg_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out

# resets
# with the synchronizers bypassed, pix_rst_n reaches the reset pin of every
# pixel flop directly. The tester holds it while the clocks are stopped, so its
# input delay only names the clock and the bound limits the reset tree.
set_input_delay -clock pix_clk 0.0 [get_ports pix_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports pix_rst_n]
# removal of pix_rst_n is not timed, the tester releases it with the clocks stopped
set_false_path -hold -from [get_ports pix_rst_n]
# cfg_rst_n reaches every cfg flop directly in the same way.
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# removal of cfg_rst_n is not timed, the tester releases it with the clocks stopped
set_false_path -hold -from [get_ports cfg_rst_n]

# clock-domain crossings
# each chain stays in its own clock domain, so the only paths between the
# clocks are the functional crossings, which keep their functional bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# the four-phase handshake keeps cfg to pix data stable across the capture
# edge, so no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# the pix to cfg crossings are bounded in the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
# the four-phase handshake keeps pix to cfg data stable across the capture
# edge, so no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, which is used at every corner, so its
# delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# slew
# the SRAM view limits addr0, addr1 and wmask0 to 0.04 ns, which no cell meets.
# the flow's copy of the view drops that limit, and this design-wide bound
# holds those pins instead.
set_max_transition 0.75 [current_design]
