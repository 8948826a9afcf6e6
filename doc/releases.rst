Releases
========

Every release of Powell-CSS is a commit whose levels ``make signoff`` rebuilt from a clean clone with an empty build
folder, to GDS with their last stages, and judged with a whole sign-off run at each level with ``--record``. The
release runs with ``--release`` then judged the same layouts against that record. Each figure below stands with the
run that made it, and the records of those runs are in ``runs/``. The RTL is frozen at commit 14279a1 for releases
1.0 to 1.2, and release 1.3 changed it at commit 66b5450.

Release 1.0
-----------

Release 1.0 is commit 25cc710 and signs off ``css_asap7`` and ``css_ihp``. ``make signoff`` rebuilt both levels from a
clean clone of commit 8927244, with the Vt recovery of ``css_asap7`` and the ECO of ``css_ihp``, and both whole runs
ended ``SIGNOFF PASS`` (run closure-1). Commit 25cc710 adds their recorded figures (``runs/signoff.csv``) and the
layout pictures and changes no build input. ``make signoff SIGNOFF_RUN_FLAGS=--release`` at 25cc710 on the same
layouts then ended ``SIGNOFF PASS`` at both levels, its record check holding the figures to the recorded ones (run
release-1). The records are in *Closure from a clean checkout (closure-1) and release 1.0 (release-1)*.

.. list-table:: Figures of closure-1 at 8927244 (release 1.0)
   :header-rows: 1
   :widths: 40 22 22 16

   * - Target
     - ``css_asap7``
     - ``css_ihp``
     - Run
   * - Whole sign-off run, every check
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - closure-1
   * - Release run, ``--release``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed, without the kit's extra DRC rules
     - release-1
   * - Sustained cycles per output pixel, at most 3.7 and 5.5
     - 3.33
     - 5.00
     - closure-1, ``test=workload``
   * - Coverage, 90% of lines and branches
     - 99.58% and 98.28%
     - 99.62% and 98.36%
     - closure-1
   * - Mutants, 26 of 30 and 14 of 20
     - 29 and 20
     - 28 and 20
     - closure-1
   * - Setup slack, every mode and corner
     - +10.1 ps
     - +20.5 ps
     - closure-1
   * - Hold slack, every mode and corner
     - +6.6 ps
     - +80.1 ps
     - closure-1
   * - Static IR drop at the SoC's feed points, 2% and 3%
     - 0.95% VDD, 0.76% VSS
     - 0.12% VDD, 0.09% VSS
     - closure-1
   * - Power on the workload, typical corner
     - 28.49 mW
     - 108.26 mW
     - closure-1
   * - Synthesized cells, ceiling 1.5 times 92,000 and 58,000
     - 57,133
     - 80,992
     - closure-1
   * - Utilization after routing
     - 62.2%
     - 58.8%
     - closure-1
   * - ASAP7 Vt mix, at least 35% RVT and at most 25% SLVT
     - 87.8% RVT, 1.8% SLVT
     -
     - closure-1
   * - Leakage at the typical corner, before and after Vt recovery
     - 61.5 uW and 23.1 uW
     -
     - closure-1
   * - ``clk`` arrival at the registers, slow corner, late, and its spread
     - 304 to 347 ps, 42 ps
     - 1.76 to 1.94 ns, 172 ps
     - closure-1
   * - Upset injection, 157 single-copy flips
     -
     - pass
     - closure-1

DRC, LVS and the routing check passed at both levels, and the antenna check on IHP, since the ASAP7 kit has no
antenna rules. Copy spacing, scan shift, the four-state runs and the hand-off views passed too, and the die areas
were 17,104 and 2,662,412 um2 (closure-1).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 14279a1. The last changes before it were those that the first route and the first whole
sign-off run called for: the triplicated valid and order bits of review case S3, the registered upset flags, the
engines' weight chain through the front end's stage, and the upset counts gated after each reset for the four-state
runs. From then on an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

.. list-table:: Outline at RTL freeze, from the targets script on the route-3 layouts
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Utilization at the floorplan
   * - ``css_asap7``
     - 291.924 by 58.59 um
     - 281.124 by 56.43 um
     - 57.99%
   * - ``css_ihp``
     - 3649.44 by 729.54 um
     - 3612.0 by 721.98 um
     - 58.00%

The core was sized for 58% starting utilization from the synthesized netlist with the scan flops swapped in.

Release 1.1
-----------

