# Functional ECO 1 of css_asap7. Written by eco/eco1_config.py from signoff/css_asap7.toml; do not edit by hand.
include = "signoff/css_asap7_eco1.limits.toml"
design = "designs/css_asap7_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/css_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/css_asap7_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset enters its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.u_fabric_state.single.value[0]", "u_config_sync.u_compute_state.single.value", "u_status_sync.u_request.single.value", "u_status_sync.u_fabric_state.single.value[0]"]
gated_by = ["u_reset_sync.u_state.single.value"]
reason = "request and acknowledge levels of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.u_committed.single.value"]
to = ["u_config_sync.u_shadow.single.value"]
reason = "committed coefficients, held while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.u_held.single.value"]
to = ["u_status_sync.u_fabric_snapshot.single.value", "u_status_sync.u_fabric_state.single.value"]
reason = "held status snapshot, copied behind the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# Scan ports in the functional mode, where scan_en holds them out of every path but the last flop of each
# chain, at the shift mode's share of their domain's period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AHB-Lite inputs that a slave of 16-bit registers without wait states has no use for
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "hburst and hprot are accepted and ignored, htrans[0] only tells SEQ from NONSEQ, and no register has bits above 15"

# Layout of the ECO, made by make css_asap7-eco1, and the patched RTL's synthesis
[files]
synth = "build/css_asap7_eco1/synth/css_top.v"
def = "build/css_asap7_eco1/final.def"
gds = "build/css_asap7_eco1/css_asap7_eco1.gds"

# Release 1.3's final layout, against which the ECO is frozen. The exceptions are written by eco/eco1_config.py
# from the ECO's list of removed cells; do not edit by hand.
[frozen]
start = "build/css_asap7/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["u_regs._0828_", "u_regs._0829_", "u_regs._0925_", "u_regs._1016_", "u_regs._1046_", "u_regs._1224_", "u_regs._1252_", "u_regs._1253_", "u_regs._1278_", "u_regs._1279_", "u_regs._1319_", "u_regs._1320_", "u_regs._1321_", "u_regs._1322_", "u_regs._1323_", "u_regs._1339_", "u_regs._1359_", "u_regs._1360_", "u_regs.u_irq._09_", "u_status_sync.u_fabric_state._039_", "u_status_sync.u_fabric_state._040_", "u_status_sync.u_fabric_state._041_", "u_status_sync.u_fabric_state._042_", "u_status_sync.u_fabric_state._043_", "u_status_sync.u_fabric_state._044_", "u_status_sync.u_fabric_state._045_", "u_status_sync.u_fabric_state._046_", "u_status_sync.u_fabric_state._047_", "u_status_sync.u_fabric_state._048_", "u_status_sync.u_fabric_state._049_", "u_status_sync.u_fabric_state._050_", "u_status_sync.u_fabric_state._051_", "u_status_sync.u_fabric_state._052_", "u_status_sync.u_fabric_state._053_", "u_status_sync.u_fabric_state._054_", "u_status_sync.u_fabric_state._055_", "u_status_sync.u_fabric_state._056_", "u_status_sync.u_fabric_state._057_", "u_status_sync.u_fabric_state._059_", "u_status_sync.u_fabric_state._060_", "u_status_sync.u_fabric_state._061_", "u_status_sync.u_fabric_state._062_", "u_status_sync.u_fabric_state._063_", "u_status_sync.u_fabric_state._064_", "u_status_sync.u_fabric_state._065_", "u_status_sync.u_fabric_state._066_", "u_status_sync.u_fabric_state._067_", "u_status_sync.u_fabric_state._068_", "u_status_sync.u_fabric_state._069_", "u_status_sync.u_fabric_state._070_", "u_status_sync.u_fabric_state._071_", "u_status_sync.u_fabric_state._072_", "u_status_sync.u_fabric_state._073_", "u_status_sync.u_fabric_state._074_", "u_status_sync.u_fabric_state._075_", "u_status_sync.u_fabric_state.single.value\\[4\\]$_SDFF_PP0_"]
reason = "functional ECO 1 removes the logic that it replaces: the interrupt flags' comparators, the bit that marked the first copy after hresetn, and the gates of the cones that the new status flags, the interrupt bits and, on IHP, the upset counts and the engines' gate enables read"

