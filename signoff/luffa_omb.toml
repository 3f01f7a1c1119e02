include = "signoff/luffa_omb.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/luffa_omb/1_synth.v"
def = "build/luffa_omb/8_route.def"
gds = "build/luffa_omb/luffa_omb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets are synchronous to their clocks and come from the chip's reset controller beside the south edge

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aon_rst_n"
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks

[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan, south edge

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports keep their budgets in scan shift

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/luffa_omb/lef/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

# fixed fields of single-beat transactions

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_awlen", "axi_arburst[1]", "axi_awburst[1]", "axi_arlock", "axi_awlock"]
reason = "every read and write is one INCR beat without lock, so length 0, burst 1 and lock 0 are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_rlast"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and every R beat is the last of its one-beat burst"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched during layout"

# crossings: two-flip-flop synchronizers in the always-on region

[[crossing]]
scheme = "synchroniser"
from = ["pwr_req", "pwr_good"]
reason = "the package power controller drives the handshake asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_seq.iso_q*", "u_aon/u_seq.hold_q*", "u_aon/u_seq.drained_state*"]
reason = "isolation, reset hold and drained levels reported from clk to clk_aon"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_aon/u_sync_reset*"]
reason = "rst_n reaches clk_aon only through its synchronizer, for the power-on reset of the power controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_ctrl.drain_req*", "u_aon/u_ctrl.iso_req*", "u_aon/u_ctrl.hold_req*", "u_aon/u_ctrl.pwr_ack*"]
reason = "drain, isolation and reset hold requests and the acknowledge, from clk_aon to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/fault_req*"]
reason = "a supply fault that the power controller saw, from clk_aon to clk, where the fault bit records it"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/fault*"]
to = ["u_aon/u_sync_fault.*"]
reason = "the supply fault bit, from clk to clk_aon, where it holds the power controller off"

[power]
workload = "test=workload"