Release 1.1 is commit 00fa192. It adds the speed grade ``css_asap7_1180``, which hardens the RTL of ``css_asap7`` at
847.0 ps (1.18 GHz) in its outline and pins. ``make signoff`` rebuilt all three levels from a clean clone of commit
a1a483e, with ``css_asap7`` placed first so that the grade could copy its pins, the Vt recovery of both ASAP7 levels
and the ECO of ``css_ihp`` (run closure-3, 4 hours 7 minutes on the 15-core machine). ``css_asap7`` and ``css_ihp``
ended ``SIGNOFF PASS``, and their recorded figures came out byte for byte equal to those of release 1.0.

The grade met its timing at 847.0 ps and its goals, but ended ``SIGNOFF OPEN``. The locked bench writes ``COEF[0]`` in
the first ``hclk`` cycle after a compute reset and expects OKAY, and at 847 ps the resend of the committed set is
already pending then, so the interface's ERROR answer failed ``test=compute_reset`` (review case G5). That run and the
coverage, mutant and netlist runs that repeat it stood in ``tb/pending``, and release 1.1 released ``css_asap7`` and
``css_ihp`` alone. ``signoff run signoff/LEVEL.toml --release`` at 00fa192 on the same layouts ended ``SIGNOFF PASS``
at those two levels (run release-2), and the grade's was not run. The records are in *Release 1.1: closure from a
clean checkout at three levels (closure-3) and the release run (release-2)*.

.. list-table:: Figures of the grade in closure-3 at a1a483e (release 1.1)
   :header-rows: 1
   :widths: 50 30 20

   * - Target
     - ``css_asap7_1180``
     - Run
   * - Whole sign-off run, every check
     - ``SIGNOFF OPEN``, 23 passed, open: bench, coverage, mutants, gatesim
     - closure-3
   * - Bench, twelve runs
     - 11 of 12, ``test=compute_reset`` fails
     - closure-3
   * - Pixel rate, goal of at least 354 Mpixel/s
     - 354.5 Mpixel/s at 3.33 cycles per pixel
     - closure-3, ``goals``
   * - Setup and hold slack, every mode and corner
     - +6.9 ps and +9.1 ps
     - closure-3
   * - Static IR drop at the SoC's feed points
     - 1.02% VDD, 0.86% VSS
     - closure-3
   * - Power on the workload, typical corner
     - 32.81 mW
     - closure-3
   * - Synthesized cells
     - 60,683
     - closure-3, ``size``
   * - Utilization at the floorplan (ceiling 84%), and after routing
     - 59.48% and 63.6%
     - closure-3
   * - ASAP7 Vt mix
     - 84.1% RVT, 2.7% SLVT
     - closure-3
   * - Leakage at the typical corner, before and after Vt recovery
     - 86.37 uW and 46.35 uW
     - closure-3, ``make vt-report``
   * - ``clk`` arrival at the registers, slow corner, late, and its spread
     - 296 to 348 ps, 53 ps
     - closure-3, ``make clock-report``
   * - Drop-in for ``css_asap7``: die, 219 signal and 2 supply pins, grid
     - pass, on the DEFs and the abstracts
     - closure-3

The grade keeps the core of ``css_asap7`` (5,206 sites by 209 rows), and its utilization at the floorplan is from the
floorplan check of closure-3. ``make ci`` took 8.6 minutes from a clean clone of a1a483e on the earlier machine with
nothing else running (ci-dry-1), and 16.8 minutes on the 15-core machine at fc6e853 (ci-dry-4).

Release 1.2
-----------

Release 1.2 is commit c6355c2 and signs off all three levels. ``make signoff`` rebuilt them from a clean clone of that
commit, to GDS with the Vt recovery of both ASAP7 levels and the ECO of ``css_ihp``, and ran a whole sign-off run at
each level with ``--record`` and every own check, view and view check (run closure-4, 4 hours 10 minutes on the
15-core machine). ``css_asap7``, ``css_ihp`` and ``css_asap7_1180`` ended ``SIGNOFF PASS``. The final DEFs and
netlists are the same files as those of a build from the same layout inputs at e7257f7 made earlier that day, and the
recorded figures (``runs/signoff.csv``) came out byte for byte equal to closure-3's, so the record needed no change and
the figures of release 1.1 hold. ``signoff run signoff/LEVEL.toml --release`` on the same layouts then ended
``SIGNOFF PASS`` at all three levels (run release-3). The records are in *The coefficient write after a compute reset:
cause, specification and bench (reset-cause-1 to reset-function-1)*.

