# times in ps, capacitances in fF
# scan shift: the tester runs both clocks from one 100 MHz source, so they are timed together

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
# the tester holds test_mode high for the whole shift, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift, so every flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the clocks arrive from the core's clock tree, on the strongest driver that the port limits allow
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# scan chains
set_input_delay {*}$clk_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# functional ports, which the tester holds or ignores during shift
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
# rst_n and cfg_rst_n stay asynchronous in shift. The tester holds them released, and with the synchronizers
# bypassed they reach the flops' reset logic directly. A zero input delay keeps every input constrained.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]
# one shift cycle bounds both resets
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# a held reset has no hold requirement
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
