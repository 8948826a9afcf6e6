# Registers and clock gates that functional ECO 1 changes, by level. The transplant also takes every shared
# register whose support differs between the released and the patched synthesis, and every register that only
# one of them has.

# The held snapshot's new bits take the same enable as its others, which the release clocks freely. On ASAP7 the
# cones are copied whole (share = false): with the layout's nets shared, sign-off's equivalence check found a
# pending flag's next state different from the patched synthesis, and the few hundred cells of whole cones cost
# nothing that matters.
[css_asap7]
changed = []
clock = []
gate_enables = []
share = false
hold = { and_or = "AO22x1_ASAP7_75t_R", inverter = "INVx1_ASAP7_75t_R", gate_enable = "ENA" }

[css_asap7_1180]
changed = []
clock = []
gate_enables = []
share = false
hold = { and_or = "AO22x1_ASAP7_75t_R", inverter = "INVx1_ASAP7_75t_R", gate_enable = "ENA" }

# Each engine's upset flag moves to its gated clock, and the gate also opens on the copies' disagreement. The gate
# samples its enable at the clock's root, some 1.5 ns ahead of the copies' edge, and the disagreement logic of the
# release was sized for the flag's full cycle, so the enables' cones are copied whole and sized anew.
[css_ihp]
changed = []
clock = ["gen_engine[[]*[]].u_engine/upset"]
gate_enables = ["gen_engine[0].u_engine.u_clock_gate.gate/GATE", "gen_engine[1].u_engine.u_clock_gate.gate/GATE"]
gate_share = false