Release 1.2 changes no RTL and no input of a layout. It specifies the response to a coefficient or ``CTRL`` write just
after a compute reset, which the bench of release 1.1 expected to be OKAY and which at the grade's period was the
ERROR of a resend (review case G5). The compute reset sets the set-missing flag at its fifth ``clk`` edge, the fabric
side sees it two ``hclk`` edges later on ASAP7 and six on IHP, and the resend then starts, so the outcome depends on
the reset's length and the phase of the two clocks. Swept over 16 phases at the minimum length, the write is refused
at 9 of them at 847 ps, 6 at 941.2 ps and none on IHP, each as that count gives (reset-cause-1).

The minimum length of ``rst_n`` stays at 4 ``clk`` and 3 ``hclk`` cycles. Beside it each product now has a resend
length, 5 ``clk`` plus 3 ``hclk`` cycles on ASAP7 (12.21 ns for ``css_asap7``, 11.74 ns for the grade) and 5 ``clk``
plus 11 ``hclk`` cycles on IHP (175.24 ns), derived edge by edge in *Powell-CSS design plan* (Reset lengths). From
that length on, a write in the first ``hclk`` cycle after the release gets ERROR, and between the two lengths either
outcome can occur (*Powell-CSS interface*, Resets and Requests that meet). Software waits for
``STATUS.COMMIT_PENDING`` to read 0 after a compute reset before it writes coefficients, and after a reset shorter
than the resend length first lets the difference pass (*Powell-CSS integration notes*, Resets).

The bench checks every first-cycle write with its read-back, sweeps the phase at both lengths at each level's period,
resets over a commit's whole handshake and from random start states, and is seen to fail on a register file that
takes a ``COEF`` write while a commit is pending and on a resend length one ``hclk`` cycle short
(``make bench-reset-fault``). ``make upset`` adds an upset during a reset of the IHP resend length, seen to fail two
cycles short (``make upset-resend-fault``). ``tb/pending`` was removed, since nothing was open.

.. list-table:: Figures of closure-4 at c6355c2 that differ from release 1.1
   :header-rows: 1
   :widths: 34 17 17 17 15

   * - Target
     - ``css_asap7``
     - ``css_ihp``
     - ``css_asap7_1180``
     - Run
   * - Whole sign-off run, every check
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 27 passed
     - closure-4
   * - Release run, ``--release``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed, without the kit's extra DRC rules
     - ``SIGNOFF PASS``, 28 passed
     - release-3
   * - Bench, twelve runs, bit-exact against the model
     - pass
     - pass
     - pass
     - closure-4
   * - Coverage, 90% of lines and branches
     - 99.58% and 98.28%
     - 99.62% and 98.36%
     - 99.58% and 98.28%
     - closure-4
   * - Mutants, 26 of 30 and 14 of 20
     - 28 and 20
     - 28 and 20
     - 28 and 20
     - closure-4

``make ci`` took 29.9 minutes at c6355c2 with the longer reset runs of the bench, beside ``make signoff`` (ci-dry-5).
Release 1.2 ran ``signoff run --release`` at each level by hand on the layouts of its ``make signoff``, each as soon as
that level's whole run had passed, instead of ``make signoff SIGNOFF_RUN_FLAGS=--release``.

Release 1.3
-----------

Release 1.3 recovers power at the same clocks, throughput, outline, pins, feed points and Vt limits, and signs off all
three levels. Registers that hold in most cycles get load enables in the RTL, the engines keep each pixel's target
and offsets in a slot store instead of rotating them every cycle, synthesis infers a clock gate (test pin on
``scan_en``) for every bank of 8 to 64 such bits, the clock distribution builds a tree behind every gate, and the Vt
recovery returns more cells to RVT. The RTL changed at commit 66b5450, each change with the figure of the breakdown
that it moves: load enables, the engines' slot store and the product parameter ``COEFFICIENT_RELOAD``.
*Powell-CSS design plan* (Power) has the breakdown by class, unit and register group and the causes, and *Power
recovery: breakdown and attempts (power-1 onwards)* has release 1.2's breakdown (power-1), each attempt, the
release's ``make signoff`` (closure-6) and its release runs (release-4).

``make signoff`` rebuilt the three levels from a clean clone of commit 7c8d9cb, to GDS with the Vt recovery of both
ASAP7 levels and the ECOs of the grade and ``css_ihp``, and ran a whole sign-off run at each level with ``--record``
and every own check, view and view check (run closure-6, 2 hours 23 minutes on the 15-core machine, beside other
runs). All three levels ended ``SIGNOFF PASS``. ``signoff run signoff/LEVEL.toml --release`` on the same layouts,
with the record and the ``tb/pending`` of the release commit, then ended ``SIGNOFF PASS`` at all three (run
release-4), each run by hand as soon as that level's whole run had passed. Release 1.3 is commit d0e2904, which adds
that record, ``tb/pending`` and these figures. Its layout inputs are those of 7c8d9cb.

