# bisf_slice at the specification's 1.0 GHz: the layouts in build/flow
include = ["signoff/bisf_slice.limits.toml", "signoff/bisf_slice_common.toml"]
design = "designs/bisf_slice.json"
# a speed grade's layouts judged at 1.0 GHz record under a name of their own
name = "bisf_slice$record_suffix"

# layout results; -D flow=FOLDER judges another build
[vars]
flow = "build/flow"
record_suffix = ""

[files]
synth = "$flow/bisf_slice/synth.v"
def = "$flow/bisf_slice/final.def"
gds = "$flow/bisf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "bist", CORE_PERIOD = "1000" }

# slice port budgets of the core clock: the top's side of a core-clock port path takes
# 700 ps, so an input arrives and an output must leave 700 ps from the edge
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
