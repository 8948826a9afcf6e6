# Flow settings of the ASAP7 1.18 GHz speed grade: those of the 1.0625 GHz part, whose floorplan, pins,
# power grid, scan, clock trunk and repair scripts it reuses, in the same outline.
include $(dir $(lastword $(MAKEFILE_LIST)))../css_asap7/config.mk

export DESIGN_NICKNAME = css_asap7_1180

# Drop-in for css_asap7, in its core of 5,206 sites by 209 rows, below the ceiling that the plan derives
export UTILIZATION_CEILING = 84

# Trees of RVT and LVT cells. With RVT alone the grade read -85 ps after
# routing against -22 ps with the builder's own SLVT choice, and the LVT
# tree leaks about a tenth of the SLVT one.
export CLOCK_TREE_DONT_USE = BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# Pins where css_asap7's pin placement put them; the Makefile names its file
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pin_copy.tcl

# Taps and gated trees balanced to within 8 ps of the latest one: delay
# buffers in LVT, trimmed with their RVT and SLVT twins (doc/plan.rst, Speed
# grade)
export CLOCK_TAP_SPREAD = 8
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_TRIM_CELLS = BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R
