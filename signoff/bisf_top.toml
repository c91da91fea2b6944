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
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, through the top's segment and each slice's chain, whose scan inputs are rewired then"

# each slice draws the power of its own sign-off run (route-2, 62.8 mW, of
# which 53 mW in its SRAMs), which its timing view does not state
[power.macro_mw]
bisf_slice = 62.8

# the unit is fed at 16 um bump pads on a 50 um pitch for each rail (VDD
# columns at x = 25 + 50 i, VSS at x = 50 + 50 i, rows at y = 20 + 50 j, over
# the whole die), a source point on the M9 strap under each pad
[power.sources]
VDD = [
  ["M9", 25.0, 20.0], ["M9", 75.0, 20.0], ["M9", 125.0, 20.0], ["M9", 175.0, 20.0], ["M9", 225.0, 20.0],
  ["M9", 275.0, 20.0], ["M9", 325.0, 20.0], ["M9", 375.0, 20.0], ["M9", 425.0, 20.0], ["M9", 475.0, 20.0],
  ["M9", 525.0, 20.0], ["M9", 575.0, 20.0], ["M9", 625.0, 20.0], ["M9", 675.0, 20.0], ["M9", 725.0, 20.0],
  ["M9", 775.0, 20.0], ["M9", 25.0, 70.0], ["M9", 75.0, 70.0], ["M9", 125.0, 70.0], ["M9", 175.0, 70.0],
  ["M9", 225.0, 70.0], ["M9", 275.0, 70.0], ["M9", 325.0, 70.0], ["M9", 375.0, 70.0], ["M9", 425.0, 70.0],
  ["M9", 475.0, 70.0], ["M9", 525.0, 70.0], ["M9", 575.0, 70.0], ["M9", 625.0, 70.0], ["M9", 675.0, 70.0],
  ["M9", 725.0, 70.0], ["M9", 775.0, 70.0], ["M9", 25.0, 120.0], ["M9", 75.0, 120.0], ["M9", 125.0, 120.0],
  ["M9", 175.0, 120.0], ["M9", 225.0, 120.0], ["M9", 275.0, 120.0], ["M9", 325.0, 120.0], ["M9", 375.0, 120.0],
  ["M9", 425.0, 120.0], ["M9", 475.0, 120.0], ["M9", 525.0, 120.0], ["M9", 575.0, 120.0], ["M9", 625.0, 120.0],
  ["M9", 675.0, 120.0], ["M9", 725.0, 120.0], ["M9", 775.0, 120.0], ["M9", 25.0, 170.0], ["M9", 75.0, 170.0],
  ["M9", 125.0, 170.0], ["M9", 175.0, 170.0], ["M9", 225.0, 170.0], ["M9", 275.0, 170.0], ["M9", 325.0, 170.0],
  ["M9", 375.0, 170.0], ["M9", 425.0, 170.0], ["M9", 475.0, 170.0], ["M9", 525.0, 170.0], ["M9", 575.0, 170.0],
  ["M9", 625.0, 170.0], ["M9", 675.0, 170.0], ["M9", 725.0, 170.0], ["M9", 775.0, 170.0], ["M9", 25.0, 220.0],
  ["M9", 75.0, 220.0], ["M9", 125.0, 220.0], ["M9", 175.0, 220.0], ["M9", 225.0, 220.0], ["M9", 275.0, 220.0],
  ["M9", 325.0, 220.0], ["M9", 375.0, 220.0], ["M9", 425.0, 220.0], ["M9", 475.0, 220.0], ["M9", 525.0, 220.0],
  ["M9", 575.0, 220.0], ["M9", 625.0, 220.0], ["M9", 675.0, 220.0], ["M9", 725.0, 220.0], ["M9", 775.0, 220.0],
  ["M9", 25.0, 270.0], ["M9", 75.0, 270.0], ["M9", 125.0, 270.0], ["M9", 175.0, 270.0], ["M9", 225.0, 270.0],
  ["M9", 275.0, 270.0], ["M9", 325.0, 270.0], ["M9", 375.0, 270.0], ["M9", 425.0, 270.0], ["M9", 475.0, 270.0],
  ["M9", 525.0, 270.0], ["M9", 575.0, 270.0], ["M9", 625.0, 270.0], ["M9", 675.0, 270.0], ["M9", 725.0, 270.0],
  ["M9", 775.0, 270.0], ["M9", 25.0, 320.0], ["M9", 75.0, 320.0], ["M9", 125.0, 320.0], ["M9", 175.0, 320.0],
  ["M9", 225.0, 320.0], ["M9", 275.0, 320.0], ["M9", 325.0, 320.0], ["M9", 375.0, 320.0], ["M9", 425.0, 320.0],
  ["M9", 475.0, 320.0], ["M9", 525.0, 320.0], ["M9", 575.0, 320.0], ["M9", 625.0, 320.0], ["M9", 675.0, 320.0],
  ["M9", 725.0, 320.0], ["M9", 775.0, 320.0],
]
VSS = [
  ["M9", 50.0, 20.0], ["M9", 100.0, 20.0], ["M9", 150.0, 20.0], ["M9", 200.0, 20.0], ["M9", 250.0, 20.0],
  ["M9", 300.0, 20.0], ["M9", 350.0, 20.0], ["M9", 400.0, 20.0], ["M9", 450.0, 20.0], ["M9", 500.0, 20.0],
  ["M9", 550.0, 20.0], ["M9", 600.0, 20.0], ["M9", 650.0, 20.0], ["M9", 700.0, 20.0], ["M9", 750.0, 20.0],
  ["M9", 800.0, 20.0], ["M9", 50.0, 70.0], ["M9", 100.0, 70.0], ["M9", 150.0, 70.0], ["M9", 200.0, 70.0],
  ["M9", 250.0, 70.0], ["M9", 300.0, 70.0], ["M9", 350.0, 70.0], ["M9", 400.0, 70.0], ["M9", 450.0, 70.0],
  ["M9", 500.0, 70.0], ["M9", 550.0, 70.0], ["M9", 600.0, 70.0], ["M9", 650.0, 70.0], ["M9", 700.0, 70.0],
  ["M9", 750.0, 70.0], ["M9", 800.0, 70.0], ["M9", 50.0, 120.0], ["M9", 100.0, 120.0], ["M9", 150.0, 120.0],
  ["M9", 200.0, 120.0], ["M9", 250.0, 120.0], ["M9", 300.0, 120.0], ["M9", 350.0, 120.0], ["M9", 400.0, 120.0],
  ["M9", 450.0, 120.0], ["M9", 500.0, 120.0], ["M9", 550.0, 120.0], ["M9", 600.0, 120.0], ["M9", 650.0, 120.0],
  ["M9", 700.0, 120.0], ["M9", 750.0, 120.0], ["M9", 800.0, 120.0], ["M9", 50.0, 170.0], ["M9", 100.0, 170.0],
  ["M9", 150.0, 170.0], ["M9", 200.0, 170.0], ["M9", 250.0, 170.0], ["M9", 300.0, 170.0], ["M9", 350.0, 170.0],
  ["M9", 400.0, 170.0], ["M9", 450.0, 170.0], ["M9", 500.0, 170.0], ["M9", 550.0, 170.0], ["M9", 600.0, 170.0],
  ["M9", 650.0, 170.0], ["M9", 700.0, 170.0], ["M9", 750.0, 170.0], ["M9", 800.0, 170.0], ["M9", 50.0, 220.0],
  ["M9", 100.0, 220.0], ["M9", 150.0, 220.0], ["M9", 200.0, 220.0], ["M9", 250.0, 220.0], ["M9", 300.0, 220.0],
  ["M9", 350.0, 220.0], ["M9", 400.0, 220.0], ["M9", 450.0, 220.0], ["M9", 500.0, 220.0], ["M9", 550.0, 220.0],
  ["M9", 600.0, 220.0], ["M9", 650.0, 220.0], ["M9", 700.0, 220.0], ["M9", 750.0, 220.0], ["M9", 800.0, 220.0],
  ["M9", 50.0, 270.0], ["M9", 100.0, 270.0], ["M9", 150.0, 270.0], ["M9", 200.0, 270.0], ["M9", 250.0, 270.0],
  ["M9", 300.0, 270.0], ["M9", 350.0, 270.0], ["M9", 400.0, 270.0], ["M9", 450.0, 270.0], ["M9", 500.0, 270.0],
  ["M9", 550.0, 270.0], ["M9", 600.0, 270.0], ["M9", 650.0, 270.0], ["M9", 700.0, 270.0], ["M9", 750.0, 270.0],
  ["M9", 800.0, 270.0], ["M9", 50.0, 320.0], ["M9", 100.0, 320.0], ["M9", 150.0, 320.0], ["M9", 200.0, 320.0],
  ["M9", 250.0, 320.0], ["M9", 300.0, 320.0], ["M9", 350.0, 320.0], ["M9", 400.0, 320.0], ["M9", 450.0, 320.0],
  ["M9", 500.0, 320.0], ["M9", 550.0, 320.0], ["M9", 600.0, 320.0], ["M9", 650.0, 320.0], ["M9", 700.0, 320.0],
  ["M9", 750.0, 320.0], ["M9", 800.0, 320.0],
]

