# bisf_slice at the 1.1 GHz speed grade: the same slice, outline and limits, with the core clock
# at 0.909 ns in the functional and memory BIST modes
kind = "block"
kit = "asap7"

# twice the planned 27,000 cells of one slice
cells = 54000

# the static drop of 3% per rail is shared: 0.5% inside the slice, 2.5% in the top grid above it
[limits]
ir_drop_pct = 0.5

# slices route to M6; the top's M7 passes over them and its M8 and M9 carry power
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power assumed for the drop analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 4.0
fakeram_32x46 = 1.0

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

# outline at RTL freeze: 185.814 x 143.100 um (1.298:1), the synthesized cells
# and the 11 SRAMs at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26600
