# times in ps, capacitances in fF

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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
# scan_en is held low in functional operation, which takes the scan muxes and the clock gates' test enable
# out of func timing; the shift mode times them
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation, so the reset synchronizers are never bypassed
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the clocks arrive from the core's clock tree, on the strongest driver that the port limits allow
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# sample streams
set stream_inputs [get_ports {orig_valid orig_data* orig_first orig_ctu* pred_valid pred_data* pred_first pred_last pred_ctu*}]
set stream_outputs [get_ports {orig_ready pred_ready}]
set_input_delay {*}$clk_edge -max 380 $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs
set_output_delay {*}$clk_edge -max 380 $stream_outputs
set_output_delay {*}$clk_edge -min 0 $stream_outputs

# split tree
set tree_outputs [get_ports {tree_valid tree_data* tree_first tree_last}]
set_input_delay {*}$clk_edge -max 470 [get_ports tree_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports tree_ready]
set_output_delay {*}$clk_edge -max 470 $tree_outputs
set_output_delay {*}$clk_edge -min 0 $tree_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_edge -max 1800 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 1800 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# scan
# scan data moves only in shift mode, which has its own constraints. In func the scan ports keep a small
# budget of 100 ps, so that every port and endpoint is constrained.
set_input_delay {*}$clk_edge -max 100 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 100 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# clock crossings
# The register handshake's request and acknowledge levels pass two-flop synchronizers, and the request fields
# and read data beside them are held while the synchronized level is up, for two destination cycles at least.
# One clk period bounds every path between the clocks, so held data settles before its level can be sampled.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge level and the read data back into cfg_clk take the same bound
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# hold has no meaning between asynchronous clocks, the synchronizers take the metastability
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# likewise into cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# resets
# rst_n and cfg_rst_n are asynchronous to both clocks. Each reaches only the first register of its own reset
# synchronizer and the test-mode bypass, which test_mode holds off, and rst_n also the first register of a
# cfg_clk synchronizer that tells the register port of a clk reset, and in the register port clk_reset_sample and
# the setting of acknowledge_level, which stop a completion from the edge at which rst_n is first low (a single
# register takes each sample, and one cfg_clk cycle lets it settle). The second register drives the domain's
# synchronous resets, clock-gate enables and the gates of its valid, ready and acknowledge outputs as timed
# register paths. A zero input delay against the reset's own clock keeps every input constrained, and the bounds
# below replace the clocked check.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$cfg_edge 0 [get_ports cfg_rst_n]
# one clk cycle bounds rst_n to its synchronizers and the register port
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# one cfg_clk cycle bounds cfg_rst_n
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# assertion and release are both synchronized, so the raw resets have no hold requirement
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
