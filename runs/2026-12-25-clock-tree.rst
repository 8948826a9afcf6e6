ASAP7 clock trees mended (tree-diag-1, views-diag-1, synth-split-1, clock-join-1, hclk-root-1, tree-diag-2, closure-9)
======================================================================================================================

Release 1.5's layouts (closure-8) lost two results that release 1.4 had met: the grade's ``clk`` port skew at the slow
corner, 44.7 ps against 42.35 ps, with 26 of 176 port registers over and the packer's output registers the latest, and
the ``hclk`` minimum period of ``css_asap7``'s slow Liberty view, 0.9421 ns against the design's 0.9159 ns, 1.05% of
the period against the views check's 1%. The ``clk`` spread at the slow corner had risen from 57 to 126 ps on
``css_asap7`` and from 48 to 164 ps on the grade. This record finds both causes in the clock tree, mends them in the
flow, and gives the whole ``make signoff`` that followed.

Failing run
-----------

**closure-8** (4ac5334, release 1.5, recorded in ``2026-12-25-release-1.5.rst``)::

   fail port_skew/func/SS/clk: 0.044746 ns (at most 0.04235), u_packer.main_data[6]$_DFFE_PP_/CLK at 0.4528, mean 0.4081; 26 of 176 port registers over
   FAIL timing css_asap7 slow: minimum_period hclk hclk fall min: 0.9421 ns in the model, 0.9159 ns in the design, 1.05% of the period

Causes
------

**tree-diag-1** read the clock trees of closure-8's final databases with sign-off's slow-corner extraction in
OpenROAD (scratch scripts, not committed).

- Sign-off's port skew counts each port register's clock arrival from the mean arrival over all registers of the clock
  (0.4081 ns, the reference that the port budgets count from). The same reading gave the packer's ``main_data[6]``
  45.7 ps after that mean and 33 registers over 42.35 ps, against sign-off's 44.7 ps and 26.
- The packer's 40 output registers sit behind the inferred clock gate ``u_packer.clockgate$_2`` (ICGx1, the weakest
  driver in the tree). Its only load, the first buffer of the tree behind it, stood 22 um away, at the centre of its
  own loads: the gate's output slew was 72 ps and its delay 42.7 ps at the slow corner.
- Over all 234 inferred gates, the first buffer behind a gate stood on average 16.9 um (``css_asap7``) and 18.7 um
  (the grade) from the gate's centre, and more than 10 um away for 187 and 175 gates. In a layout of release 1.3's
  netlist built at e00faf7, it stood 5.3 um away on average, and more than 10 um for 48 of 244 gates.
- The step that put it there is ``flow/scripts/clock_region_join.tcl`` of release 1.5 (4ac5334): it moved every clock
  buffer whose loads lie in one region into that region, at the centre of its loads, the first buffer behind each gate
  too. Release 1.5 needed that step because the tree builder had placed its buffers outside the regions, up to 130 um
  from their loads.

**views-diag-1** compared the worst ``hclk`` path of ``css_asap7`` in the layout tool's model session and in OpenSTA,
as the views check reads it.

- Both timers take the same path, ``u_regs.u_bus_state.single.value[1]`` to ``u_regs.hrdata[2]``, rising edge to
  rising edge, and agree within 0.31 ps at equal port transitions: 915.87 and 916.18 ps at 0 ps, 941.73 and 942.05 ps
  at 308.987 ps.
- The model gives the minimum period at the clock pin's largest transition, 308.987 ps; the check reads it at the
  constraints' 0 ps. The gap depends on the transition because the tree builder left four loads on the ``hclk`` port:
  the register file's clock gate ``u_regs.clockgate$_1`` and three first-level buffers. From 0 to 308.987 ps the
  launch branch (behind a BUFx12f) slowed by 56.7 ps and the capture branch (behind the gate) by 30.7 ps.
- In a scratch session that put one BUFx16f root buffer in front of those four loads, the model and the design read
  918.21 and 916.87 ps (0.054% of the period). The grade's ``hclk`` port drives one root buffer, and its views had
  passed, at 0.145% for ``clk``'s minimum period.

**synth-split-1** asked why synthesis infers no clock gate inside the engines of this RTL (2,022 register bits keep
their enables' multiplexers, against 960 for release 1.3's RTL). ``css_asap7`` was synthesized with single files of
release 1.3 (e00faf7) in place of this RTL's, 25 s each:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - RTL
     - Gates, bits
     - Bits left ungated as late or untimed
   * - this RTL (71f9d42)
     - 234, 6,051
     - 2,022
   * - decimator and upsampler of release 1.3
     - 234, 6,051
     - 2,022
   * - engine of release 1.3
     - 234, 6,051
     - 2,022
   * - ``css_test.sdc`` of release 1.3
     - 234, 6,051
     - 2,022
   * - ``css_axis_in``, ``css_status_sync`` and ``css_top`` of release 1.3
     - 244, 7,291, 17 in each engine
     - 960

The ASAP7 engines hold no triplicated copy, so the engine's own change of functional ECO 1 builds no logic there. It
is the status event flags of functional ECO 1 (in ``css_axis_in``, ``css_status_sync`` and ``css_top``) after which
synthesis leaves the engines' and 312 of the dispatcher's register bits ungated. Why it judged those enables late or
untimed was not found: neither the estimate's paths nor its choices report name them.

Fixes and the runs that judged them
-----------------------------------

