# Pinyon-PSB wide-memory derivative limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 6.0 # each SRAM at full access: 3 mW for each 64 bits of its word

# functional clock, 1.15 GHz at SS (speed grade of release 2.0; release 1.x closed at 0.943 ns, 1.06 GHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# crossbar ingress, north edge
[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# epilogue egress, south edge
[[timing.port]]
name = ["epi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# broadcast bus, west in and east out
[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# reset, error report, scan and clock in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained four-slice throughput, every run that prints it: one finished tile every 171 cycles
[[goal]]
figure = "bench_max_tile_cycles"
max = 171

# last slice's beat to its merged beat, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# psb's outline, fixed at RTL freeze: 3:2 core of 187.92 x 125.28 um at 53% starting utilisation, die 192.24 x 129.60 um
[[goal]]
figure = "die_area_um2"
min = 24910
max = 24920
