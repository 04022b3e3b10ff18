export DESIGN_NAME = levanzo_tkf
export PLATFORM = asap7

# sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES ?= $(DESIGN_FILES)
export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# SRAM macros, whose views are typical only and serve both corners
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# cell flavours. the first gives the flops, clock buffers and ties: LVT, whose leakage is microwatts
# against milliwatts of clock power, for the clock-to-output that the port and SRAM paths need
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan: outline from the synthesized area, macros and pins by query
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_ASPECT = 1.6
export OUTLINE_MARGIN = 2.16
export OUTLINE_CORE_SIZE ?=
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
# the macros are placed by macros.tcl, and a halo here makes the macro placer reject the ones flush with the core edge
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PIN_KEEPOUT = 4
export BANK_CHANNEL_SHARE = 0.5
export PDN_TCL = flow/pdn.tcl

# placement
# spare groups no farther apart than 20 um, so that every point of the standard-cell area lies within 15 um of one
export SPARE_PITCH = 20
export SPARE_REACH = 15
export SPARE_DISPLACEMENT = 6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# signal slew and capacitance are repaired with a margin under Liberty's limits at every repair_design, so that
# the extracted wires of the routed design stay inside them
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export SCAN_CORE_CHAINS = 7
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
export PLACE_REPAIR_TNS = 10
export PLACE_REPAIR_ITERATIONS = 600
export TNS_END_PERCENT = 100

# clock tree: ports are timed against the built tree
export PRE_CTS_TCL = flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# width plus height of the registers of one leaf, beyond which its buffer is cloned, except for a free-running
# leaf of at most CLOCK_LEAF_FREE_LOADS registers
export CLOCK_LEAF_SPAN = 24
export CLOCK_LEAF_FREE_LOADS = 8
# leaf clusters of at most 16 registers within 20 um keep the clock-pin slew under 60 ps (in r08 the stock
# clusters spanned up to 40 um and reached 153 ps). a trunk of BUFx16f every 50 um took 10 ps off the mean latency
# but drew 0.2 mW more at idle than BUFx12 every 100 um (trials of run r18)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -repair_clock_nets \
	-buf_list $(CTS_BUF_LIST) -distance_between_buffers 100
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_STOP_BEFORE_REPAIR ?= 0
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SRAM_CLOCK_LEAD = 60
# setup that a clock gate's enable keeps when the tree stage clocks the gate earlier: on the global routes for a
# port-register move, and on the placement's estimate before repair for a delay buffer moved behind the gate
export GATE_ENABLE_MARGIN = 10
export GATE_DELAY_MOVE_MARGIN = 50
# port registers on the global routes at the end of the tree stage (flow/port_clock.tcl), where sign-off allows
# 47.05 ps either way: a group later than PORT_CLOCK_LATE skips a tree buffer if no port register behind the
# moved pin comes earlier than PORT_CLOCK_EARLY; then a group earlier than PORT_CLOCK_TOLERANCE gets buffers,
# which brings back the near registers of a gated tree whose far ones were late
export PORT_CLOCK_TOLERANCE = 20
export PORT_CLOCK_LATE = 30
export PORT_CLOCK_EARLY = 45
# no delay is added ahead of a port register whose clock path has a load this far (um, Manhattan) from its net's
# driver: the global routes read such far loads early against extraction (run r13, 211 registers behind a hop of
# 70 um or more: 33 to 47 ps early on average, up to 70 ps), and bank 1's control registers, judged 39 ps early
# there and delayed by two buffers, came out 65 ps late
export PORT_CLOCK_TRUSTED_HOP = 70
export CLOCK_ROUTING_LAYERS = M4-M7
# delay of one tree buffer driving another at the slow corner, the step of the delays added to the tree
export CLOCK_DELAY_STEP = 20
export SETUP_SLACK_MARGIN = 20
export FLOW_SDC = constraints/flow.sdc

# global route: repair on the routes' parasitics, then the figures that decide whether to route in detail
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl
# hold buffers barred from the second hold pass at global route (flow/grt_hold.tcl), which then takes a
# smaller delay cell for the inputs whose setup room the first pass's HB4xp67 does not fit
export GRT_HOLD_BARRED = */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*

# final report: M8 and M9 carry only power and need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl
