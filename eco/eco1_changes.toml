# Registers and clock gates that functional ECO 1 changes, by level. The transplant also takes every shared
# register whose support differs between the released and the patched synthesis, and every register that only
# one of them has.

# The held snapshot's new bits take the same enable as its others, which the release clocks freely
[css_asap7]
changed = []
clock = []
gate_enables = []
hold = { and_or = "AO22x1_ASAP7_75t_R", inverter = "INVx1_ASAP7_75t_R", gate_enable = "ENA" }

[css_asap7_1180]
changed = []
clock = []
gate_enables = []
hold = { and_or = "AO22x1_ASAP7_75t_R", inverter = "INVx1_ASAP7_75t_R", gate_enable = "ENA" }

# Each engine's upset flag moves to its gated clock, and the gate also opens on the copies' disagreement
[css_ihp]
changed = []
clock = ["gen_engine[[]*[]].u_engine/upset"]
gate_enables = ["gen_engine[0].u_engine.u_clock_gate.gate/GATE", "gen_engine[1].u_engine.u_clock_gate.gate/GATE"]
