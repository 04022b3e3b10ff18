include = ["signoff/levanzo_tkf.limits.toml", "$results/power_sources.toml"]
design = "design.json"
patience = 3

# layout = "3_place" runs the netlist checks on the placed database
[vars]
results = "build/flow/results/asap7/levanzo_tkf/base"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models that replace the word on a write and read unknown after an idle cycle
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan ports, 30% of the core period outside; shift at 100 MHz leaves them 30% of its period
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets in the test modes, where the bypass makes them ordinary inputs that change close to the clock edge
[[timing.port]]
name = "rst_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.05]

# port driver and load of the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional ports in shift keep at least the shortest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, asserted and released through the two-flop synchronizers u_core_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets as ordinary inputs"

# ring to core: the request phase is synchronized, the request it qualifies is held until acknowledged
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_phase"]
reason = "toggle of the ring request, two flops in u_csr.u_phase_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request held by the ring node from its phase toggle until the acknowledge returns"

# core to ring: the acknowledge phase is synchronized, the answer it qualifies is held until the next request
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_phase"]
reason = "toggle of the core acknowledge, two flops in u_ring_node.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_bad_q"]
reason = "answer held by the core from its acknowledge toggle until the next request"

# each domain sees the other's reset through a synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_q"]
modes = ["func"]
reason = "core reset into the ring domain, two flops in u_ring_node.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.sync_q"]
modes = ["func"]
reason = "ring reset into the core domain, two flops in u_csr.u_ring_reset_sync"

# the block is fed from above on its M9 supply pins, one point on each strap per 50 um bump row. the points
# follow the floorplan and are written into the build by flow/power_sources.tcl.

# scan chains and their enable are added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement"

# release 1.2's hand-off views, committed with make views as their generator; views/ holds the current release's
[[rebuilt]]
committed = "views/release_1_2/levanzo_tkf.lef"
built = "build/views/levanzo_tkf.lef"

[[rebuilt]]
committed = "views/release_1_2/levanzo_tkf_ss.lib"
built = "build/views/levanzo_tkf_ss.lib"

[[rebuilt]]
committed = "views/release_1_2/levanzo_tkf_ff.lib"
built = "build/views/levanzo_tkf_ff.lib"

[[rebuilt]]
committed = "views/release_1_2/levanzo_tkf_ss_hold.lib"
built = "build/views/levanzo_tkf_ss_hold.lib"

[[rebuilt]]
committed = "views/release_1_2/levanzo_tkf_ff_hold.lib"
built = "build/views/levanzo_tkf_ff_hold.lib"
