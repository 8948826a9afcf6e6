Speed grade css_asap7_1180 to routing (grade-place-1 to grade-vt-1)
===================================================================

``css_asap7_1180`` is the ASAP7 part at 847.0 ps in the outline of ``css_asap7``. These runs took it from synthesis
to a routed, Vt-recovered layout in the main build, each stage from the one before, with 8 threads for synthesis and
placement and 6 or 8 for routing. All figures are at the slow corner in the functional mode unless a line says
otherwise.

grade-place-1: synthesis and placement at d8a184b
-------------------------------------------------

``make css_asap7_1180-place`` synthesized 60,683 cells (8,562.8 um2, 10.8% SLVT) and placed them in the fixed core at
59.48% starting utilization, in 2 minutes. The synthesis estimate missed by 12 ps (FLOW-040). The placement read
-81.7 ps and -4.23 ns of total negative slack with ideal clocks, 63,531 cells, 5.8% of them in SLVT::

    worst slack max -81.738
    u_dispatch.high_green_v[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  788.48  870.22  -81.74 (VIOLATED)

``scripts/path_classes.tcl`` sorted the endpoints by class (table in the plan, Speed grade, Budget). On closure-1's
placement of ``css_asap7`` the same script read +19.4 ps in the step loop at 941.2 ps and -74.8 ps at 847.0 ps.

grade-route-1: tree, routing and GDS at d8a184b
-----------------------------------------------

``make css_asap7_1180-route`` and ``-gds`` took 2.5 minutes. With the released clock balance the flow read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - after the tree and its repair
     - +2.5 ps
     - +22.6 ps
     - +8.2 ps
   * - global routing
     - +2.7 ps
     - +18.9 ps
     - +10.0 ps
   * - detailed routing
     - +4.9 ps
     - +11.4 ps
     - +5.0 ps

Global routing ended with 1 track of overflow on one edge and detailed routing with no violation. ``signoff run
signoff/css_asap7_1180.toml --only slack,electrical -j 8`` on that layout (3.4 minutes) passed both groups::

    figures: period_ns=0.847 setup_slack_ns=0.009739 hold_slack_ns=0.005039

So the first attempt met 1.18 GHz, and no second one was made. The clock report of this layout gave ``clk`` a spread
of 40.7 ps at the slow corner and 51.4 ps at the fast one.

grade-trim-1: trimmed clock balance at 57ce808
----------------------------------------------

A window of 8 ps, LVT delay buffers and the trim by Vt twins (plan, Speed grade, Clock balance), in a build of its own
from grade-place-1's netlist. The first attempt stopped in global routing with ODB-0368: the delay buffers are
``dont_touch``, so the trim lifts that flag while it swaps and sets it again after. The second attempt ended with the
tap means 281.5 to 291.9 ps at global routing, against 270.0 to 291.2 ps, and the flow read +7.6 ps setup and +6.9 ps
fast hold after detailed routing. The main build's layout from the same commit is identical to it (``cmp`` on the
DEF).

grade-util-1: starting utilization trials at 57ce808
----------------------------------------------------

Grade-place-1's netlist in cores of 209 rows and fewer sites (``FIXED_CORE_SITES`` on the command line), each in a
build of its own with 3 threads. The results are in the plan (Speed grade, Starting utilization). Every trial up to
90% routed without a violation. At 90% the flow's timing read -16.2 ps setup and -1.8 ps hold, and at 93% detailed
placement stopped (``DPL-0036 Detailed placement failed, 1190 sites short``). The first batch of trials ran into the
ODB-0368 stop above and was run again from its placements. The floorplan check with the derived ceiling passed at
59.48% against 84%, and with a ceiling of 55% given on the command line it failed::

    FAIL utilization            59.48% of the core, ceiling 55.0%

grade-vt-1: Vt recovery at 57ce808
----------------------------------

``make css_asap7_1180-vt`` swapped 9,943 cells (6,075 LVT to RVT, 1,699 SLVT to LVT, 2,169 SLVT to RVT), none moved
(``compare_def.py --vt-twins``). ``make vt-report-css_asap7_1180``:

.. list-table::
   :header-rows: 1

   * - Layout
     - RVT / LVT / SLVT by count
     - by area
     - Leakage, typical
   * - routed
     - 72.3 / 19.4 / 8.3%
     - 73.3 / 19.5 / 7.3%
     - 89.69 uW
   * - after recovery
     - 84.7 / 12.8 / 2.4%
     - 83.3 / 14.3 / 2.4%
     - 39.19 uW

The flow's own final report read -5.3 ps of setup, from its own extraction, which the recovery does not time on.
Sign-off's slack and electrical groups passed on the recovered layout::

    figures: period_ns=0.847 setup_slack_ns=0.010121 hold_slack_ns=0.006787

grade-pins-1: pins where css_asap7 put them, at b0ddb3a
-------------------------------------------------------

Up to grade-vt-1 the grade placed its own pins with the same script, and ``make check-dropin`` found 208 of the 219
signal pins away from those of ``css_asap7``: the pin placer follows the placed cells, and the grade's netlist differs.
From b0ddb3a the grade reads ``css_asap7``'s pin placement (``flow/scripts/pin_copy.tcl``), and ``make check-dropin``
passed on 219 signal pins and 2 supply pins. The layout then changed throughout, so every figure of grade-route-1 to
grade-vt-1 was taken again on it, in the main build with 8 threads:

- The flow read -0.27 ps of setup after detailed routing, with no router violation.
- ``make css_asap7_1180-vt`` swapped 10,051 cells and moved none. By count the mix went from 71.6 / 20.0 / 8.3% RVT,
  LVT and SLVT to 84.1 / 13.2 / 2.7%, and the leakage at the typical corner from 86.37 to 46.35 uW
  (``make vt-report-css_asap7_1180``).
- ``signoff run signoff/css_asap7_1180.toml --only slack,electrical -j 8`` passed both groups on the recovered layout
  at +6.9 ps of setup and +9.1 ps of hold.

grade-clock-1: released and trimmed clock balance with the copied pins, at b0ddb3a
----------------------------------------------------------------------------------

The same netlist and pins in a build of its own with the released balance (``CLOCK_TAP_SPREAD=20``,
``CLOCK_PAD_BUFFER=BUFx4_ASAP7_75t_R`` and no trim cells on the command line), to GDS and sign-off's slack group,
against the main build's trimmed layout of grade-pins-1. ``make clock-report-css_asap7_1180`` on both, with each
layout's own extraction from sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Balance
     - Slow, earliest to latest
     - Slow spread
     - Fast, earliest to latest
     - Fast spread
     - Common clock of the ten worst setup paths
     - Sign-off setup and hold
   * - released (window 20 ps, RVT buffers)
     - 282.8 to 335.7
     - 52.9
     - 154.1 to 215.6
     - 61.6
     - 28.5 to 45.8
     - +12.2 and +9.7
   * - trimmed (window 8 ps, LVT buffers, Vt twins)
     - 295.7 to 348.3
     - 52.6
     - 171.5 to 220.3
     - 48.8
     - 29.3 to 37.3
     - +6.9 and +9.1

The trim brought the taps together, but with the copied pins the spread at the slow corner is set inside the engines:
the registers of one engine's taps spread over 24 to 33 ps, where the tree builder had left each tree within 1 to 3 ps.
The trim took 13 ps off the fast corner's spread and nothing off the slow corner's, and raised the insertion by about
13 ps at the slow corner.

grade-skew-1: tree built with a skew bound, not adopted
-------------------------------------------------------

A build of its own with the tree builder given ``-max_skew 15`` (in ps; its default is a tenth of the period) by an
uncommitted change to ``flow/scripts/clock_trunk.tcl``, to see whether the spread inside the engines comes from the
trees. The flow read +0.81 ps of setup and +3.36 ps of fast hold after detailed routing. Its sign-off extraction and
clock report were cut off when the machine stopped, so its spread was not measured, and the change was dropped.

Not checked here
----------------

The whole sign-off run of the grade, its goals and its views are part of ``make signoff``, recorded with the release.