.. list-table:: Power on the workload at the typical corner, release 1.2 (closure-4) against release 1.3 (closure-6)
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - Power
     - 28.49 to 21.09 mW (-26.0%)
     - 32.81 to 24.15 mW (-26.4%)
     - 108.26 to 96.02 mW (-11.3%)
   * - Clock network
     - 5.26 to 3.99 mW
     - 6.70 to 4.89 mW
     - 22.56 to 28.44 mW
   * - Sequential
     - 14.69 to 8.76 mW
     - 16.55 to 9.95 mW
     - 68.15 to 49.95 mW
   * - Combinational
     - 8.53 to 8.34 mW
     - 9.56 to 9.30 mW
     - 17.55 to 17.63 mW
   * - Energy of the workload
     - 283.9 to 210.2 nJ (-26.0%)
     - 294.8 to 217.0 nJ (-26.4%)
     - 9739 to 8638 nJ (-11.3%)
   * - Leakage, ``make vt-report``, target: not above release 1.2
     - 23.07 to 25.53 uW (missed)
     - 46.35 to 44.71 uW
     -
   * - Leakage in the power check
     - 25 to 28 uW
     - 48 to 48 uW
     - 19 to 21 uW
   * - Setup slack, worst, and endpoints within 2% of the period (slow corner)
     - +10.1 to +10.1 ps, 345 to 301
     - +6.9 to +4.6 ps, 478 to 558
     - +20.5 to +31.4 ps, 5 to 19
   * - Hold slack, worst, and endpoints within 2% of the period (fast corner)
     - +6.6 to +8.3 ps, 2,144 to 3,821
     - +9.1 to +10.0 ps, 1,626 to 2,890
     - +80.1 to +73.6 ps, 2,081 to 2,128

The slack rows are the functional mode's, from ``scripts/slack_margin.py`` on the whole runs' timing tables (runs
slack-1 and closure-6). 2% of the period is 18.8 ps on ``css_asap7``, 16.9 ps on the grade and 114 ps on IHP. The
recovery left the worst setup slack of ``css_asap7`` where it was and spent 2.3 ps of the grade's. At the fast corner
more hold paths now lie within 2% of the period at every level, while the worst hold slack rose on both ASAP7 levels.

For the encoder SoC each ``css_asap7`` instance draws 21.1 mW instead of 28.5 mW on the workload (63.3 mW for three),
and the grade 24.1 mW instead of 32.8 mW. The spacecraft camera's ``css_ihp`` draws 96.0 mW instead of 108.3 mW.
Clocks, throughput (3.33, 5.00 and 3.33 cycles per pixel), outline, pins, feed points, layers and the Vt limits are
unchanged. The clock latency at the registers rose with the gates and the trees behind them, and the hand-off views
carry the new latency (*Powell-CSS integration notes*).

