# laypnr's own settings for the timing models of scripts/views.tcl.
# laypnr times the three copies of a voted signal as switching together, so the early clock-to-output of the
# voted IHP outputs came out up to 0.29 ns earlier than OpenSTA, and sign-off, time them. The models follow
# sign-off instead.
set_joint_inputs 0
