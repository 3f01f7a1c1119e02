# luffa_omb: limits of the specification

kind = "block"
kit = "asap7"

# planned 50,000 cells; the bound is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% on each supply at 1.25 times the workload's power is 2.4% at the workload's power,
# because static drop is proportional to current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# clocks

[[timing.clock]]
name = "clk"
modes = ["func", "sw_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_aon"
modes = ["func", "sw_off", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# mesh request and response links, west edge

[[timing.port]]
name = "mesh_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4 master, east edge

[[timing.port]]
name = "axi_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite and power handshake, south edge

[[timing.port]]
name = "ahb_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pwr_*"
modes = ["func", "sw_off"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload: one request issued and one 32-byte return per cycle

[[goal]]
figure = "bench_issue_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_per_cycle"
min = 1.0

# die outline at RTL freeze: 168.48 x 250.56 um, from 53% starting utilization at 1.5:1

[[goal]]
figure = "die_area_um2"
max = 42215
