Power recovery: breakdown and attempts (power-1 onwards)
========================================================

Release 1.2 records one power figure per level, from the sign-off power check on the bench's workload at the
typical corner. The runs below break that figure down and judge each change against it.

power-1: the breakdown of release 1.2
-------------------------------------

``signoff run signoff/LEVEL.toml --only power --out ...`` on the closure-4 layouts (release 1.2, c6355c2) at each
level, then ``make power-breakdown POWER_RUN_LEVEL=...``. The figures equal those of closure-4 (28.49, 32.81 and
108.26 mW). The per-instance table adds up to ``power_mw`` within 0.01% at every level.

==========================  ==========  ===============  =========
Figure                      css_asap7   css_asap7_1180   css_ihp
==========================  ==========  ===============  =========
power_mw                    28.49       32.81            108.26
clock_power_mw              5.26        6.70             22.56
sequential_power_mw         14.69       16.55            68.15
combinational_power_mw      8.53        9.56             17.55
leakage_power_mw            0.025       0.048            0.019
internal_power_mw           18.86       21.95            77.51
switching_power_mw          9.60        10.81            30.74
workload_ns                 9965        8985             89962
workload_energy_nj          283.9       294.8            9739
==========================  ==========  ===============  =========

By unit (mW)::

    unit                    css_asap7  css_asap7_1180  css_ihp
    engine 0, 1, 2          5.21 5.20 5.14  5.85 5.90 5.79  18.58 18.28
    clock tree buffers      5.09       6.48       21.79
    front end               2.65       3.00       11.43
    configuration crossing  0.38       0.41        8.62
    dispatcher              1.20       1.36        5.28
    target buffer           0.96       1.04        5.04
    packer                  0.66       0.73        3.99
    register file           0.16       0.16        2.90
    input                   0.38       0.43        2.63
    upsampler               0.36       0.40        2.00
    decimator               0.30       0.33        1.54
    trunk, taps, pads, gates 0.17      0.22        0.77

Largest register groups on ``css_asap7`` (clocked share of the cycles, and the share of clocked cycles in which
a bit changes, mean and largest bit)::

    gen_engine[1].u_engine.context_q   704 bits  1.349 mW  clocked 0.973  loads 0.431 / 0.532
    u_target_buffer.entry             1704 bits  0.590 mW  clocked 0.290  loads 0.007 / 0.010
    u_dispatch.queue                   312 bits  0.414 mW  clocked 1.000  loads 0.056 / 0.168
    u_packer.luma                      320 bits  0.377 mW  clocked 1.000  loads 0.004 / 0.005
    u_config_sync.u_shadow             208 bits  0.268 mW  clocked 1.000  loads 0.000 / 0.000
    u_front.target_q                   144 bits  0.209 mW  clocked 1.000  loads 0.128 / 0.157
    engine_weights                     144 bits  0.191 mW  clocked 1.000  loads 0.000 / 0.000

and on ``css_ihp``::

    u_config_sync.u_shadow (3 copies)  768 bits  5.794 mW  clocked 1.000  loads 0.000 / 0.000
    gen_engine[0].u_engine.context_q   528 bits  5.640 mW  clocked 0.979  loads 0.399 / 0.501
    u_config_sync.u_committed          768 bits  2.482 mW  clocked 1.000  loads 0.000 / 0.000
    u_dispatch.queue                   312 bits  1.993 mW  clocked 1.000  loads 0.039 / 0.110
    u_target_buffer.entry             1680 bits  1.955 mW  clocked 0.195  loads 0.007 / 0.010
    u_packer.luma                      320 bits  1.844 mW  clocked 1.000  loads 0.003 / 0.004

Registers clocked in every cycle whose largest bit changes in under a fifth of them: 4,131 bits and 5.09 mW on
``css_asap7`` (5.66 mW on the grade); on IHP, with a bound of 2%, 4,090 bits and 22.1 mW. A flop that is clocked
without a new value costs about 7.5 uW on IHP at 175 MHz (the shadow set: 5.79 mW over 768 bits). The three largest
causes at each level are in ``doc/plan.rst`` (Power).

slack-1: the slack that release 1.2 leaves
-------------------------------------------