.. list-table:: Figures of closure-6 at 7c8d9cb (release 1.3), RTL of commit 66b5450
   :header-rows: 1
   :widths: 30 17 17 19 17

   * - Target
     - ``css_asap7``
     - ``css_ihp``
     - ``css_asap7_1180``
     - Run
   * - Whole sign-off run, every check
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 27 passed
     - closure-6
   * - Release run, ``--release``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed, without the kit's extra DRC rules
     - ``SIGNOFF PASS``, 28 passed
     - release-4
   * - Compute clock
     - 1.0625 GHz, 941.2 ps
     - 175 MHz
     - 1.1806 GHz, 847.0 ps
     -
   * - Sustained cycles per output pixel, at most 3.7, 5.5 and 3.7
     - 3.33
     - 5.00
     - 3.33
     - closure-6, bench run ``test=workload``
   * - Pixel rate, goal of at least 354 Mpixel/s for the grade
     - 319.1 Mpixel/s
     -
     - 354.5 Mpixel/s
     - closure-6, ``goals``
   * - Bench, twelve runs, bit-exact against the model
     - pass
     - pass
     - pass
     - closure-6, and in CI
   * - Coverage, 90% of lines and branches
     - 99.61% and 98.60%
     - 99.64% and 98.60%
     - 99.61% and 98.60%
     - closure-6, and in CI
   * - Mutants, 26 of 30 and 14 of 20
     - 28 and 19
     - 28 and 20
     - 28 and 19
     - closure-6, survivors in *Verification* (Mutants)
   * - Setup slack, every mode and corner, extracted, 5% OCV
     - +10.1 ps
     - +31.4 ps
     - +4.6 ps
     - closure-6
   * - Hold slack, every mode and corner
     - +8.3 ps
     - +73.6 ps
     - +10.0 ps
     - closure-6
   * - Static IR drop at the SoC's feed points, 2% and 3%
     - 0.65% VDD, 0.64% VSS
     - 0.07% VDD, 0.07% VSS
     - 0.78% VDD, 0.69% VSS
     - closure-6
   * - Power on the workload, typical corner
     - 21.09 mW
     - 96.02 mW
     - 24.15 mW
     - closure-6
   * - DRC, LVS, routing, antenna
     - pass, pass, pass, no antenna rules
     - pass, pass, pass, pass
     - pass, pass, pass, no antenna rules
     - closure-6
   * - Die area, at most 17,190 and 2,676,000 um2
     - 17,104 um2
     - 2,662,412 um2
     - 17,104 um2, the die of ``css_asap7``
     - closure-6, ``goals``
   * - Drop-in for ``css_asap7``: die, 219 signal and 2 supply pins, grid
     -
     -
     - pass, on the DEFs and the abstracts
     - closure-6, ``make check-dropin`` and ``make check-dropin-views``
   * - Upset injection, single-copy flips, review cases S3, S4, C3 and P2, and the ``UPSET`` interrupt
     -
     - pass
     -
     - closure-6 ``make upset``, and in CI
   * - Copies of a protected bit at least 10 um apart (review case S6)
     -
     - pass
     -
     - closure-6, ``make check-tmr``
   * - Synthesized cells, ceiling 1.5 times 92,000 and 58,000
     - 52,246
     - 75,590
     - 52,248
     - closure-6, ``size``
   * - Utilization at the floorplan, and after routing
     - 56.69% and 63.7%
     - 57.33% and 60.5%
     - 56.87% (ceiling 84%) and 64.7%
     - closure-6, ``placement`` and ``make targets``
   * - Signal layers, M1 to M7 and Metal1 to Metal5, grid on TopMetal1
     - M2 to M7, grid to M9
     - Metal2 to Metal5, grid to TopMetal1
     - M2 to M7, grid to M9
     - closure-6, ``routing``
   * - ASAP7 Vt mix, at least 35% RVT and at most 25% SLVT
     - 88.8% RVT, 1.7% SLVT
     -
     - 85.0% RVT, 2.3% SLVT
     - closure-6, ``make targets`` and ``make vt-report``
   * - Leakage at the typical corner, before and after Vt recovery
     - 55.17 uW and 25.53 uW
     -
     - 75.00 uW and 44.71 uW
     - closure-6, ``make vt-report``
   * - Step loop, at most 8 and 6 cycles
     - 8
     - 6
     - 8
     - ``make targets``
   * - ``clk`` arrival at the registers, slow corner, late, and its spread
     - 367 to 424 ps, 57 ps
     - 0.58 to 2.30 ns, 1,711 ps, with the reset synchronizer's output flops ahead of the west tap; 2.04 to 2.30 ns
       in the middle and engine regions
     - 366 to 413 ps, 48 ps
     - closure-6, ``make clock-report``
   * - Scan shift through all eight chains of the final netlist
     - pass
     - pass
     - pass
     - closure-6, ``make scan-flush``
   * - No unknown control output after reset, four-state, RTL and final netlist
     - pass
     - pass
     - pass
     - closure-6, ``make xcheck``
   * - Hand-off views and their checks
     - pass
     - pass
     - pass
     - closure-6, ``make views`` and ``make check-views-fault``

