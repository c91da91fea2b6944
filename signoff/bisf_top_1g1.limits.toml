# bisf_top at the 1.1 GHz speed grade: the same unit, outline, link budgets and limits, with the
# core clock at 0.909 ns in the functional and memory BIST modes
kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# the top grid's share of the 3% per rail; the slice holds the other 0.5%
[limits]
ir_drop_pct = 2.5

# signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock at 1.1 GHz, functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# link budgets outside the west edge, against the core clock; the link partners' delays do
# not scale with the grade
[[timing.port]]
name = "wreq_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bisnp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "birsp_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# host reads come from the host side of the switch, as BIRsp does
[[timing.port]]
name = "hrd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring, against ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls in the other modes
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 64-byte line every two cycles at 1.1 GHz (35.2 GB/s), on filter misses and on snooped
# lines with a round trip under 250 cycles
[[goal]]
figure = "bench_miss_write_gbps"
min = 35.2

[[goal]]
figure = "bench_snoop_write_gbps"
min = 35.2

# the snooped rate is measured at the longest round trip under 250 cycles
[[goal]]
figure = "bench_snoop_round_trip_cycles"
min = 249

# a filter miss leaves on the memory port within 14 cycles of reaching the top
[[goal]]
figure = "bench_miss_latency_cycles"
max = 14

# one march run over all 88 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

[[goal]]
figure = "bench_bist_macros_passed"
min = 88

# outline at RTL freeze: 815.292 x 366.390 um, two rows of four slices with
# 10 um channels, the west band and the spine
[[goal]]
figure = "die_area_um2"
max = 298800
