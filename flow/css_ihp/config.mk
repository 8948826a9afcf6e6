# Flow settings of the IHP SG13G2 hardening. The top Makefile passes the synthesized
# netlist (SYNTH_NETLIST_FILES) and the constraints (SDC_FILE) on its command line.
export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

export DESIGN_NAME = css_top
export DESIGN_NICKNAME = css_ihp
export PLATFORM = ihp-sg13g2

# The constraints source their shared files from here, and leave the test
# controls free so that shift paths get repaired too
export CSS_CONSTRAINTS = $(abspath $(FLOW_SCRIPTS)/../../constraints)
export CSS_TEST_FREE = 1

# Libraries and corners
export CORNERS = slow fast

# Sign-off extracts once with the kit's rules and times its slow corner at
# 1.12 times that capacitance and its fast corner at 0.88. The estimates of
# every stage and the stage reports' extraction take the same factors.
export WIRE_CAP_FACTORS = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/ihp_layer_rc.tcl

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.2
export CORE_MARGIN = 3.78
# The core of 7,525 sites by 191 rows (die 3649.44 x 729.54 um) that 58% gave the netlist at RTL freeze. The
# outline stays fixed from then on, and a netlist with less area starts below 58%.
export FIXED_CORE_SITES = 7525
export FIXED_CORE_ROWS = 191
export UTILIZATION_CEILING = 58
export REGION_CHANNEL = 7.56
export REGION_TYPE = INCLUSIVE
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/ihp_tracks.tcl

# Scan
export SCAN_FLOP_MAP = sg13g2_dfrbp sg13g2_sdfrbp
export SCAN_DATA_PIN = SCD
export SCAN_ENABLE_PIN = SCE
export SCAN_OUTPUT_PINS = Q
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk clk hclk
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_ENABLE_FANOUT = 8

# The RTL's unit gates keep their test pin on test_mode. Every inferred gate's
# test pin leaves its tie cell for scan_en, so the gate is open in scan shift.
export CLOCK_UNIT_GATES = *u_clock_gate*
export CLOCK_GATE_CLOCK_PIN = CLK
export CLOCK_GATE_TEST_PIN = SCE

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_ihp.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SECOND_ROUND_REBUFFER = 1
export MAX_WIRE_LENGTH = 400
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/region_members.tcl

# Copies of each protected bit apart against charge sharing, then locked
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tmr_spacing.tcl
export TMR_SPACING = 10
export TMR_SPACING_MARGIN = 4

# Clock tree. The tree is built alone, and POST_CTS_TCL reads the constraints
# again, so that the port budgets count from the tree's mean arrival, before
# setup and hold repair. The library's fanout limit of 8 binds clock nets too.
export CLOCK_TREE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Buffer behind each input port, restored after the tree's repair
export PORT_BUFFER_CELL = sg13g2_buf_2
export PORT_BUFFER_PATTERN = sg13g2_buf_*

# Trunk from the west pin along the strip's centre line, a tap for every
# 700 um of a region and a local tree under each tap (doc/plan.rst, Clock
# distribution). Taps are padded to within 50 ps of the latest one.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CLOCK_TRUNK = 1
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_OTHER_PORTS = hclk
export CLOCK_GATE_CELLS = sg13g2_*lgcp*
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 1800
export CLOCK_TAP_BUFFER = sg13g2_buf_8
export CLOCK_TAP_SPAN = 700
export CLOCK_PAD_BUFFER = sg13g2_buf_4
export CLOCK_TAP_SPREAD = 0.05
# The reset synchronizer's output flops launch ahead of the west tap's delay buffers (clock_tap_balance.tcl).
# Its first stages take rst_n, and in scan shift a port register must stay within 0.8 ns of the mean arrival.
export CLOCK_EARLY_REGISTERS = u_reset_sync.u_state.*
export CLOCK_EARLY_FANOUT = 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export HOLD_SLACK_MARGIN = 0.03
export TYPICAL_LIB_FILES = $(TYP_LIB_FILES)

# Global routing. Metal2 and Metal3 keep most of their tracks for pin access.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export ANTENNA_RATIO_MARGIN = 30

# Filler cells without decaps, which break rule M1.b, and metal fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1

# No fill on TopMetal2, which carries the SoC's supply straps over the block.
# The Makefile writes these rules from the platform's before the final stage.
override export FILL_CONFIG = $(WORK_HOME)/fill_rules.json