The command's DRC check runs the kit's deck on a sample of windows (36 of the die's 180 on ASAP7) and says so in
its report. The levels are flat, so there is no flat-timing script across a hierarchy.

``make ci`` took 11.4 minutes at 66b5450 beside two layout runs (ci-dry-6), 9.6 minutes from a clean clone of 0143f97
with nothing else running (ci-dry-7), and 14.3 minutes at d0e2904 (ci-dry-8).

Speed grade in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``css_asap7_1180`` takes the slot of ``css_asap7`` in the encoder SoC with no change to its floorplan: the same die,
pins, grid and feed points, checked on the DEFs and the abstracts. What changes for the SoC is the period of ``clk`` and
its neighbours on it (847.0 ps), the clock latency that the Liberty views give (``clk`` 323 to 380 ps at the slow corner
and 176 to 230 ps at the fast one, against 311 to 391 and 171 to 231 ps on ``css_asap7``), and the leakage (44.71 uW
against 25.53 uW an instance after Vt recovery), all in *Powell-CSS integration notes* (Speed grade css_asap7_1180).
Its budget, the starting utilization ceiling of 84% and the clock balance are in *Powell-CSS design plan* (Speed grade
css_asap7_1180), and its review cases G1 to G5 in *Design review*. It met its timing at the first attempt with no RTL
change. Release 1.1 left it open on a bench run whose expectation the specification did not support, and releases 1.2
and 1.3 sign it off.

Open items at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Leakage of ``css_asap7`` at the typical corner is 25.53 uW in ``make vt-report``, above release 1.2's 23.07 uW,
  which the release 1.3 target does not allow, and it stands in ``tb/pending``. The Vt recovery ends at its 10 ps
  setup margin, and the LVT and SLVT cells that stay are spread over the units that the load enables and gates
  changed (attempt-4). A 5 ps margin gave 25.06 uW. It was not taken, since it halves the setup margin for 0.5 uW.
- IHP's power fell by 11.3%, with its clock network 5.9 mW above release 1.2 (28.44 against 22.56 mW), because each
  gate's branch is balanced against the rest of its part by buffers that switch in every cycle. An unbalanced trial
  drew 91.48 mW but missed setup at 219 endpoints (attempt-2).
- Two mutants survive on both ASAP7 levels. The dispatcher's round-robin choice (``css_dispatch.sv``, line 169) swaps
  the next engine after a wrap, and every beat stays bit-exact. A check of the engine order through the gate probes
  caught it in none of 90 sparse stripes (dispatch-probe-1), and was not added. The engine's entry target load
  condition stuck at 1 (``css_engine.sv``, line 159) only loads a register that no one reads in those cycles. The
  bench is held at release 1.2 in this release (*Verification*, Mutants).
- No run makes an upset during a compute reset that also meets the end of a commit, the case for which the IHP
  resend length counts both allowances together (*Verification*, Not covered).
- The ``clk`` arrival spread at the slow corner is 57 ps on ``css_asap7`` and 48 ps on the grade (42 and 53 ps in
  release 1.2), and 253 ps on IHP over the middle and engine regions (172 ps), since each gate and the tree behind it
  add delay that the tree builder balances coarsely. On IHP the reset synchronizer's output flops hang on the trunk
  ahead of the west tap, 1.5 ns before the other registers, which the Liberty view's minimum clock tree path shows.
- The grade's clock tree is held to RVT and LVT cells and leaks 7.32 uW of its 44.71 uW. An all-RVT tree was not
  tried (review case P5).
- The IHP flow read the routed layout of release 1.2 before its ECO 66 ps below sign-off, 6 ps outside the aim of
  60 ps (*Closure from a clean checkout (closure-1) and release 1.0 (release-1)*, *Sign-off's corners in the IHP
  flow*). That comparison was not remade on the release 1.3 layout, where the flow read -0.752 ns after routing
  (attempt-3) and sign-off +31.4 ps after the ECO.
- The setup margins are +31.4 ps on IHP after the ECO, +10.1 ps on ``css_asap7`` and +4.6 ps on the grade, and the
  ASAP7 hold margins +8.3 and +10.0 ps.
- The ASAP7 DRC check ran the deck on 36 of the die's 180 windows at each ASAP7 level, as the command samples them.
- Density is not checked at any level, and the IHP metal fill is not meant to meet the kit's density rules
  (*Powell-CSS integration notes*, Fill and density).
- The wrap of ``STRIPES`` at 32 bits and the saturation of ``UPSETS`` are not covered by any run (*Verification*).

Release 1.4
-----------

Release 1.4 is functional ECO 1 on the final layouts of release 1.3 at all three levels. The chips are not rebuilt.
The RTL, bench and scripts of release 1.3 stay as released, so make still rebuilds release 1.3, and the ECO's changes
to the RTL and the bench stand as patches in ``eco/`` that ``make eco1-src`` applies to a copy in ``build/eco1/src/``.
``make LEVEL-eco1`` makes the edits on the level's final database (after the Vt recovery on ASAP7 and after the
timing ECO on IHP), places and routes only the new cells and repairs by sizing. ``signoff/LEVEL_eco1.toml`` judges
the result with the same locked limits, a ``[frozen]`` table against the release 1.3 database, and equivalence
against the patched RTL. The ECO is held to every target of release 1.3.

