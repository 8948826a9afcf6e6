include = "signoff/css_asap7.limits.toml"
design = "designs/css_asap7.json"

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

# Layout of the level, made by make gds
[files]
synth = "build/css_asap7/synth/css_top.v"
def = "build/css_asap7/final.def"
gds = "build/css_asap7/css_asap7.gds"
