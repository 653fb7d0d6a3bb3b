# times in ps, capacitances in fF
# scan shift and capture: the tester runs both clocks from one 100 MHz source, in phase at the pins

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clock pins: ASAP7's clock slew limit of 60 ps, held at every corner, so that the tree is built to it at the slow one
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM models come with a typical view only, so they take twice the derate
foreach sram {fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# test controls
# the tester holds test_mode high through shift and capture, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is timed as a tester input below, never held. With SE held at 1, OpenSTA disables the unconditional CLK to
# GCLK arc of the ASAP7 clock gate, the only arc with a rising edge, and every register behind a gate goes unchecked.

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the clocks arrive from the core's clock tree, on the strongest driver that the port limits allow
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# scan enable
# the tester's budget, as on scan_in; the tree to the SE pins must fit between hold and setup of every flop and gate
set_input_delay {*}$clk_edge -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$clk_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# functional ports, which the tester holds or ignores during shift and uses in capture
set clk_inputs [get_ports {orig_valid orig_data* orig_first orig_ctu* pred_valid pred_data* pred_first pred_last pred_ctu* tree_ready}]
set clk_outputs [get_ports {orig_ready pred_ready tree_valid tree_data* tree_first tree_last}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs
set_input_delay {*}$cfg_edge -max 2000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 2000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# resets
# rst_n and cfg_rst_n stay asynchronous in test. The tester holds them released, and with the synchronizers bypassed
# each reaches its domain's synchronous resets, clock-gate enables and output gates directly, and rst_n also the
# register port's view of a clk reset and its acknowledge. A zero input delay keeps every input constrained.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]
# one shift cycle bounds both resets
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# a held reset has no hold requirement
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock crossings
# A capture cycle pulses one clock, never both (specification, section "Scan test"), so no path between the clocks
# is launched and captured by one edge while scan_en is low. The handshake registers keep their setup check into the
# other clock and lose only the hold check. Shift paths between the clocks start at a lockup latch, scan_in or
# scan_en and keep both checks.
set_false_path -hold -from [get_cells {u_register_port.request*}] -to [get_clocks clk]
# likewise the acknowledge and read data into cfg_clk
set_false_path -hold -from [get_cells {u_register_file.acknowledge* u_register_file.read_data*}] -to [get_clocks cfg_clk]
