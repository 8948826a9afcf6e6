Closure from a clean checkout (closure-1) and release 1.0 (release-1)
======================================================================

``make signoff`` rebuilt both levels from a clean clone of commit 8927244 with an empty build folder: synthesis,
layout with the clock trunk of *Powell-CSS design plan* (Clock distribution), the IHP flow at sign-off's corner
factors, the ASAP7 Vt recovery and the two IHP ECO rounds, a whole sign-off run at each level with ``--record``, the
project's own checks, the hand-off views with their checks and the clock report. Both levels ended ``SIGNOFF PASS``
and all 17 parts passed. The recorded figures were committed as 25cc710, and ``make signoff
SIGNOFF_RUN_FLAGS=--release`` in the same clone then judged the same layouts against them (release-1, below).

The first ``make signoff`` in that clone was given ``--record --release`` together, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so both whole
runs and the three parts that read their extraction failed, while every other part passed. The second ``make
signoff`` in the same clone found the layouts up to date and ran the whole runs and every part again; nothing was
placed or routed twice. Its log ends::

    css_asap7: SIGNOFF PASS css_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_ihp: SIGNOFF PASS css_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    17 passed, 0 failed

The layouts were built once before, in a scratch checkout of f7080a9 whose layout inputs equal 8927244's, and the
final and pre-ECO DEFs of both levels came out byte for byte equal in the clean clone. The pre-ECO sign-off slack below
was read there with ``signoff run --only slack`` on those equal DEFs.

Layout times, on four threads a level with both levels side by side: synthesis and layout to GDS about 20 minutes,
the Vt recovery 6 and the two ECO rounds 22, most of both in sign-off's extraction. The two whole runs took about 47 minutes
together, one at a time, since their memory together would come near the machine's 47 GB (up to 23 GB was in use
while the IHP run went), and the parts after them 16 minutes.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_ihp``
   * - Verdict
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 28 passed
   * - Setup, slow corner
     - +10.1 ps (engine 2 weight product)
     - +20.5 ps (engine 1 weight product)
   * - Hold, fast corner
     - +6.6 ps (target ring read select, scan input)
     - +80.1 ps (scan input into the committed set)
   * - Static IR drop, VDD and VSS
     - 0.95% and 0.76% (limit 2%)
     - 0.12% and 0.09% (limit 3%)
   * - Power on the workload
     - 28.49 mW, 25.3 uW of it leakage
     - 108.26 mW
   * - Die area, goal
     - 17,104 um2 (at most 17,190)
     - 2,662,412 um2 (at most 2,676,000)
   * - Coverage, lines and branches
     - 99.58% and 98.28%
     - 99.62% and 98.36%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Clock skew, sign-off
     - 41.3 ps, port registers 18.2 ps from the mean
     - 163.4 ps, port registers 81.3 ps from the mean
   * - DRC
     - pass, 36 of 180 windows sampled
     - pass, whole deck, density not checked

Flow against sign-off before the last stage
-------------------------------------------

.. list-table:: Worst setup slack at the slow corner of the routed layout
   :header-rows: 1

   * - Layout
     - Flow's routed report
     - Sign-off
     - Difference, aim
   * - ``css_ihp`` before the ECO
     - -326.2 ps
     - -259.8 ps
     - 66 ps pessimistic, aim 60 ps
   * - ``css_ihp`` route-3 before the ECO, last session's flow
     - -25.8 ps
     - -268.7 ps
     - 243 ps optimistic
   * - ``css_asap7`` before the Vt recovery
     - +14.2 ps
     - +20.6 ps
     - 6.4 ps pessimistic, aim 25 ps
   * - ``css_asap7`` after the Vt recovery
     - -7.2 ps
     - +10.1 ps
     - 17.3 ps pessimistic

The IHP flow now reads the slow corner pessimistically, by 66 ps, against 243 ps optimistically before, which is 6 ps
outside the aim. The worst path before the ECO is no longer a wire across a region. It is engine 1's weight product,
27 cells from ``weight[2]`` to ``weighted_q[38]`` inside the engine, with 5 ns of logic, and 51 endpoints missed by
4.25 ns in all. The coefficient bus from the front end's stage to engine 0 is not among the worst paths, so no RTL change
followed. The ECO changed 207 cells in its first round (10 added, 197 resized, from -260.1 to -24.3 ps on sign-off's
wires) and 696 in its second (315 added, 381 resized, from -3.4 to +33.5 ps against its 30 ps margin), against 27
resized and 13 added in eco-1. No cell moved that it did not change, and the router found no rule or antenna violation.

