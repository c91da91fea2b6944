# bisf_top at the specification's 1.0 GHz: the layouts in build/flow
include = ["signoff/bisf_top.limits.toml", "signoff/bisf_top_common.toml"]
design = "designs/bisf_top.json"
# a speed grade's layouts judged at 1.0 GHz record under a name of their own
name = "bisf_top$record_suffix"

# layout results; -D flow=FOLDER judges another build. a speed grade's
# layouts carry slice views written at its period, whose scan hops take a
# second cycle in the constraints: -D scan_hop_cycles=2 with them
[vars]
flow = "build/flow"
record_suffix = ""
scan_hop_cycles = "1"

[files]
synth = "$flow/bisf_top/synth.v"
def = "$flow/bisf_top/final.def"
gds = "$flow/bisf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "1000", SCAN_HOP_CYCLES = "$scan_hop_cycles" }

[[mode]]
name = "shift"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "bist", CORE_PERIOD = "1000", SCAN_HOP_CYCLES = "$scan_hop_cycles" }

# each slice draws a fixed 62.8 mW, which its timing view does not state: a
# little above the slice's own sign-off figure (62.43 mW on route-4, 53.09 mW
# of it in the SRAMs)
[power.macro_mw]
bisf_slice = 62.8
