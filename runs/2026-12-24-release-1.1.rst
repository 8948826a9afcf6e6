Release 1.1: closure from a clean checkout at three levels (closure-3) and the release run (release-2)
======================================================================================================

closure-2: cut off
------------------

The first ``make signoff`` at a1a483e, in a clean clone with an empty build folder, was cut off when the machine
stopped while the IHP whole run went. It gave no verdict, and its build folder was lost with the machine. Nothing
from it is used here.

ci-dry-1 and ci-dry-2: CI from a clean clone
--------------------------------------------

``bash .ci/run`` on a clean clone of a1a483e beside the lock, with ``CI=true`` and an empty ``HOME``: on the earlier
machine with nothing else running it ended ``14 passed, 0 failed`` in 513 s (ci-dry-1), and on this machine beside
closure-3's layouts in 1,262 s, with the same line (ci-dry-2).

closure-3: make signoff at a1a483e
----------------------------------

``make signoff`` rebuilt all three levels from a clean clone of commit a1a483e with an empty build folder:
synthesis, layout with the clock trunk, ``css_asap7`` placed first so that the grade could copy its pins, the three
layouts side by side, the Vt recovery of both ASAP7 levels and the two IHP ECO rounds, a whole sign-off run at each
level with ``--record``, one at a time, the project's own checks, the hand-off views with their checks, the drop-in
checks and the clock report. Its log ends::

    css_asap7: SIGNOFF PASS css_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_ihp: SIGNOFF PASS css_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    css_asap7_1180: SIGNOFF OPEN css_asap7_1180 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    open part: run-css_asap7_1180
    24 passed, 1 open, 0 failed