# lockup latches at the chain heads and where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_head_*", "scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low, so that a chain's first flop or a change of clock edge takes the previous bit one phase late"

# register ring end
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.ack_q", "u_regs.u_node.request_n_q"]
reason = "the ring end's request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.held_error", "u_regs.u_node.held_rdata"]
reason = "the answer is held from the access until the acknowledge has been seen in the ring domain through its synchronizer, which enables the ring register that takes it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.hold_addr", "u_regs.u_node.hold_wdata", "u_regs.u_node.hold_write"]
reason = "the access is held in the ring domain from before the request falls until the acknowledge returns, and the core side takes it only on the request seen through its synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.reset_q"]
reason = "the core reset asserts asynchronously and releases through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.reset_q"]
reason = "the ring reset asserts asynchronously and releases through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stage_q"]
reason = "the core reset level is sampled in the ring domain through two-stage synchronizers, which a ring reset leaves running"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_epoch.u_ring_reset_sync.sync_q"]
reason = "the epoch register samples the ring reset level in the core domain through a two-stage synchronizer, to tell a whole-unit reset from a core reset alone"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset.core_stage_q", "u_reset.ring_stage_q"]
reason = "the stage register behind each reset synchronizer sees an assert through the synchronizer's asynchronous clear; on release its input comes from the synchronizer's last stage, already in its own clock domain"

# scan links between the levels
[[crossing]]
scheme = "other"
from = ["u_completion_north.u_arbiter.grant_q[3]", "u_response.rsp_valid_q", "u_snoop.u_arbiter.credits_q[7]", "u_write_ingress.g_entry[3].entry_data_q[237]", "u_write_ingress.head_data_q[189]", "u_slice_*.scan_out"]
to = ["u_slice_*.scan_in"]
reason = "scan chain links into the slices: outside shift scan_en is 0, so the slice chain's head latch passes a value that no flop takes; in shift every clock runs from one tester edge"
