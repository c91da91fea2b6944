include = "signoff/bisf_top.limits.toml"
design = "designs/bisf_top.json"
patience = 4

[files]
synth = "build/flow/bisf_top/synth.v"
def = "build/flow/bisf_top/final.def"
gds = "build/flow/bisf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/bisf_top.sdc"]
vars = { SDC_MODE = "bist" }

# the project's models: a write replaces the word, and fakeram7_64x256 ships none
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.sv"]

# the hardened slice, placed eight times
[[macro]]
name = "bisf_slice"
lef = "build/flow/bisf_slice/views/bisf_slice.lef"
lib = { slow = "build/flow/bisf_slice/views/bisf_slice_slow.lib", fast = "build/flow/bisf_slice/views/bisf_slice_fast.lib", typical = "build/flow/bisf_slice/views/bisf_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