``make signoff`` took 4 hours 7 minutes on the 15-core machine, with the CI run ci-dry-2 beside its layouts and the
first release run beside its last parts. The three layouts were ready 47 minutes after the start (synthesis to GDS about
20 minutes a level on four threads, then the Vt recovery of each ASAP7 level and the ECO rounds of ``css_ihp``, most of
them in sign-off's extraction). The whole runs took 43 minutes (``css_asap7``), 38 minutes (``css_asap7_1180``) and
101 minutes (``css_ihp``, of which the kit's extra DRC rules took most), and the parts after them 34.
Up to 23 GB of the 47 GB were in use.

``css_asap7`` and ``css_ihp`` gave every figure of closure-1, and the recorded ``runs/signoff.csv`` rows of both came
out byte for byte equal to those of release 1.0. Their layout pictures came out byte for byte equal to the committed
ones. The IHP ECO again changed 207 and then 696 cells.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_ihp``
     - ``css_asap7_1180``
   * - Verdict
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF OPEN``, 23 passed; open: bench, coverage, mutants, gatesim
   * - Setup, slow corner
     - +10.1 ps
     - +20.5 ps
     - +6.9 ps (dispatcher, ``difference_blue`` to ``high_green_u``)
   * - Hold, fast corner
     - +6.6 ps
     - +80.1 ps
     - +9.1 ps (front end, scan input of ``signal_q``)
   * - Static IR drop, VDD and VSS
     - 0.95% and 0.76%
     - 0.12% and 0.09%
     - 1.02% and 0.86% (limit 2%)
   * - Power on the workload, typical corner
     - 28.49 mW
     - 108.26 mW
     - 32.81 mW
   * - Goals
     - 3.33 cycles per pixel, 17,104 um2
     - 5.00 cycles per pixel, 2,662,412 um2
     - 3.33 cycles per pixel, 17,104 um2, 354.55 Mpixel/s (at least 354)
   * - Port registers from the mean, ``clk``, at most
     - 18.2 ps
     - 81.3 ps
     - 21.6 ps (limit 42.4 ps)
   * - DRC
     - pass, 36 of 180 windows sampled
     - pass, whole deck with the kit's extra rules, density not checked
     - pass, 36 of 180 windows sampled

The grade's open items are the four rows of ``tb/pending``, each judged as listed::

    OPEN  bench        15 of 16 items passed, 1412 s
            fail run/test=compute_reset: BENCH FAIL, after: ERROR 7815.334 ns [compute_reset] access in the first
            cycle after the compute reset refused
    OPEN  coverage     1 of 2 items passed, 59 s
    OPEN  mutants      0 of 1 items passed, 1666 s
    OPEN  gatesim      22 of 24 items passed, 2075 s
    SIGNOFF OPEN css_asap7_1180 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable:
    frozen, macros, antenna, rebuilt, levels, faults, record

Speed grade, stage by stage
---------------------------

The grade's flow at each stage of closure-3, at the slow corner in the functional mode unless the column says
otherwise, with the pins of ``css_asap7``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - placement, ideal clocks
     - -65.2 ps (-2.98 ns in all)
     -
     -
   * - after the tree and its repair
     - +2.7 ps
     - +17.5 ps
     - +4.6 ps
   * - global routing
     - +2.4 ps
     - +22.5 ps
     - +10.1 ps
   * - detailed routing
     - -0.3 ps
     - +22.3 ps
     - +9.3 ps
   * - after Vt recovery, the flow's own extraction
     - -8.7 ps
     - +25.7 ps
     - +9.3 ps
   * - after Vt recovery, sign-off
     - +6.9 ps
     - +25.2 ps
     - +9.1 ps

The flow's own extraction reads the recovered layout 15.6 ps below sign-off, as on ``css_asap7`` (17.3 ps in
closure-1). The Vt recovery swapped 10,051 cells (6,342 LVT to RVT, 1,755 SLVT to LVT, 1,954 SLVT to RVT) and moved
none. ``make vt-report-css_asap7_1180``, in the views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT, LVT, SLVT by count
     - 71.6%, 20.0%, 8.3%
     - 84.1%, 13.2%, 2.7%
   * - RVT, LVT, SLVT by area
     - 72.9%, 20.4%, 6.7%
     - 82.4%, 14.7%, 2.9%
   * - Leakage, typical corner
     - 86.37 uW
     - 46.35 uW (``css_asap7``: 23.08 uW)
   * - Engines' step loops, SLVT by count
     - 8.4% to 9.0%
     - 2.6% to 3.2%
   * - Clock tree, 500 cells, LVT and SLVT by count
     - 56.8% and 42.8%, 12.00 uW
     - unchanged

The grade's clock tree is built of LVT and SLVT buffers, and leaks 12.0 of the 46.35 uW, where the tree of
``css_asap7`` (445 cells) is all RVT and leaks 0.2 uW. The tree builder aimed at a slew of 33.1 ps at the grade's
registers against 37.5 ps on ``css_asap7`` and chose the buffers itself; the Vt recovery leaves clock cells alone. An
RVT buffer list for the tree was not tried.

Clock
-----

``make clock-report`` on the final layouts with the whole runs' extraction gave ``css_asap7`` and ``css_ihp`` the
figures of closure-1. The grade's, in ps:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Slow, min to max
     - Slow spread
     - Fast, min to max
     - Fast spread
   * - west
     - 366
     - 295.7 to 297.6
     - 1.9
     - 171.5 to 175.2
     - 3.7
   * - middle
     - 6,411
     - 303.4 to 320.6
     - 17.2
     - 179.2 to 199.0
     - 19.8
   * - engine 0
     - 1,515
     - 316.6 to 348.3
     - 31.7
     - 202.8 to 220.3
     - 17.5
   * - engine 1
     - 1,467
     - 308.9 to 341.6
     - 32.7
     - 199.1 to 218.5
     - 19.3
   * - engine 2
     - 1,515
     - 314.2 to 328.1
     - 13.9
     - 204.0 to 211.5
     - 7.5
   * - all
     - 11,274
     - 295.7 to 348.3
     - 52.6
     - 171.5 to 220.3
     - 48.8

These are the figures of grade-clock-1's trimmed layout. The ten worst setup paths at the slow corner have 29.3 to
37.3 ps of common clock, and the nine of the ten worst hold paths at the fast corner that start at a register 11.4
to 24.7 ps. ``hclk`` spreads over 2.9 ps.
The targets script reads ``clk`` from 258.1 ps (earliest, early) to 367.2 ps (latest, late) at the slow corner.

Own checks and views
--------------------

Every own part passed: upset injection, triplicated flops and their spacing, feed points, scan shift and four-state
runs of RTL and netlist at each level, targets at each level with the Vt-mix fault, the views with their checks and
faults, the drop-in checks of the DEFs and the abstracts with the fault on a moved pin, and the clock report. The
grade's targets::

    utilization_start    59.48%                         at most 84.0%       PASS
    rvt_cells_final      84.1% of 66547                 at least 35%        PASS
    slvt_cells_final     2.7% of 66547                  at most 25%         PASS
    step_cycles          8 in rtl/product/asap7_pkg.sv  at most 8           PASS

The drop-in checks::

    PASS css_asap7_1180 is a drop-in for css_asap7 (DEF: die 291.924 x 58.59 um, 219 signal and 2 supply pins, 47271 wires and vias of VDD, VSS)
    PASS css_asap7_1180 is a drop-in for css_asap7 (LEF: die 291.924 x 58.59 um, 219 signal and 2 supply pins)
    FAIL css_asap7_1180_copy is no drop-in for css_asap7_1180: 1 difference (LEF: die 291.924 x 58.59 um, 219 signal and 2 supply pins)

The last is the fault target's copy with ``clk`` moved by one track. The view checks at each corner::

    timing css_asap7_1180 slow: 66561 instances linked against the kit, 206 setup, 204 hold, 352 clock-to-output and 4 minimum period arcs agree, worst 0.098% of the period
    timing css_asap7_1180 fast: 66561 instances linked against the kit, 206 setup, 204 hold, 352 clock-to-output and 4 minimum period arcs agree, worst 0.046% of the period

release-2: the release runs at 00fa192
--------------------------------------

Commit 00fa192 adds closure-3's recorded figures to ``runs/signoff.csv`` (the grade's fifteen rows; those of
``css_asap7`` and ``css_ihp`` came out equal to release 1.0's) and the grade's picture. In the same clone, on the
layouts of closure-3, ``signoff run signoff/css_asap7.toml --release -j 6`` and then ``signoff run
signoff/css_ihp.toml --release -j 6`` ran, each with an output folder of its own, since ``make signoff`` empties
closure-3's while its last parts still ran. The grade's release run was not made: it is not signed off.

Both passed, and their record checks found every recorded figure equal (16 of 16 items each)::

    SIGNOFF PASS css_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS css_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

They took 36 and 50 minutes. At a release of over 10,000 cells the command leaves out the kit's extra DRC rules on
IHP, which closure-3 ran and passed.

ci-dry-3 and ci-dry-4: CI at 40f0bf2 and fc6e853
-------------------------------------------------

``bash .ci/run`` as above on a clean clone of 40f0bf2, beside the IHP release run: ``14 passed, 0 failed`` in 1,241 s (ci-dry-3). On a clean clone of fc6e853, which
changes only documents and records, with nothing else running: ``14 passed, 0 failed`` in 1,009 s (ci-dry-4).

Not checked here
----------------

- The grade's coverage and mutants were not measured, since both start from the bench run that fails.
- The ASAP7 DRC sampled 36 of 180 windows at each ASAP7 level; density was not checked.
- The grade's clock spread inside engines 0 and 1 (32 ps at the slow corner) was not reduced, and an RVT tree for the
  grade was not tried.
