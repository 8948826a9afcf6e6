# Flow settings of the ASAP7 1.18 GHz speed grade: those of the 1.0625 GHz part, whose floorplan, pins,
# power grid, scan, clock trunk and repair scripts it reuses, in the same outline.
include $(dir $(lastword $(MAKEFILE_LIST)))../css_asap7/config.mk

export DESIGN_NICKNAME = css_asap7_1180

# Drop-in for css_asap7: the core of 5,206 sites by 209 rows that 58% starting utilization gave the released
# netlist, in a die of 291.924 x 58.59 um, in place of an outline sized from the netlist's area
export FIXED_CORE_SITES = 5206
export FIXED_CORE_ROWS = 209
