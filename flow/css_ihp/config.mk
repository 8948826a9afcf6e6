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

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.2
export CORE_MARGIN = 3.78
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
export MAX_WIRE_LENGTH = 400
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/region_members.tcl
