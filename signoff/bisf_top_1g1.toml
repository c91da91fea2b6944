# bisf_top at the 1.1 GHz speed grade (core clock 909 ps in func and bist): the grade's
# layouts in build/1g1/flow; signoff/bisf_top.toml -D flow=build/1g1/flow judges them at 1.0 GHz
include = ["signoff/bisf_top_1g1.limits.toml", "signoff/bisf_top_common.toml"]
# the bench and the power workload run at the grade's period
design = "designs/bisf_top_1g1.json"

# layout results; -D flow=FOLDER judges another build
[vars]
flow = "build/1g1/flow"

[files]
synth = "$flow/bisf_top/synth.v"
def = "$flow/bisf_top/final.def"
gds = "$flow/bisf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "909", SCAN_HOP_CYCLES = "2" }

[[mode]]
name = "shift"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "bist", CORE_PERIOD = "909", SCAN_HOP_CYCLES = "2" }

# each slice draws the power of its own sign-off run (slice grade-1 at 909 ps,
# 66.4 mW, of which 56 mW in its SRAMs), which its timing view does not state
[power.macro_mw]
bisf_slice = 66.4
