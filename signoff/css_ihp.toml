include = "signoff/css_ihp.limits.toml"
design = "designs/css_ihp.json"

[[mode]]
name = "func"
sdc = ["constraints/css_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/css_ihp_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset enters its three two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.launch.request_launch", "u_config_sync.launch.acknowledge_launch", "u_config_sync.launch.missing_launch", "u_status_sync.launch.request_launch", "u_status_sync.launch.acknowledge_launch"]
gated_by = ["u_reset_sync.u_state.triple.copy_0", "u_reset_sync.u_state.triple.copy_1", "u_reset_sync.u_state.triple.copy_2"]
reason = "request and acknowledge levels of the four-phase handshakes, each from one flop after its voter"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.u_committed.triple.copy_0", "u_config_sync.u_committed.triple.copy_1", "u_config_sync.u_committed.triple.copy_2"]
to = ["u_config_sync.u_shadow.triple.copy_0", "u_config_sync.u_shadow.triple.copy_1", "u_config_sync.u_shadow.triple.copy_2"]
reason = "committed coefficients, held while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.u_held.triple.copy_0", "u_status_sync.u_held.triple.copy_1", "u_status_sync.u_held.triple.copy_2"]
to = ["u_status_sync.u_fabric_snapshot.triple.copy_0", "u_status_sync.u_fabric_snapshot.triple.copy_1", "u_status_sync.u_fabric_snapshot.triple.copy_2", "u_status_sync.u_fabric_state.triple.copy_0", "u_status_sync.u_fabric_state.triple.copy_1", "u_status_sync.u_fabric_state.triple.copy_2"]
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
synth = "build/css_ihp/synth/css_top.v"
def = "build/css_ihp/final.def"
gds = "build/css_ihp/css_ihp.gds"