It fixes the faults that the review of the released RTL showed (*Design review*, Released RTL and functional ECO 1):

- A framing case after a compute reset or after ``hresetn`` could leave ``IRQ_STATUS.FRAMING`` clear, and on IHP
  ``UPSET`` likewise for ``UPSETS[15:0]``, because the fabric side raised the event only when a snapshot's count was
  greater than its own copy (E1). The compute side now marks each rise of a count, the mark travels with the next
  snapshot, and the fabric side sets the event from it.
- On ``css_ihp`` an upset in an idle engine was corrected one edge late and counted twice, also when it landed after
  the gate had sampled its enable (E2, E6). The engine's gate now also opens on the disagreement of its triplicated
  state, and its upset flag runs on the gated clock. The ASAP7 netlists do not change for this.
- ``STATUS.SET_MISSING`` can read 0 in the first five ``hclk`` cycles after both resets on IHP (E3). This is a
  correction of the specification alone, and its test passes on release 1.3 too (E8).
- A case just before a compute reset can be lost with its count. The interface now gives that window for each
  product, and the bench checks the cases outside it (E7).

The ECO's whole sign-off runs (eco1-signoff-1) judged the layouts that commit 5440b9e's scripts made from closure-6's
final databases, and all three ended ``SIGNOFF PASS``: ``css_asap7_eco1`` and ``css_asap7_1180_eco1`` with 28 checks
passed, ``css_ihp_eco1`` with 29. ``make signoff`` did not run from a clean clone for this release, and ``signoff run
--release`` did not run at the six configurations.

.. list-table:: Functional ECO 1 against release 1.3 (eco1-signoff-1 and closure-6)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - Cells added, removed, resized and moved
     - 277, 56, 4, 0
     - 269, 56, 3, 0
     - 1,184, 653, 1, 0
   * - Nets routed again
     - 626
     - 609
     - 3,604
   * - Worst setup, release 1.3 and ECO
     - +10.1 and +10.1 ps
     - +4.6 and +4.6 ps
     - +31.4 and +27.9 ps
   * - Worst hold, release 1.3 and ECO
     - +8.3 and +8.3 ps
     - +10.0 and +10.0 ps
     - +73.6 and +73.5 ps
   * - Power on the workload
     - 21.09 and 21.10 mW
     - 24.15 and 24.16 mW
     - 96.02 and 96.34 mW
   * - Leakage at the typical corner (``make vt-report``)
     - 25.53 and 25.63 uW
     - 44.71 and 44.84 uW
     -
   * - Static IR drop, VDD
     - 0.65% and 0.65%
     - 0.78% and 0.78%
     - 0.07% and 0.08%

On IHP the worst setup path is the upset count's top bit, whose enable logic the new pending flag also reads. The ECO's
record in ``runs/`` has the failed steps on the way, the figures of each check and what went unchecked.

Release 1.5
-----------

Release 1.5 lays every level out anew from one RTL, which holds functional ECO 1's changes of release 1.4 and two
sums that now carry their rounding constant (*Design review*, Chroma saturation):

- A decimated chroma sample whose rounded value was 1024 came out as 0 at every level of releases 1.0 to 1.4, and the
  luma chosen with it was wrong too: full-scale red gave Cr = 0 and Y' 0x25C for 0x10D (S1). It now saturates at
  1023. The bench tests ``saturation`` and ``chroma_random`` fail on release 1.4's decimator and pass on this RTL
  (saturation-tests-1).
- The upsampler's count of the columns that an odd row's pixel needs wrapped at column 31 (S2). No output changed.

The bench and its cases stay as released, and ``make bench-src`` applies ``eco/eco1_tests.patch`` and
``eco/saturation_tests.patch`` to the copy that every level's design file names. ECO 1's scripts and configurations
stay in the tree as they ran at commit e00faf7 and are not part of the build or CI. The locked limits now plan the
specification's 46,000 and 29,000 cells, and ``css_ihp`` misses its size check (size-1), which ``tb/pending`` lists.

The flow changed in three places to lay out this RTL, whose synthesis leaves 1,062 more register bits without a clock
gate than release 1.3's (2,022 against 960), the engines' among them. The setup repair leaves the paths from the test
controls alone, which sign-off holds constant in every mode. ``css_asap7`` takes the routed timing ECO that the grade
and ``css_ihp`` take. Clock buffers join the region of their loads before the repair after the tree, since the tree
builder had put the engines' buffers up to 130 um from their loads.