``scripts/slack_margin.py`` on the timing tables of closure-4's whole sign-off runs, functional mode; endpoints
whose slack is below 2% of their clock's period (18.8 ps for ``clk`` on ``css_asap7``, 16.9 ps on the grade, 114 ps
on IHP)::

    level            setup (slow)  within 2%   hold (fast)  within 2%
    css_asap7        +10.1 ps      345         +6.6 ps      2144
    css_asap7_1180   +6.9 ps       478         +9.1 ps      1626
    css_ihp          +20.5 ps      5           +80.1 ps     2081

The shift mode's hold counts are near the whole design at every level, since its clock is slow and 2% of its period
exceeds every hold margin; they are left out of the comparison.

attempt-1: load enables, the slot store and inferred gates
-----------------------------------------------------------

The RTL of 8ae00ea (load enables, the engines' slot store) with synthesis inferring a clock gate for every bank of
8 bits or more that shares an enable, at most 1,024 bits behind one gate, and the clock scripts building a tree
behind every gate (``make -j3 place``, then each level's route and GDS, 4 threads each). Synthesis inferred 195 gates
for 7,207 bits at both ASAP7 levels and 718 gates for 5,407 bits on IHP, where the library's fan-out limit cuts the
banks into gates of 8 bits.

Three faults came out of this attempt.

- The outlines of ``css_asap7`` and ``css_ihp`` were sized from the netlist's area at 58%, and the gated netlists
  are smaller, so both dies shrank (290.628 x 58.05 um against 291.924 x 58.59 um on ASAP7), which
  ``make check-power-sources`` and ``make check-dropin`` caught. Both levels now name their core in sites and
  rows as the grade does (0c70246).
- The synthesis estimate missed 941.2 ps by 80 ps, against 20 ps for the RTL of release 1.2 with the same gating,
  and placement read -70 ps. Without the enables on the input pixel and the front end's target stage it read
  -31 ps and -29 ps, so those two banks load in every cycle again (0c70246).
- At 847 ps the estimate missed by 142 ps, with its latest path into an engine's unit gate enable, and placement
  read -148 to -158 ps. With at most 64 bits behind one gate the estimate missed by 20 ps at both ASAP7 levels
  (a4ca9f6). With a limit on the bits, synthesis takes it that layout builds no tree behind a gate of up to that
  many, so at 1,024 it placed the registers behind the slot store gates far too late (``tools/README.rst``).

The layouts of this attempt, with the shrunken outline, read::

    level            placed       detailed route   after ECO
    css_asap7        -69.7 ps     -105.7 ps        -
    css_asap7_1180   -158.3 ps    -76.9 ps         -
    css_ihp          -1.555 ns    -0.321 ns        +0.089 ns

``signoff run signoff/css_ihp.toml --only power,slack,clocks,electrical`` on the IHP layout after its ECO passed all
four checks (setup +147 ps, hold +53 ps) and gave 98.07 mW, 9.4% under release 1.2::

    power_mw 98.07 (108.26)   clock 30.08 (22.56)   sequential 50.38 (68.15)   combinational 17.61 (17.55)
    clock tree buffers 27.40 mW (21.79), engines 16.06 and 15.76 (18.58 and 18.28)

The registers gave 17.8 mW back, but the clock tree took 5.6 mW of it: 1,350 leaf buffers (17.2 mW), 330 inner
buffers (8.0 mW) and one buffer behind each of the 723 gates (2.0 mW). The ASAP7 layouts missed timing too far for a
power run.

attempt-2: 64 bits behind a gate, and how the gated trees are balanced
-----------------------------------------------------------------------

Synthesis with at most 64 bits behind a gate (a4ca9f6) inferred 244 gates for 7,291 bits at both ASAP7 levels and
729 gates for 5,491 bits on IHP, and the outlines were fixed (0c70246). The layouts read, in the flow's own reports::

    level            placed       detailed route   after Vt recovery or ECO
    css_asap7        -58.7 ps     +12.4 ps         -8.5 ps (flow), +10.2 ps (sign-off)
    css_asap7_1180   -79.6 ps     -12.6 ps         -12.4 ps (flow), -6.0 ps (sign-off, 5 endpoints)
    css_ihp          -1.435 ns    -0.829 ns        -0.299 ns (flow), -0.139 ns (sign-off, 47 endpoints)

``signoff run --only power,slack,clocks,electrical`` at each level::

    level            power_mw          clock   sequential  combinational  leakage   energy_nj
    css_asap7        21.75 (-23.7%)    4.72    8.73        8.30           0.104     216.7
    css_asap7_1180   24.61 (-25.0%)    5.55    9.83        9.23           0.114     221.1
    css_ihp          95.93 (-11.4%)    28.43   49.95       17.55          0.021     8630

Three findings stopped this attempt short of a candidate.

- Leakage at both ASAP7 levels was four times that of release 1.2 (104 and 114 uW against 23.1 and 46.35 uW after
  Vt recovery). Of it, 73 to 80 uW came from 959 to 1,290 SLVT clock buffers (``BUFx12f_ASAP7_75t_SL``): the tree
  builder aimed at a slew of 33 ps and picked SLVT leaves and roots for the trees behind the gates and under the
  taps, where release 1.2's tree of ``css_asap7`` was all RVT. An RVT buffer list or library name did not change
  its pick; barring the LVT and SLVT buffers and inverters while the trees are built did (68cd769).
- On IHP the compute reset into the engines missed by 139 ps. The west tap took nine delay buffers (1.17 ns) to
  reach the engines' taps, whose trees behind the gates are the deepest, so the reset synchronizer launched 0.24 ns
  after the engine registers that take it, over a 5.1 ns path across the die.
- The IHP tree took 25.65 mW, 3.9 mW above release 1.2. One buffer stands behind each of the 729 gates (about
  250 ps with the gate), and the rest of each part is balanced to that delay with buffers that switch in every
  cycle: the leaves became 869 ``sg13g2_buf_8`` (14.2 uW each) where release 1.2 had 1,360 ``sg13g2_inv_4``
  (7.4 uW each), measured on release 1.2's layout rebuilt here (108.14 mW).

A trial that built the IHP trees without balancing the gated registers against the rest (the tree builder's
``-no_insertion_delay``) gave 91.48 mW (-15.5%) but missed setup by 364 ps at 219 endpoints, engine paths from gated
registers among them, and was not kept.

attempt-3: the release 1.3 candidate
-------------------------------------

Commit 66b5450: the netlists of attempt-2, the clock trees held to RVT cells on ``css_asap7`` and to RVT and LVT
cells on the grade, the grade's routed ECO ahead of its Vt recovery, and on IHP the reset synchronizer's output flops
ahead of the west tap's delay buffers (six flops behind one ``sg13g2_buf_4``). Each level was rebuilt from placement
to its final stage (Vt recovery, or the IHP ECO) with 4 threads, and ``signoff run signoff/LEVEL.toml --only
power,slack,clocks,electrical`` judged it::

    level            power_mw          clock   sequential  combinational  leakage   energy_nj      setup     hold
    css_asap7        21.09 (-26.0%)    3.99    8.76        8.34           0.0272    210.2 (-26.0%) +10.1 ps  +8.3 ps
    css_asap7_1180   24.25 (-26.1%)    4.90    10.00       9.35           0.0586    217.9 (-26.1%) +4.6 ps   +10.0 ps
    css_ihp          96.02 (-11.3%)    28.44   49.95       17.63          0.0209    8638 (-11.3%)  +31.4 ps  +73.6 ps

All four check groups passed at every level. On the grade the flow read -40.3 ps after routing with the RVT and LVT
tree (-84.7 ps with RVT alone), sign-off's extraction read -33.7 ps before the ECO and +4.1 ps after its two rounds,
and the Vt recovery then swapped 4,010 cells in 4,030 steps (1,166 SLVT to RVT, 689 SLVT to LVT, 2,175 LVT to RVT) and sign-off read
+4.6 ps. Of the grade's 58.6 uW of leakage, 34.4 uW is SLVT logic and 7.7 uW its LVT clock tree. On ``css_asap7`` the flow read +5.0 ps after routing and -8.7 ps after
Vt recovery, where sign-off reads +10.1 ps. On IHP the flow read -0.752 ns after routing and -38 ps after the ECO's
two rounds. The IHP tree drew 25.66 mW: 1,494 leaves (15.75 mW), 444 inner buffers (7.59 mW), one buffer behind each
of 734 gates (2.09 mW), 45 delay buffers (0.35 mW) and the early reset buffer (0.014 mW).

``signoff run`` on the ``css_asap7`` layout of attempt-2, whose netlist is this candidate's, with ``--only
rtl,equiv,structure,crossings,size,sdc,constrained,exceptions,gatesim`` passed all nine groups: the register check
followed the inferred gates (rtl, 1,158 s) and the bench passed on the synthesized and final netlists, ``test=test_mode``
among the 24 items (gatesim, 1,408 s). These groups were not run at the other levels.

Leakage at the typical corner is 27.2 uW on ``css_asap7`` and 58.6 uW on the grade in sign-off's power check,
against 25 and 48 uW in release 1.2's (23.1 and 46.35 uW in ``make vt-report``), so the leakage target is missed at
both ASAP7 levels. ``make vt-report`` was not run on these layouts, since a rebuilt placement had removed
the routed database before Vt recovery that it compares with.

ci-dry-6: CI at 66b5450
-----------------------

``bash .ci/run`` on a clean clone of 66b5450 beside the lock, with ``CI=true`` and an empty ``HOME``: ``14 passed, 0
failed`` in 686 s, beside the IHP and grade layouts of attempt-3 (load about 15 on the 15-core machine). Not timed
on a quiet machine.

ci-dry-7: CI at 0143f97 on a quiet machine
------------------------------------------

``bash .ci/run`` on a clean clone of 0143f97 beside the lock, with ``CI=true``, an empty ``HOME`` and nothing else
running on the 15-core machine: ``14 passed, 0 failed`` in 575 s (9.6 minutes). The three function steps' mutant
checks took 400 to 460 s each in ci-dry-6, beside the layouts.

whole-1: a whole sign-off run of the candidate at css_asap7
------------------------------------------------------------

``signoff run signoff/css_asap7.toml -j 8`` (without ``--record``) on attempt-3's ``css_asap7`` layout, 19 minutes
beside nothing else::

    SIGNOFF FAIL css_asap7 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    fail power_mw: 21.094, recorded as 28.486 (within 0.57)
    fail synth_cells: 52246, recorded as 57133 (within 1.14e+03)

Every check of the layout passed, DRC on its sample of 36 of 180 windows and IR drop among them (0.65%, 4.6 mV,
against 0.95% in release 1.2), and gate-level simulation with ``test=test_mode`` on both netlists. Only ``record``
failed, on the five figures that the power recovery was meant to move (power, synthesized cells, cell area, timed
endpoints, wire length): ``runs/signoff.csv`` still holds release 1.2's, and the release's ``make signoff`` writes
the new ones with ``--record``. The grade and IHP had no whole run.

closure-5: make signoff at 7638446
----------------------------------

``make signoff`` from a clean clone of 7638446 with an empty build folder (20:28 to 22:56, 148 minutes, from 21:55 on
at nice 10 beside closure-6 and the trials below). All three levels reached their last stage in 36 minutes. Every
part passed::

    css_asap7: SIGNOFF PASS css_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_ihp: SIGNOFF PASS css_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    css_asap7_1180: SIGNOFF PASS css_asap7_1180: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    28 passed, 0 open, 0 failed

Power, slack and leakage of its whole runs and of ``make vt-report``::

    level            power_mw  energy_nj  setup     hold      leakage, power check  leakage, make vt-report
    css_asap7        21.18     211.0      +10.4 ps  +8.3 ps   39.4 uW               35.99 uW
    css_asap7_1180   24.25     217.9      +4.6 ps   +10.0 ps  58.6 uW               54.44 uW
    css_ihp          96.02     8638       +31.4 ps  +73.6 ps  20.9 uW               -

The grade and IHP equal attempt-3. On ``css_asap7`` attempt-3's layout had read 21.09 mW and 27.2 uW of leakage; its
Vt recovery ran before 0143f97, and the cause of the difference was not traced. Release 1.2 had 23.07 and 46.35 uW in
``make vt-report``, so this layout misses the leakage target by 56% and 17%, and it is not the release.

The recovery's log on ``css_asap7`` shows why. Of its 107 rounds, 48 backed a whole batch out after ten passes of
backing out cells by their estimated delay, with paths still up to 134 ps under the margin, and 43 of those were at
the least batch size of 100, where every cell of the batch is marked as never to be tried again, though most of them
had no part in the miss. The flow read +11.12 ps before the recovery and +10.01 ps after, so its 10 ps margin, not the
layout's slack, ended it. On the grade the routed ECO closes setup to its 5 ps margin and the flow read +4.13 ps before
the recovery, so every endpoint was under the recovery's 10 ps margin, where it may not get worse, and no cell on
those paths could step back.

attempt-4: Vt recovery trials on closure-5's databases
------------------------------------------------------

``flow/scripts/vt_recovery.tcl`` with the changes under trial, run in the flow's ``run`` target on closure-5's
databases before recovery (``base`` on ``css_asap7``, ``eco`` on the grade) with the same extraction and 4 threads,
each into a scratch work folder, then ``scripts/vt_mix.tcl`` and ``scripts/vt_mix.py`` (the steps of ``make
vt-report``) on each result. Three changes were judged: the least batch size, backing out every swapped cell on or
beside a path that is still under its margin from the third pass on ("escalating"), and the setup margin::

    trial        level            least batch  back-out    margin  cells changed  flow setup after  leakage uW
    closure-5    css_asap7        100          estimate    10 ps   6,272          +10.01 ps         35.99
    B            css_asap7        100          escalating  10 ps   6,407          +10.05 ps         34.04
    A            css_asap7        10           escalating  10 ps   7,360          +10.04 ps         26.57
    C            css_asap7        1            escalating  10 ps   7,883          +10.04 ps         25.53
    D            css_asap7        10           escalating  5 ps    7,584          +5.01 ps          25.06
    closure-5    css_asap7_1180   100          estimate    10 ps   4,010          +4.23 ps          54.44
    G            css_asap7_1180   10           escalating  10 ps   5,941          +4.10 ps          49.57
    H            css_asap7_1180   10           escalating  5 ps    6,393          +4.26 ps          46.47
    I            css_asap7_1180   1            escalating  5 ps    7,049          +4.20 ps          44.71

The escalating back-out alone (B) gained 2 uW; the small least batch gave the rest. On ``css_asap7`` a 5 ps margin (D)
saves 1.5 uW against A and 0.5 uW against C, for half the setup margin, so ``css_asap7`` keeps 10 ps. On the grade the ECO's own margin of
5 ps lets the cells that the ECO sized up return. Commit 7c8d9cb takes C on ``css_asap7`` and I on the grade: least
batch 1, escalating back-out, and margins of 10 and 5 ps. C ended at round 1,649 after 584 s and I at round 1,825
after 591 s, against 66 s before.

With the least batch at 1, ``css_asap7`` still leaks 25.53 uW against 23.07 uW. Its engines' step loops and front
end come back near release 1.2's figures (3.5 to 3.9 uW a loop and 5.9 uW for the front end, against 3.5 to 3.8 and
5.3 uW in ``runs/2026-12-23-vt-recovery.rst``, whose whole level read 23.07 uW); the rest is spread over the units that the load enables and
inferred gates changed, 0.78 uW of it in the clock tree with its 250 gates (0.08 uW in the gates). In trial C 1.7% of
the cells stay SLVT, against 1.9% there, and the flow's setup stays at +10.04 ps, so the
cells that remain are those whose paths are within the margin.

A trial of the reasoning that the gates' enable paths hold the SLVT cells did not bear out: on closure-5's
``css_asap7`` layout the fan-in cones of the 250 gates' enable pins hold 0.78 uW of its 39.4 uW (power check), and on
the grade 0.83 of 58.6 uW (a scratch session with ``get_fanin`` on each gate's enable, joined with sign-off's
``power/instances.tsv``).

release-probe-1: a project row in tb/pending under --release
------------------------------------------------------------

``signoff run signoff/css_asap7.toml --release -j 4`` on closure-5's ``css_asap7`` layout and record, with a
``tb/pending`` holding one row whose name is no configuration's (``vt-report:css_asap7``), which the command takes as
the project's own: ``SIGNOFF PASS css_asap7: 28 passed``, the record check among them. ``signoff lock`` passed with
the row. This told whether the release could carry the leakage item in ``tb/pending``.

closure-6: make signoff at 7c8d9cb (release 1.3)
-------------------------------------------------

``make signoff`` from a clean clone of 7c8d9cb with an empty build folder (21:54 to 00:18, 2 hours 23 minutes, beside the
tail of closure-5, the trials of attempt-4, release-probe-1 and the release runs below). The whole runs ended::

    css_ihp: SIGNOFF PASS css_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    css_asap7: SIGNOFF PASS css_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_asap7_1180: SIGNOFF PASS css_asap7_1180: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    28 passed, 0 open, 0 failed

The Vt recovery gave the results of trials C and I again, cell for cell (7,883 and 7,049 cells changed), and the
``css_ihp`` layout and figures equal closure-5's. The whole runs' figures, with ``make vt-report`` and
``scripts/slack_margin.py`` (functional mode; setup at the slow corner, hold at the fast one)::

    level            power_mw        energy_nj       leakage  vt-report  setup     within 2%  hold      within 2%
    css_asap7        21.09 (-26.0%)  210.2 (-26.0%)  28.0 uW  25.53 uW   +10.1 ps  301        +8.3 ps   3,821
    css_asap7_1180   24.15 (-26.4%)  217.0 (-26.4%)  48.1 uW  44.71 uW   +4.6 ps   558        +10.0 ps  2,890
    css_ihp          96.02 (-11.3%)  8638 (-11.3%)   20.9 uW  -          +31.4 ps  19         +73.6 ps  2,128

against slack-1's +10.1 ps and 345, +6.9 ps and 478, +20.5 ps and 5 for setup, and +6.6 ps and 2,144, +9.1 ps and
1,626, +80.1 ps and 2,081 for hold. By class (mW, release 1.2 in brackets)::

    level            clock          sequential      combinational
    css_asap7        3.99 (5.26)    8.76 (14.69)    8.34 (8.53)
    css_asap7_1180   4.89 (6.70)    9.95 (16.55)    9.30 (9.56)
    css_ihp          28.44 (22.56)  49.95 (68.15)   17.63 (17.55)

Largest units (``make power-breakdown``, mW, release 1.2 in brackets)::

    css_asap7        engines 4.37 4.36 4.33 (5.21 5.20 5.14), clock tree buffers 3.73 (5.09), front end 1.58 (2.65)
    css_asap7_1180   engines 4.91 4.90 4.84 (5.85 5.90 5.79), clock tree buffers 4.58 (6.48), front end 1.81 (3.00)
    css_ihp          clock tree buffers 25.66 (21.79), engines 16.03 15.58 (18.58 18.28), configuration crossing 8.62 (8.62)

``make clock-report``, ``clk`` arrival at the registers at the slow corner, late, over all registers (release 1.2 in
brackets, closure-4)::

    css_asap7        367.1 to 424.4 ps, spread 57.3 ps (304 to 347 ps, 42 ps)
    css_asap7_1180   365.5 to 413.3 ps, spread 47.9 ps (296 to 348 ps, 53 ps)
    css_ihp          584.6 to 2295.4 ps, spread 1710.7 ps (1.76 to 1.94 ns, 172 ps); 2042.7 to 2295.4 ps in the middle
                     and engine regions, the west region's earliest being the reset synchronizer's output flops

The mutants were 28 of 30 at each level, in control logic 19 of 20 on both ASAP7 levels and 20 of 20 on IHP, and
coverage 99.61% and 98.60% (ASAP7) and 99.64% and 98.60% (IHP). IR drop read 0.65%, 0.78% and 0.07%.

release-4: the release runs at 7c8d9cb
--------------------------------------

``signoff run signoff/LEVEL.toml --release`` in the same clone on closure-6's layouts, with the record that closure-6
wrote and the ``tb/pending`` of the release commit (its one project row, ``vt-report:css_asap7``), each level's run
started as soon as its whole run had passed (``-j 6``, ``-j 5`` and ``-j 4``)::

    SIGNOFF PASS css_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS css_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS css_asap7_1180: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

They took 26, 26 and 28 minutes. With ``--release`` the command leaves out the kit's extra DRC rules on
``css_ihp``, as before. The record check passed at each level.

ci-dry-8: CI at d0e2904
-----------------------

``bash .ci/run`` on a clean clone of d0e2904 beside the lock, with ``CI=true`` and an empty ``HOME``, started with the
machine idle (load 0.00) after the release runs: ``14 passed, 0 failed`` in 855 s (14.3 minutes), under the aim of 20.
It took 280 s more than ci-dry-7 at 0143f97; the steps' times were not compared.
