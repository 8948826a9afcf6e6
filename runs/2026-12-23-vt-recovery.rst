Vt recovery of css_asap7 on the routed database (vt-1)
======================================================

The route-3 layout of ``css_asap7`` left 16.7% of its cells in LVT and 6.9% in SLVT, inside the specification's
Vt limits, but the SoC's leakage budget asks for cells to return to RVT after closure wherever setup and hold
allow. ``make css_asap7-vt`` does that on the routed database, after ``make css_asap7-gds``, and its layout is the
one that ``build/css_asap7/final.def``, ``final.v`` and ``css_asap7.gds`` then hold.

The stage
---------

Sign-off extracts the routed layout first (``signoff run --only parasitics`` on a copy of the configuration that
names the base variant's DEF and GDS). ``flow/scripts/vt_recovery.tcl`` reads the routed database, sign-off's SPEF of
the slow and the fast corner and the functional-mode constraints. Each LVT or SLVT logic cell or flop may step to its
RVT twin, and an SLVT cell to LVT where RVT does not fit. The clock tree and the clock gates keep their cells. A step
fits when its estimated delay, the cell's own delay times 27% (LVT to RVT), 20% (SLVT to LVT) or 55% (SLVT to RVT),
is within half of the slack above the margin through the cell, and later within all of it. The steps that fit are
ranked by the leakage that the typical Liberty gives them, saved per ps of slack spent, and swapped 2,000 at a time.
After each batch every endpoint under 10 ps of setup at either corner, or under 10 ps of hold, is traced, and the
swapped cells of lowest rank on its path, or beside it (on its nets, its gates' other inputs and its registers'
clock nets), are swapped back until their estimated delay covers the miss. Endpoints that were under a margin
before the stage (seven for hold, down to +8.7 ps) may not get worse. A miss that no nearby swap explains, or any
new slew, capacitance or fanout violation, backs out the whole batch, which is then tried in halves.

The twins share their footprint and pins, so no cell moves and no wire changes. The stock flow's final report and
GDS follow in the flow variant ``vt``, then the stage timing of each corner, the router rule and antenna check of
``flow/scripts/route_check.tcl``, and ``scripts/compare_def.py --vt-twins``, which fails on any change other than a
Vt swap (seen to fail with ``make css_asap7-vt-fault``, on a copy of the DEF with one inverter resized).

The setup margin is 10 ps, the flow's hold margin. Before the stage, the recovery's own timing read the worst setup
path 4.8 ps below sign-off (+13.0 ps against +17.8 ps at the same endpoint of engine 1's weight product), and after
it both read +10.0 ps.

Results
-------

``make css_asap7-vt`` at commit 36d15b7, in the worktree's own build of the route-3 layout (``make css_asap7-gds``
gave a DEF identical to route-3's), then ``make vt-report`` and ``signoff run signoff/css_asap7.toml --only
slack,electrical,power,routing -j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - after Vt recovery
   * - Cells in RVT, LVT, SLVT
     - 76.4%, 16.7%, 6.9%
     - 87.6%, 10.5%, 1.9%
   * - Cell area in RVT, LVT, SLVT
     - 77.8%, 17.0%, 5.2%
     - 86.9%, 11.6%, 1.5%
   * - Leakage, typical corner, no workload (``make vt-report``)
     - 59.24 uW
     - 23.07 uW
   * - Leakage on the workload, sign-off's ``power``
     - 74.3 uW (signoff-2)
     - 25.2 uW
   * - Total power on the workload, sign-off's ``power``
     - 28.54 mW (signoff-2)
     - 28.20 mW
   * - Sign-off setup, func, slow corner
     - +17.8 ps (signoff-2)
     - +10.0 ps
   * - Sign-off hold, fast corner, func and shift
     - +8.7 ps (signoff-2)
     - +8.7 ps
   * - Flow setup, slow corner, own extraction
     - +8.0 ps
     - -8.5 ps, 79 ps in all
   * - Flow hold, fast corner, own extraction
     - +8.9 ps
     - +8.9 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Cells changed
     -
     - 8,437 (5,254 LVT to RVT, 1,757 SLVT to RVT, 1,426 SLVT to LVT), none moved

The swaps took 11 rounds and 11 s, and the whole stage 6 minutes, of which 5.3 were sign-off's extraction.
``make targets-css_asap7 TARGETS_CLOCKS=6_final`` with the recovered database passed (``rvt_cells_final 87.6% of
62553``, ``slvt_cells_final 1.9%``), and the mix check was seen to fail with ``make targets-vt-fault``, on the
same figures with a third of the cells counted as SLVT.

Excerpt of ``build/css_asap7/views/vt_mix.txt``, percentages of RVT, LVT and SLVT by count before and after, and
leakage in uW. Each engine's loop is its ring of registers and the logic that feeds them; the rest of the engine is
its weight stage and clock gate, with the buffers that the flow added to them.

.. code-block:: text

   unit                  cells  count % R/L/SL before  after              leakage uW   after
   u_front               10201   58.6  30.2  11.2       75.9  20.9   3.2      11.799   5.287
   u_dispatch             3819   68.1  23.6   8.4       82.5  14.8   2.6       4.137   1.965
   engine 0 loop          8404   69.4  22.4   8.1       82.6  14.6   2.8       7.902   3.833
   engine 0 rest            70   30.0  15.7  54.3       42.9  42.9  14.3       1.161   0.365
   engine 1 loop          8399   69.5  22.8   7.7       82.7  14.6   2.6       7.732   3.645
   engine 2 loop          8445   69.0  23.4   7.6       82.8  14.6   2.6       7.852   3.450
   whole level           62553   76.4  16.7   6.9       87.6  10.5   1.9      59.240  23.068

The step loops and the front end keep most of the SLVT cells that remain, and the weight stage of each engine,
whose registers start the weight multiplies, keeps the largest share.

Sign-off subset on the recovered layout
---------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 438 s
   PASS  slack        30 of 30 items passed, 439 s
   PASS  routing      5 of 5 items passed, 458 s
   PASS  power        4 of 4 items passed, 605 s
   figures: wire_length_um=2.8966e+05 power_mw=28.202 period_ns=0.9412 setup_slack_ns=0.010008 hold_slack_ns=0.008692

A second subset, ``--only drc,lvs,clocks,equiv -j 4``, ran in 11 minutes on the same layout. The Vt swaps change
only the implant layers of the GDS, and the deck's markers stayed in the stock rules, as many as on route-3 in the
same windows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 97 s
   PASS  equiv        5 of 5 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 639 s
   PASS  drc          3 of 3 items passed, 668 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
           note: 25332 markers lie in 12 rules that stock blocks break too, and are not judged

What was not run or is open
---------------------------

No whole sign-off run has judged the recovered layout yet: IR drop, gate-level simulation, the bench, coverage,
mutants and the constraint checks were not run on it. The flow's own final report extracts the wires afresh, with loads 3 to 9% larger
than in sign-off's extraction, and reads a path through two heavily loaded nets of the packer's control
(``u_packer._2243_``, ``rebuffer4582``) at -8.5 ps, where the recovery's timing on sign-off's extraction reads +11.4 ps
and sign-off's worst path anywhere is +10.0 ps. Only functional-mode paths are timed
during the stage; the shift mode was judged by sign-off's ``slack``, at +8.7 ps of hold.
