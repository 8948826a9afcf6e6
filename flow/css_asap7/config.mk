# Flow settings of the ASAP7 hardening. The top Makefile passes the synthesized
# netlist (SYNTH_NETLIST_FILES) and the constraints (SDC_FILE) on its command line.
export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

export DESIGN_NAME = css_top
export DESIGN_NICKNAME = css_asap7
export PLATFORM = asap7

# The constraints source their shared files from here, and leave the test
# controls free so that shift paths get repaired too
export CSS_CONSTRAINTS = $(abspath $(FLOW_SCRIPTS)/../../constraints)
export CSS_TEST_FREE = 1

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Threshold voltage flavours by cell name, for the cell mix report
export VT_SUFFIXES = _R RVT _L LVT _SL SLVT

# The platform assigns this list, so only an override keeps ours. DFFHQx4 has
# no scan twin, and the scan flops stay free for sizing.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export DONT_USE_CELLS

# Layer M8 and M9 resistance for the grid above M7
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/asap7_layer_rc.tcl

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.2
export CORE_MARGIN = 1.08
# The core of 5,206 sites by 209 rows (die 291.924 x 58.59 um) that 58% gave the netlist at RTL freeze. The
# outline stays fixed from then on, and a netlist with less area starts below 58%.
export FIXED_CORE_SITES = 5206
export FIXED_CORE_ROWS = 209
export UTILIZATION_CEILING = 58
export REGION_CHANNEL = 1.08
export REGION_TYPE = INCLUSIVE
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl

# Scan
export SCAN_FLOP_MAP = DFFHQN SDFH DFFLQN SDFL
export SCAN_DATA_PIN = SI
export SCAN_ENABLE_PIN = SE
export SCAN_OUTPUT_PINS = QN
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk hclk
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 16

# The RTL's unit gates keep their test pin on test_mode. Every inferred gate's
# test pin leaves its tie cell for scan_en, so the gate is open in scan shift.
export CLOCK_UNIT_GATES = *u_clock_gate*
export CLOCK_GATE_CLOCK_PIN = CLK
export CLOCK_GATE_TEST_PIN = SE

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_asap7.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export MAX_WIRE_LENGTH = 200
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/region_members.tcl

# Clock tree. The tree is built alone, and POST_CTS_TCL reads the constraints
# again, so that the port budgets count from the tree's mean arrival, before
# setup and hold repair. Clock wires are timed on M5, which the tree uses.
export CLOCK_TREE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Buffer behind each input port, restored after the tree's repair
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PORT_BUFFER_PATTERN = BUF*
export CLOCK_WIRE_LAYER = M5

# Trunk from the west pin along the strip's centre line, a tap for every
# 80 um of a region and a local tree under each tap (doc/plan.rst, Clock
# distribution). Taps are padded to within 20 ps of the latest one.
export CLOCK_TRUNK = 1
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_OTHER_PORTS = hclk
export CLOCK_GATE_CELLS = ICG*
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_R
export CLOCK_TRUNK_SPACING = 135
export CLOCK_TAP_BUFFER = BUFx12_ASAP7_75t_R
export CLOCK_TAP_SPAN = 80
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_R
# A root buffer on the other clocks' ports where the tree builder left more
# than one load on the port (flow/scripts/clock_port_root.tcl)
export CLOCK_PORT_ROOT_PORTS = hclk
export CLOCK_PORT_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_TAP_SPREAD = 20
# Trees of RVT cells. Left to choose, the tree builder took SLVT buffers for
# most leaves and roots, even with an RVT buffer list or library, and 959 of
# them leaked 73 uW against 23 uW for the rest of the level. The LVT and SLVT
# buffers and inverters are barred while the trees are built, and free again
# for the repair after them (post_cts.tcl).
export CLOCK_TREE_DONT_USE = BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL INV*_ASAP7_75t_L INV*_ASAP7_75t_SL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export HOLD_SLACK_MARGIN = 10
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
