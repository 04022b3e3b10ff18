# the change leaves the power grid in the base layers, so the drop analysis keeps release 1.2's sources
include = ["signoff/levanzo_tkf.limits.toml", "$start/power_sources.toml"]
design = "build/eco/tree/design.json"
patience = 3

# start is release 1.2's layout, rebuilt by make, and results the changed layout
[vars]
start = "build/flow/results/asap7/levanzo_tkf/base"
results = "build/eco/results"
layout = "6_final"

# synth is the synthesis of the patched RTL, from which the change is copied
[files]
synth = "build/eco/synth/results/asap7/levanzo_tkf/base/1_2_yosys.v"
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

# The change is made in metal only on release 1.2's layout, which make rebuilds and checks against its committed
# digest first. Only the nets that the change stage lists are routed again: the nets between the used spares, the
# nets that gained or lost a pin, the tie nets of the two used spare groups and the clock leaf of the new flop.
# Their names are those of release 1.2's rebuilt layout, and the change stage stops if one is missing.
[frozen]
start = "$start/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["change_net_1", "change_net_2", "change_net_3", "change_net_4", "change_net_5", "change_net_6", "change_net_7",
	"change_net_8", "change_net_9", "net5837", "port_clock_delay_net_55", "req_wdata[3]", "spare_1_5_tie",
	"spare_2_5_tie", "u_csr._0008_", "u_csr._0264_", "u_csr._0554_", "u_csr._1151_", "u_csr._1153_", "u_csr.perform"]
reason = "release 1.2.1 reconnects eight spare gates and one spare flop of groups 1_5 and 2_5; these twenty nets are new or gained or lost a pin, and the change route routes exactly them while every other net is held"

# hand-off views of the changed layout, written by make eco-views
[[rebuilt]]
committed = "views/levanzo_tkf.lef"
built = "build/eco/views/levanzo_tkf.lef"

[[rebuilt]]
committed = "views/levanzo_tkf_ss.lib"
built = "build/eco/views/levanzo_tkf_ss.lib"

[[rebuilt]]
committed = "views/levanzo_tkf_ff.lib"
built = "build/eco/views/levanzo_tkf_ff.lib"

[[rebuilt]]
committed = "views/levanzo_tkf_ss_hold.lib"
built = "build/eco/views/levanzo_tkf_ss_hold.lib"

[[rebuilt]]
committed = "views/levanzo_tkf_ff_hold.lib"
built = "build/eco/views/levanzo_tkf_ff_hold.lib"