**clock-join-1** laid both ASAP7 levels out again from release 1.5's placements (the build at c53ffd8, whose
placements are closure-8's) with the first buffer behind each clock gate placed beside its gate (commit aeb3dd5),
through the tree and routing, in a scratch build folder.

- All 237 such buffers stood beside their gates, on both levels.
- After the tree the mean ``clk`` arrival at the slow corner fell from 359.6 to 336.3 ps on ``css_asap7`` and from
  342.2 to 312.7 ps on the grade, and the largest clock pin slew stayed under 54 ps.
- Routed, the flow's slow-corner setup slack was +23.6 ps on ``css_asap7`` and +14.7 ps on the grade, against +10.3
  and +8.9 ps for closure-8's routed layouts.
- Read as in tree-diag-1 on the routed layouts, the grade's latest ``clk`` port register came 31.6 ps after the mean
  (``front_matrix[57]``), with none over 42.35 ps, and ``css_asap7``'s 31.4 ps. The packer's output registers were no
  longer the latest.

**hclk-root-1** laid ``css_asap7`` out again from the same placement with both fixes (commit 2b50bfd adds the ``hclk``
root buffer), and then both ASAP7 levels through the two rounds of the routed timing ECO and the Vt recovery, in the
same scratch folder. The grade's ``hclk`` port drives one buffer, so its layout is clock-join-1's.

- The flow put one BUFx16f in front of the four loads of ``css_asap7``'s ``hclk`` port. Routed, setup was +12.8 ps and
  hold +4.4 ps at the fast corner before the ECO; after the two ECO rounds the flow's own report read +12.9 and +10.1
  ps.
- The grade's latest ``clk`` port register after the ECO came 30.1 ps after the mean, read on sign-off's extraction of
  that layout.
- ``make views-css_asap7 check-views-css_asap7`` on the Vt-recovered layout with sign-off's extraction of its wires:
  the slow model gives ``hclk`` a minimum period of 967.55 ps and the design 965.95 ps (0.064% of the period), and the
  worst arc of the slow corner is ``clk``'s minimum period at 0.135%.

**tree-diag-2** read the clock tree of hclk-root-1's final ``css_asap7`` layout, the same DEF as closure-9's, as in
tree-diag-1. In the middle region the earliest registers, the packer's ``luma[10]`` bank, hang behind a clock gate
that one buffer below a tap drives, and the latest, the dispatcher's ``queue`` registers, seven stages below a tap,
two of them clock inverters. The tree builder balances those branches coarsely, and the spread stays at 124 ps.

Passing run
-----------

**closure-9**: ``make signoff`` on a clean clone of 499bbc7 with an empty build folder, from 19:34 to 21:56, beside
the scratch runs above and the CI run ci-dry-15. The layouts of ``css_asap7`` and the grade have the same DEFs as
hclk-root-1's, and ``css_ihp``'s the same DEF and netlist as closure-7's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - Whole sign-off run
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF OPEN``, 27 passed, size open
   * - Setup and hold, every mode and corner
     - +10.1 and +10.1 ps
     - +5.1 and +10.2 ps
     - +497 and +58.9 ps
   * - ``clk`` port registers from the mean, slow corner
     - 28.2 ps (``front_weights[14]``), at most 47.06
     - 29.1 ps (``front_matrix[57]``), at most 42.35
     - 136 ps, at most 300
   * - ``hclk`` port registers from the mean, slow corner
     - 57.9 ps, at most 125
     - 15.9 ps, at most 125
     - 30.0 ps, at most 300
   * - Clock pin slew at the typical corner
     - 38.7 ps
     - 28.7 ps
     - 60.3 ps
   * - Views check, largest difference, slow and fast
     - 0.135% and 0.041%
     - 0.093% and 0.059%
     - 0.104% and 0.056%
   * - ``clk`` spread at the slow corner (``make clock-report``)
     - 124.1 ps
     - 104.3 ps
     - 1,766.6 ps, 345.7 ps in the middle region
   * - Power on the workload
     - 24.49 mW
     - 28.67 mW
     - 104.72 mW
   * - Static IR drop, VDD and VSS
     - 0.91% and 0.71%
     - 0.99% and 0.85%
     - 0.08% and 0.07%
   * - Leakage after Vt recovery (``make vt-report``)
     - 23.04 uW
     - 32.03 uW
     -
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

``make signoff-summary`` counted 27 parts passed, 1 open (the whole run of ``css_ihp``) and 0 failed: the bench,
upset, scan, four-state, targets, views, drop-in, power, copy spacing and clock report parts and their fault runs.
On the grade sign-off proved the engine's entry target load mutant (``css_engine.sv``, line 163) equivalent, where
closure-8 had left it a survivor; it survives on the other two levels.

What failed or went unchecked
-----------------------------

- closure-8, release 1.5's run, is the failing run of this record; its figures stand in
  ``2026-12-25-release-1.5.rst``.
- ``signoff run --release`` did not run.
- The ``clk`` spread of ``css_asap7`` stays at 124.1 ps (57 ps in release 1.3); the tree builder's balance of gated
  against ungated branches in the middle region was not changed (tree-diag-2).
- Power stays above release 1.4's, since synthesis still leaves the engines' registers without inferred gates
  (synth-split-1); nothing in synthesis changed.
- tree-diag-1, tree-diag-2 and views-diag-1 used scratch scripts, which are not committed; their readings of the port
  skew agreed with sign-off's within 1 ps on closure-8's grade (45.7 against 44.7 ps).
- The scratch runs clock-join-1 and hclk-root-1 shared the machine with closure-9, whose layouts they had built first.

