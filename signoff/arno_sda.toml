include = ["signoff/arno_sda.limits.toml"]
design = "design.json"
# 113,000 cells: every tool gets three times its time-out
patience = 3

[files]
synth = "build/arno_sda/1_synth.v"
odb = "build/arno_sda/6_final.odb"
gds = "build/arno_sda/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[power]
mode = "func"
workload = "test=workload"

# power on the workload at most 20% under Release 1.1's 81.7 mW, since four instances sit in each chip
[[goal]]
figure = "power_mw"
max = 66

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, their ports and lockup latches are stitched into the placed database"

# Synthesis names the bits of these two-dimensional registers by a flat index (slot_dep[0][31] for a row of
# eight bits) and drops the bits whose input is constant once loaded (the zero-extended high bits of the
# statistics fields), so the check cannot pair them by name. They are compared through what they feed.
[[retimed]]
registers = ["u_stats_pack.input_field", "u_stats_pack.partial", "u_stats_pack.pair_sum", "u_stats_pack.pair_carry", "u_stats_pack.slot_flat", "u_split_evaluator.slot_dep", "u_split_evaluator.slot_older", "u_split_evaluator.slot_wait", "u_split_evaluator.slot_urgent"]
reason = "synthesis renames the bits of these two-dimensional registers by a flat index and drops those whose input is constant once loaded"

# listed first, since its mode leaves out func
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test the tester holds both resets released through shift and capture, and test_mode bypasses the reset synchronizers, so each reset reaches its domain's registers directly (specification, section \"Scan test\")"

# listed ahead of the reset scheme, which takes the rest of rst_n
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_register_port.clk_reset_sample", "u_register_port.acknowledge_level"]
modes = ["func"]
reason = "the register port must raise no cfg_ack once rst_n is low, before its two-flop synchronizer has seen the fall, so rst_n reaches one sampling register and the setting of acknowledge_level directly; each is a single register that takes the asynchronous level and has a cfg_clk cycle to settle before anything else reads it, and the synchronizer's clk_reset takes over from the third edge (interface document, section Register port)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset enters the two-flop reset synchronizer of its own clock, and rst_n also one of cfg_clk, through which the register port sees a clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data", "u_register_file.read_data"]
reason = "request fields and read data are held while the synchronized level is up"

[[allow]]
what = "constant_output"
names = ["tree_data[63]"]
reason = "bit 63 of every tree beat is 0 by the beat format, in header and code beats alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains"

# scan ports are free in functional mode, since scan_en holds the chains out of every functional path; they keep 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clock, reset and test inputs carry no budget, only the port environment; the clocks come from the core's tree
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# shift mode: the tester's budget of 2 ns on every port at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