Clock distribution
------------------

The clock report (``make clock-report``) of the final layouts with sign-off's extraction, against clocks-1 on the
signed-off layouts of the last session (``runs/2026-12-23-clock-report.rst``). Arrival is late, at the rising edge, over
every register of the clock, in ps.

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Stock tree (clocks-1), min to max, skew
     - Trunk (closure-1), min to max, skew
   * - ``css_ihp`` ``clk`` slow
     - 2193.7 to 2335.0, 141.3
     - 1763.8 to 1936.0, 172.2
   * - ``css_ihp`` ``clk`` fast
     - 883.5 to 979.8, 96.3
     - 784.0 to 939.5, 155.6
   * - ``css_ihp`` ``hclk`` slow
     - 813.3 to 849.9, 36.6
     - 693.5 to 737.9, 44.4
   * - ``css_asap7`` ``clk`` slow
     - 319.7 to 344.6, 24.8
     - 304.3 to 346.5, 42.2
   * - ``css_asap7`` ``clk`` fast
     - 170.5 to 189.7, 19.2
     - 167.3 to 208.2, 40.9
   * - ``css_asap7`` ``hclk`` slow
     - 107.9 to 113.3, 5.4
     - 111.1 to 115.0, 3.9

On IHP the trunk took 0.42 ns off the mean insertion of ``clk`` at the slow corner and raised the spread by 31 ps. The
worst setup path now shares the trunk and the engine's gated tree up to its last two levels, with a common-path
credit of 155 ps (launch 1842.7 ps, capture 1645.5 ps), where the worst path of clocks-1 (the input skid into the
front end) got 71 ps. On ASAP7 the six gated trees set the latest tap, so insertion did not fall and the spread grew
from 25 to 42 ps, within every clock limit. The targets script, which spans the earliest early to the latest late
arrival, reads 1.40 to 1.86 ns (skew 361 ps) on IHP and 259 to 384 ps (107 ps) on ASAP7.

Vt recovery
-----------

``make vt-report`` on the routed ASAP7 layout before and after the recovery (8,480 cells swapped, none moved). Leakage
is the timer's power report at the typical corner with no workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT, LVT, SLVT by count
     - 76.8%, 16.0%, 7.3%
     - 87.8%, 10.4%, 1.8%
   * - RVT, LVT, SLVT by area
     - 78.4%, 16.0%, 5.6%
     - 87.4%, 11.2%, 1.5%
   * - Leakage, typical corner
     - 61.49 uW
     - 23.08 uW
   * - Engines' step loops, SLVT by count
     - 7.9% to 8.6%
     - 2.3% to 3.0%

Views
-----

``make views`` wrote GDS, abstract LEF, Liberty and SPEF at the slow and fast corners, both netlists, the SDC of each
mode and the ASAP7 Vt-mix report for both levels. Their checks passed::

    pins: 219 signal and 2 supply pins of build/css_ihp/views/css_ihp.lef equal the DEF's in name, layer and side
    timing css_ihp slow: 93915 instances linked against the kit, 206 setup, 204 hold, 352 clock-to-output and 4 minimum period arcs agree, worst 0.067% of the period
    timing css_asap7 slow: 63857 instances linked against the kit, 206 setup, 204 hold, 352 clock-to-output and 4 minimum period arcs agree, worst 0.112% of the period

``make check-views-fault`` saw each check fail on its damaged view.

Release run
-----------

release-1 is ``make signoff SIGNOFF_RUN_FLAGS=--release`` at 25cc710 in the same clone, on the layouts of closure-1,
with the figures of closure-1 in ``runs/signoff.csv``. Make found every layout up to date. Both release runs passed,
and their record check found every main figure equal to the recorded one::

    SIGNOFF PASS css_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS css_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Every other part of make signoff passed again (``17 passed, 0 failed``).

At a release of over 10,000 cells the command leaves out the kit's extra DRC rules on IHP, which closure-1 ran and
passed. The ASAP7 DRC again sampled 36 of 180 windows.