``make signoff`` on a clean clone of a0eedff (closure-7) ended ``SIGNOFF OPEN`` on ``css_ihp``, with every check
passed but the size check, and ``SIGNOFF FAIL`` on ``css_asap7`` on clock slew. After the clock buffer step (commit
4ac5334) the two ASAP7 levels were laid out again in closure-7's build folder and judged by whole runs with
``--record`` (closure-8), and the project's own checks ran on all three levels. ``css_ihp`` laid out at 4ac5334 from
another clean clone gave the same database, DEF and netlist as closure-7, and a GDS that differs only in its date
fields (ihp-rebuild-1). ``make signoff`` has not run as a whole at the final commit, and ``signoff run --release``
has not run.

.. list-table:: Release 1.5 against release 1.4 (closure-8 and closure-7 against eco1-signoff-1)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - Whole sign-off run
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF OPEN``, port skew, 26 passed
     - ``SIGNOFF OPEN``, size, 27 passed
   * - Worst setup, release 1.4 and 1.5
     - +10.1 and +10.1 ps
     - +4.6 and +5.1 ps
     - +27.9 and +497 ps
   * - Worst hold, release 1.4 and 1.5
     - +8.3 and +10.2 ps
     - +10.0 and +10.0 ps
     - +73.5 and +58.9 ps
   * - Power on the workload
     - 21.10 and 24.56 mW
     - 24.16 and 28.62 mW
     - 96.34 and 104.72 mW
   * - Static IR drop, VDD
     - 0.65% and 0.86%
     - 0.78% and 0.98%
     - 0.08% and 0.08%
   * - Synthesized cells
     - 54,209 and 54,034
     - 54,373 and 54,440
     - 76,243 and 76,279
   * - Coverage, lines and branches
     - 99.61% and 98.60%, 99.61% and 98.95%
     - 99.61% and 98.60%, 99.61% and 98.95%
     - 99.64% and 98.60%, 99.64% and 98.95%

The record of these runs in ``runs/`` has the failed steps on the way and what went unchecked.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, constraints and netlists and builds the clock trees of both ASAP7 levels anew
(*Powell-CSS design plan*, Gates that synthesis infers):

- The first clock buffer behind each clock gate stands beside its gate. In release 1.5 it stood at the centre of its
  own loads, so each inferred gate drove 17 to 19 um of wire, and the grade's packer output registers came 44.7 ps
  after the mean clock arrival at the slow corner, over the port skew limit of 42.35 ps (tree-diag-1).
- The ``hclk`` port of ``css_asap7`` drives one root buffer, where the tree builder had left four loads on it. The slow
  model's ``hclk`` minimum period, which the model gives at the pin's largest transition, read 0.9421 ns against the
  design's 0.9159 ns, over the views check's 1% (views-diag-1).

``css_ihp``'s clock buffers all lie in their regions and its settings name no root buffer, so it builds release 1.5's
layout again: the same DEF and netlist as closure-7. ``make signoff`` ran as a whole on a clean clone of 499bbc7 with
an empty build folder (closure-9). ``signoff run --release`` has not run.

.. list-table:: Release 1.6 against release 1.5 (closure-9 against closure-8)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
   * - Whole sign-off run
     - ``SIGNOFF PASS``, 27 passed, in both
     - ``SIGNOFF OPEN`` on port skew, 26 passed; ``SIGNOFF PASS``, 27 passed
   * - ``clk`` port registers from the mean, slow corner
     - 30.4 and 28.2 ps (at most 47.1)
     - 44.7 and 29.1 ps (at most 42.35)
   * - Worst setup
     - +10.1 and +10.1 ps
     - +5.1 and +5.1 ps
   * - Worst hold
     - +10.2 and +10.1 ps
     - +10.0 and +10.2 ps
   * - ``clk`` spread at the slow corner (``make clock-report``)
     - 126.3 and 124.1 ps
     - 164 and 104.3 ps
   * - Views check, largest difference at the slow corner
     - 1.05% (``hclk`` minimum period) and 0.135% (``clk`` minimum period)
     - 0.145% and 0.093%
   * - Power on the workload
     - 24.56 and 24.49 mW
     - 28.62 and 28.67 mW
   * - Static IR drop, VDD
     - 0.86% and 0.91%
     - 0.98% and 0.99%
   * - Leakage after Vt recovery, typical corner
     - 23.27 and 23.04 uW
     - 31.69 and 32.03 uW

The record of these runs in ``runs/`` has the failed runs, the diagnosis and what went unchecked.
