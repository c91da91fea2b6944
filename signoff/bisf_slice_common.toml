# the slice's sign-off settings that every speed grade shares; signoff/bisf_slice.toml
# (the specification's 1.0 GHz) and signoff/bisf_slice_1g1.toml (the 1.1 GHz grade)
# include this file beside their limits and their design file
patience = 4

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# slice port budgets of the ring ports and of scan shift, the top's own budgets;
# each grade's configuration gives the core-clock budget of func and bist
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lockup latches at the chain heads and where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_head_*", "scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low, so that a chain's first flop or a change of clock edge takes the previous bit one phase late"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's resets come synchronized from the top, whose synchronizers take test_mode; the port stays so that every level shows the same scan and test controls in the spine order"

# register ring crossings, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_q", "u_ring.request_n_q"]
reason = "the ring node's request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n_q"]
reason = "the core reset level is sampled in the ring domain through a two-stage synchronizer, which a ring reset leaves running"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_error", "u_ring.held_rdata"]
reason = "the answer is held from the access until the acknowledge has been seen in the ring domain through its synchronizer, which enables the ring register that takes it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_write", "u_ring.hold_wdata", "u_ring.hold_addr"]
reason = "the access is held in the ring domain from before the request falls until the acknowledge returns, and the core side takes it only on the request seen through its synchronizer"