# Feed points written by scripts/power_sources.py from the routed DEF; do not edit by hand
# Worst placement: a VDD feed centred at x = 0 um, y = 9.295 um from the die's lower left corner, which leaves
# part of the core 46.1 um from the nearest feed point of its net
[power]
mode = "func"
sources.VDD = [
    ["M9", 33.600, 37.595], ["M9", 33.600, 39.333], ["M9", 33.600, 41.072], ["M9", 33.600, 42.810],
    ["M9", 33.600, 44.549], ["M9", 33.600, 46.287], ["M9", 33.600, 48.026], ["M9", 33.600, 49.764],
    ["M9", 33.600, 51.503], ["M9", 33.600, 53.241], ["M9", 33.600, 54.980], ["M9", 33.600, 56.719],
    ["M9", 44.400, 37.595], ["M9", 44.400, 39.333], ["M9", 44.400, 41.072], ["M9", 44.400, 42.810],
    ["M9", 44.400, 44.549], ["M9", 44.400, 46.287], ["M9", 44.400, 48.026], ["M9", 44.400, 49.764],
    ["M9", 44.400, 51.503], ["M9", 44.400, 53.241], ["M9", 44.400, 54.980], ["M9", 44.400, 56.719],
    ["M9", 76.800, 1.871], ["M9", 76.800, 3.609], ["M9", 76.800, 5.348], ["M9", 76.800, 7.086],
    ["M9", 76.800, 8.825], ["M9", 76.800, 10.563], ["M9", 76.800, 12.302], ["M9", 76.800, 14.040],
    ["M9", 76.800, 15.779], ["M9", 76.800, 17.517], ["M9", 76.800, 19.256], ["M9", 76.800, 20.995],
    ["M9", 87.600, 1.871], ["M9", 87.600, 3.609], ["M9", 87.600, 5.348], ["M9", 87.600, 7.086],
    ["M9", 87.600, 8.825], ["M9", 87.600, 10.563], ["M9", 87.600, 12.302], ["M9", 87.600, 14.040],
    ["M9", 87.600, 15.779], ["M9", 87.600, 17.517], ["M9", 87.600, 19.256], ["M9", 87.600, 20.995],
    ["M9", 109.200, 37.595], ["M9", 109.200, 39.333], ["M9", 109.200, 41.072], ["M9", 109.200, 42.810],
    ["M9", 109.200, 44.549], ["M9", 109.200, 46.287], ["M9", 109.200, 48.026], ["M9", 109.200, 49.764],
    ["M9", 109.200, 51.503], ["M9", 109.200, 53.241], ["M9", 109.200, 54.980], ["M9", 109.200, 56.719],
    ["M9", 120.000, 37.595], ["M9", 120.000, 39.333], ["M9", 120.000, 41.072], ["M9", 120.000, 42.810],
    ["M9", 120.000, 44.549], ["M9", 120.000, 46.287], ["M9", 120.000, 48.026], ["M9", 120.000, 49.764],
    ["M9", 120.000, 51.503], ["M9", 120.000, 53.241], ["M9", 120.000, 54.980], ["M9", 120.000, 56.719],
    ["M9", 130.800, 37.595], ["M9", 130.800, 39.333], ["M9", 130.800, 41.072], ["M9", 130.800, 42.810],
    ["M9", 130.800, 44.549], ["M9", 130.800, 46.287], ["M9", 130.800, 48.026], ["M9", 130.800, 49.764],
    ["M9", 130.800, 51.503], ["M9", 130.800, 53.241], ["M9", 130.800, 54.980], ["M9", 130.800, 56.719],
    ["M9", 152.400, 1.871], ["M9", 152.400, 3.609], ["M9", 152.400, 5.348], ["M9", 152.400, 7.086],
    ["M9", 152.400, 8.825], ["M9", 152.400, 10.563], ["M9", 152.400, 12.302], ["M9", 152.400, 14.040],
    ["M9", 152.400, 15.779], ["M9", 152.400, 17.517], ["M9", 152.400, 19.256], ["M9", 152.400, 20.995],
    ["M9", 163.200, 1.871], ["M9", 163.200, 3.609], ["M9", 163.200, 5.348], ["M9", 163.200, 7.086],
    ["M9", 163.200, 8.825], ["M9", 163.200, 10.563], ["M9", 163.200, 12.302], ["M9", 163.200, 14.040],
    ["M9", 163.200, 15.779], ["M9", 163.200, 17.517], ["M9", 163.200, 19.256], ["M9", 163.200, 20.995],
    ["M9", 195.600, 37.595], ["M9", 195.600, 39.333], ["M9", 195.600, 41.072], ["M9", 195.600, 42.810],
    ["M9", 195.600, 44.549], ["M9", 195.600, 46.287], ["M9", 195.600, 48.026], ["M9", 195.600, 49.764],
    ["M9", 195.600, 51.503], ["M9", 195.600, 53.241], ["M9", 195.600, 54.980], ["M9", 195.600, 56.719],
    ["M9", 206.400, 37.595], ["M9", 206.400, 39.333], ["M9", 206.400, 41.072], ["M9", 206.400, 42.810],
    ["M9", 206.400, 44.549], ["M9", 206.400, 46.287], ["M9", 206.400, 48.026], ["M9", 206.400, 49.764],
    ["M9", 206.400, 51.503], ["M9", 206.400, 53.241], ["M9", 206.400, 54.980], ["M9", 206.400, 56.719],
    ["M9", 238.800, 1.871], ["M9", 238.800, 3.609], ["M9", 238.800, 5.348], ["M9", 238.800, 7.086],
    ["M9", 238.800, 8.825], ["M9", 238.800, 10.563], ["M9", 238.800, 12.302], ["M9", 238.800, 14.040],
    ["M9", 238.800, 15.779], ["M9", 238.800, 17.517], ["M9", 238.800, 19.256], ["M9", 238.800, 20.995],
    ["M9", 249.600, 1.871], ["M9", 249.600, 3.609], ["M9", 249.600, 5.348], ["M9", 249.600, 7.086],
    ["M9", 249.600, 8.825], ["M9", 249.600, 10.563], ["M9", 249.600, 12.302], ["M9", 249.600, 14.040],
    ["M9", 249.600, 15.779], ["M9", 249.600, 17.517], ["M9", 249.600, 19.256], ["M9", 249.600, 20.995],
    ["M9", 271.200, 37.595], ["M9", 271.200, 39.333], ["M9", 271.200, 41.072], ["M9", 271.200, 42.810],
    ["M9", 271.200, 44.549], ["M9", 271.200, 46.287], ["M9", 271.200, 48.026], ["M9", 271.200, 49.764],
    ["M9", 271.200, 51.503], ["M9", 271.200, 53.241], ["M9", 271.200, 54.980], ["M9", 271.200, 56.719],
    ["M9", 282.000, 37.595], ["M9", 282.000, 39.333], ["M9", 282.000, 41.072], ["M9", 282.000, 42.810],
    ["M9", 282.000, 44.549], ["M9", 282.000, 46.287], ["M9", 282.000, 48.026], ["M9", 282.000, 49.764],
    ["M9", 282.000, 51.503], ["M9", 282.000, 53.241], ["M9", 282.000, 54.980], ["M9", 282.000, 56.719],
]
sources.VSS = [
    ["M9", 9.400, 37.595], ["M9", 9.400, 39.333], ["M9", 9.400, 41.072], ["M9", 9.400, 42.810],
    ["M9", 9.400, 44.549], ["M9", 9.400, 46.287], ["M9", 9.400, 48.026], ["M9", 9.400, 49.764],
    ["M9", 9.400, 51.503], ["M9", 9.400, 53.241], ["M9", 9.400, 54.980], ["M9", 9.400, 56.719],
    ["M9", 31.000, 1.871], ["M9", 31.000, 3.609], ["M9", 31.000, 5.348], ["M9", 31.000, 7.086],
    ["M9", 31.000, 8.825], ["M9", 31.000, 10.563], ["M9", 31.000, 12.302], ["M9", 31.000, 14.040],
    ["M9", 31.000, 15.779], ["M9", 31.000, 17.517], ["M9", 31.000, 19.256], ["M9", 31.000, 20.995],
    ["M9", 41.800, 1.871], ["M9", 41.800, 3.609], ["M9", 41.800, 5.348], ["M9", 41.800, 7.086],
    ["M9", 41.800, 8.825], ["M9", 41.800, 10.563], ["M9", 41.800, 12.302], ["M9", 41.800, 14.040],
    ["M9", 41.800, 15.779], ["M9", 41.800, 17.517], ["M9", 41.800, 19.256], ["M9", 41.800, 20.995],
    ["M9", 74.200, 37.595], ["M9", 74.200, 39.333], ["M9", 74.200, 41.072], ["M9", 74.200, 42.810],
    ["M9", 74.200, 44.549], ["M9", 74.200, 46.287], ["M9", 74.200, 48.026], ["M9", 74.200, 49.764],
    ["M9", 74.200, 51.503], ["M9", 74.200, 53.241], ["M9", 74.200, 54.980], ["M9", 74.200, 56.719],
    ["M9", 85.000, 37.595], ["M9", 85.000, 39.333], ["M9", 85.000, 41.072], ["M9", 85.000, 42.810],
    ["M9", 85.000, 44.549], ["M9", 85.000, 46.287], ["M9", 85.000, 48.026], ["M9", 85.000, 49.764],
    ["M9", 85.000, 51.503], ["M9", 85.000, 53.241], ["M9", 85.000, 54.980], ["M9", 85.000, 56.719],
    ["M9", 117.400, 1.871], ["M9", 117.400, 3.609], ["M9", 117.400, 5.348], ["M9", 117.400, 7.086],
    ["M9", 117.400, 8.825], ["M9", 117.400, 10.563], ["M9", 117.400, 12.302], ["M9", 117.400, 14.040],
    ["M9", 117.400, 15.779], ["M9", 117.400, 17.517], ["M9", 117.400, 19.256], ["M9", 117.400, 20.995],
    ["M9", 128.200, 1.871], ["M9", 128.200, 3.609], ["M9", 128.200, 5.348], ["M9", 128.200, 7.086],
    ["M9", 128.200, 8.825], ["M9", 128.200, 10.563], ["M9", 128.200, 12.302], ["M9", 128.200, 14.040],
    ["M9", 128.200, 15.779], ["M9", 128.200, 17.517], ["M9", 128.200, 19.256], ["M9", 128.200, 20.995],
    ["M9", 149.800, 37.595], ["M9", 149.800, 39.333], ["M9", 149.800, 41.072], ["M9", 149.800, 42.810],
    ["M9", 149.800, 44.549], ["M9", 149.800, 46.287], ["M9", 149.800, 48.026], ["M9", 149.800, 49.764],
    ["M9", 149.800, 51.503], ["M9", 149.800, 53.241], ["M9", 149.800, 54.980], ["M9", 149.800, 56.719],
    ["M9", 160.600, 37.595], ["M9", 160.600, 39.333], ["M9", 160.600, 41.072], ["M9", 160.600, 42.810],
    ["M9", 160.600, 44.549], ["M9", 160.600, 46.287], ["M9", 160.600, 48.026], ["M9", 160.600, 49.764],
    ["M9", 160.600, 51.503], ["M9", 160.600, 53.241], ["M9", 160.600, 54.980], ["M9", 160.600, 56.719],
    ["M9", 171.400, 37.595], ["M9", 171.400, 39.333], ["M9", 171.400, 41.072], ["M9", 171.400, 42.810],
    ["M9", 171.400, 44.549], ["M9", 171.400, 46.287], ["M9", 171.400, 48.026], ["M9", 171.400, 49.764],
    ["M9", 171.400, 51.503], ["M9", 171.400, 53.241], ["M9", 171.400, 54.980], ["M9", 171.400, 56.719],
    ["M9", 193.000, 1.871], ["M9", 193.000, 3.609], ["M9", 193.000, 5.348], ["M9", 193.000, 7.086],
    ["M9", 193.000, 8.825], ["M9", 193.000, 10.563], ["M9", 193.000, 12.302], ["M9", 193.000, 14.040],
    ["M9", 193.000, 15.779], ["M9", 193.000, 17.517], ["M9", 193.000, 19.256], ["M9", 193.000, 20.995],
    ["M9", 203.800, 1.871], ["M9", 203.800, 3.609], ["M9", 203.800, 5.348], ["M9", 203.800, 7.086],
    ["M9", 203.800, 8.825], ["M9", 203.800, 10.563], ["M9", 203.800, 12.302], ["M9", 203.800, 14.040],
    ["M9", 203.800, 15.779], ["M9", 203.800, 17.517], ["M9", 203.800, 19.256], ["M9", 203.800, 20.995],
    ["M9", 236.200, 37.595], ["M9", 236.200, 39.333], ["M9", 236.200, 41.072], ["M9", 236.200, 42.810],
    ["M9", 236.200, 44.549], ["M9", 236.200, 46.287], ["M9", 236.200, 48.026], ["M9", 236.200, 49.764],
    ["M9", 236.200, 51.503], ["M9", 236.200, 53.241], ["M9", 236.200, 54.980], ["M9", 236.200, 56.719],
    ["M9", 247.000, 37.595], ["M9", 247.000, 39.333], ["M9", 247.000, 41.072], ["M9", 247.000, 42.810],
    ["M9", 247.000, 44.549], ["M9", 247.000, 46.287], ["M9", 247.000, 48.026], ["M9", 247.000, 49.764],
    ["M9", 247.000, 51.503], ["M9", 247.000, 53.241], ["M9", 247.000, 54.980], ["M9", 247.000, 56.719],
    ["M9", 268.600, 1.871], ["M9", 268.600, 3.609], ["M9", 268.600, 5.348], ["M9", 268.600, 7.086],
    ["M9", 268.600, 8.825], ["M9", 268.600, 10.563], ["M9", 268.600, 12.302], ["M9", 268.600, 14.040],
    ["M9", 268.600, 15.779], ["M9", 268.600, 17.517], ["M9", 268.600, 19.256], ["M9", 268.600, 20.995],
    ["M9", 279.400, 1.871], ["M9", 279.400, 3.609], ["M9", 279.400, 5.348], ["M9", 279.400, 7.086],
    ["M9", 279.400, 8.825], ["M9", 279.400, 10.563], ["M9", 279.400, 12.302], ["M9", 279.400, 14.040],
    ["M9", 279.400, 15.779], ["M9", 279.400, 17.517], ["M9", 279.400, 19.256], ["M9", 279.400, 20.995],
]
# End of the feed points written by scripts/power_sources.py
