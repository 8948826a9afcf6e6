Release 1.5: every level laid out anew (layout-1, cts-func-1, sdc-test-1, closure-7, closure-8, ihp-rebuild-1)
================================================================================================================

Release 1.5 puts functional ECO 1's RTL changes and the mended chroma rounding (saturation-tests-1) into ``rtl/``
and lays every level out anew, so that one RTL is behind every layout. The flow, constraints and limits were those
of release 1.4 at the start, with the specification's planned sizes in the locked limits (size-1).

Runs that failed on the way
---------------------------

**layout-1** (RTL of 71f9d42, flow of release 1.3). ``css_ihp`` routed with +0.10 ns of setup. ``css_asap7`` missed
setup by 64 ps after routing (TNS -2.47 ns), where release 1.3's RTL, laid out again on the same machine at e00faf7,
met it by 5 ps; the grade missed by 58 ps and its first ECO round reached -24.6 ps. The repair after the clock tree
was taken back whole::

   final |  0 |  0 |  0 |  0 |  0 |  +0.0% | -112.023 | -7012.3 | 257 | gen_engine\[2\].u_engine.u_clock_gate.gate/ENA
   [INFO RSZ-9930] The repair is taken back (WNS -122.226, TNS -13844.4, area +0.1%): timed in full, it ended worse than it began.

Its sizing had made a path from ``test_mode`` through the reset bypass to engine 2's gate enable worse, from -112 to
-135 ps, and the repair at global routing then spent itself on the same path (-99 ps). The flow leaves both test
controls free so that the shift paths get hold repair, but sign-off holds them constant in every mode, so no path from
them has a setup check there.

**cts-func-1** ran the setup repair after the tree in the functional mode alone: +9.0 ps after the tree, but -47 ps
after routing, where the repair at global routing met the same path again.

**sdc-test-1** put a setup false path from ``test_mode`` and ``scan_en`` into the flow's branch of ``css_test.sdc``,
which sign-off's modes do not read: +20.7 ps after the tree, +10.7 ps at global routing, +13.2 ps routed, and the grade
+3.0 ps after the tree (-108 ps before). Routing left scan shift paths of ``css_asap7`` 3.6 ps short of hold at the
slow corner, so ``css_asap7`` now takes the two rounds of the routed timing ECO on sign-off's extraction, as the grade
and ``css_ihp`` do (commit 192455e).

**closure-7** (``make signoff`` on a clean clone of a0eedff with an empty build folder). The layouts of all three
levels took 24 minutes, to ``css_ihp``'s final layout. ``css_ihp``'s whole run ended ``SIGNOFF OPEN``, 27 passed,
with the size check open as ``tb/pending`` lists it (60 minutes). ``css_asap7``'s ended ``SIGNOFF FAIL`` on clocks
(26 minutes)::

   FAIL  clocks       14 of 16 items passed, 1374 s
           fail slew/func/TT: 122.96 ps (at most 60), gen_engine[2].u_engine.luminance_q[42]$_DFF_P_/CLK; 203 of 12204 pins over

The leaf that drives that register stood at x = 155 um, its 24 loads at x = 280 to 285 um. The tree builder places
its cells clear of the regions, whose groups they do not belong to, and none of the 1,226 clock buffers belonged to a
region, where release 1.3's 1,224 all did. Release 1.3's synthesis had inferred 17 clock gates below each engine's
unit gate, which were region members; this RTL's synthesis infers none there (2,022 register bits keep their enables'
multiplexers, against 960). The grade's whole run and the own checks were stopped there.

Fix and final layouts
---------------------

``flow/scripts/clock_region_join.tcl`` (commit 4ac5334) puts each clock buffer whose loads all belong to one region
into that region's group at the centre of its loads and legalizes, before the repair after the tree. On the same
placement 1,210 of the 1,226 buffers joined, and the largest clock pin slew after the tree fell from 317 to 44.6 ps at
the slow corner. ``css_ihp``'s 2,483 clock buffers all lay in regions already.

**ihp-rebuild-1**: ``css_ihp`` laid out at 4ac5334 from another clean clone gave the same final database (same MD5),
DEF and netlist as closure-7, and a GDS of the same size whose 456 differing bytes are the date fields of its records.
So closure-7's whole run of ``css_ihp`` stands for 4ac5334.

**closure-8**: the two ASAP7 levels laid out again at 4ac5334 in closure-7's build folder, through both rounds of the
routed timing ECO and the Vt recovery, and judged by whole runs with ``--record``, side by side. The project's own
checks then ran on all three final layouts with the whole runs' extraction, part by part as ``make signoff`` runs
them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``css_asap7`` (closure-8)
     - ``css_asap7_1180`` (closure-8)
     - ``css_ihp`` (closure-7)
   * - Whole run
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF OPEN``, 26 passed, clocks open
     - ``SIGNOFF OPEN``, 27 passed, size open
   * - Worst setup and hold
     - +10.1 and +10.2 ps
     - +5.1 and +10.0 ps
     - +497 and +58.9 ps
   * - Power on the workload, typical corner
     - 24.56 mW
     - 28.62 mW
     - 104.72 mW
   * - Leakage after Vt recovery (``make vt-report``)
     - 23.27 uW
     - 31.69 uW
     -
   * - Static IR drop, VDD and VSS
     - 0.86% and 0.72%
     - 0.98% and 0.84%
     - 0.08% and 0.07%
   * - ``clk`` spread at the slow corner (``make clock-report``)
     - 126 ps
     - 164 ps
     - 1,767 ps, 346 ps in the middle region
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The grade's open item::

   FAIL  clocks       15 of 16 items passed, 1694 s
           fail port_skew/func/SS/clk: 0.044746 ns (at most 0.04235), u_packer.main_data[6]$_DFFE_PP_/CLK at 0.4528, mean 0.4081; 26 of 176 port registers over

It was listed in ``tb/pending``, and the grade's whole run was made again with the row in place, which ended
``SIGNOFF OPEN`` with the same figures. The own checks passed: scan flush through the eight chains of each level,
the four-state runs on RTL and netlists, the targets, the feed points, copy spacing and upset injection on
``css_ihp``, the drop-in checks on DEFs and abstracts with their faults, the clock report and the power breakdown
with its fault. ``make views`` failed on ``css_asap7``::

   FAIL timing css_asap7 slow: minimum_period hclk hclk fall min: 0.9421 ns in the model, 0.9159 ns in the design, 1.05% of the period

and passed on the other two levels. ``make check-views-fault`` first failed on a race with a second ``make views``
started by hand beside it, and was run again alone (closure-8).

What failed or went unchecked
-----------------------------

- ``make signoff`` did not run as a whole at the final commit, and ``signoff run --release`` did not run.
- Power rose against release 1.4 by 16.4%, 18.4% and 8.7%. Synthesis leaves 2,022 register bits of ``css_asap7``
  without a clock gate, against 960 for release 1.3's RTL, and the engines' registers hang below their unit gates with
  no inferred gate between. Why synthesis judged those enables late or untimed was not found.
- The grade's port skew and the ``clk`` spread were not repaired. The clock tree was not balanced again.
- The flow's own final report reads the ASAP7 levels a few ps short of setup after Vt recovery (-12.0 ps on
  ``css_asap7``, -10.9 ps on the grade), where sign-off's extraction reads +10.1 and +5.1 ps; the recovery times on
  sign-off's extraction.
