# bisf_slice at the 1.1 GHz speed grade (core clock 909 ps in func and bist): the grade's
# layouts in build/1g1/flow; signoff/bisf_slice.toml -D flow=build/1g1/flow judges them at 1.0 GHz
include = ["signoff/bisf_slice_1g1.limits.toml", "signoff/bisf_slice_common.toml"]
# the bench and the power workload run at the grade's period
design = "designs/bisf_slice_1g1.json"

# layout results; -D flow=FOLDER judges another build
[vars]
flow = "build/1g1/flow"

[files]
synth = "$flow/bisf_slice/synth.v"
def = "$flow/bisf_slice/final.def"
gds = "$flow/bisf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/bisf_slice.sdc"]
vars = { SDC_MODE = "bist", CORE_PERIOD = "909" }

# slice port budgets of the core clock: the slice keeps the same 300 ps as at 1.0 GHz, so
# the top's side takes 609 ps of the 909 ps cycle
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
