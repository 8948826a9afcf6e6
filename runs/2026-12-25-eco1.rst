Functional ECO 1 on the release 1.3 layouts (eco1-layout and eco1-signoff-1)
=============================================================================

Functional ECO 1 fixes the interrupt that a compute reset lost, the first copy after ``hresetn`` that raised
nothing, and the idle IHP engine's double upset count (*Design review*, Released RTL and functional ECO 1). The
tests that show the faults ran first (eco1-tests-1). The ECO then ran on each level's final database of release 1.3,
through ``make LEVEL-eco1``, and the three whole sign-off runs judged the results with ``--record``.

The start databases are closure-6's: ``css_asap7`` and the grade after Vt recovery, ``css_ihp`` after its timing
ECO. During this work a make target rebuilt ``css_ihp`` from synthesis through both ECO rounds from the checkout of
7c8d9cb's layout inputs, and the rebuilt final database was byte for byte closure-6's (``cmp`` on ``6_final.odb`` and
``6_final.sdc``). The same accident rebuilt ``css_asap7``'s routed layout before Vt recovery, which was not compared,
since closure-6's copy had been overwritten. The Vt-recovered start of ``css_asap7`` is closure-6's own file.

How the patch is made
---------------------

The patched RTL is synthesized with each level's own settings. ``eco/transplant.py`` compares the register tables
of the released and the patched syntheses. The patch adds 12 registers on IHP (the pending flags and the held
snapshot's two bits, three copies each) and 4 on ASAP7, and removes the three copies of the released upset event
bit (one on ASAP7). A shared register counts as changed where what it reads of those registers differs between the
syntheses: 60 registers on IHP (the fabric state's bits 1 and 3, the interrupt bit and ``irq``, ``hrdata[2]``, the
48 copies of the fabric upset count and the status crossing's upset flag) and 5 on ASAP7. The script copies the input
cone of each into the layout, down to registers that both netlists have and the input ports. On IHP the engines'
upset flags move to their gated clocks and both gates get their new enable cones.

On IHP the cone of the fabric upset count is nearly 3,000 cells, most of it the disagreement logic of the fabric
side, which the release already has. There the copy also stops at every layout net that computes the same function
as a net of the new netlist. Such nets are found by two simulations of both netlists on 2,048 random words, one with
the copies of each triplicated bit agreeing but for a few flips and each register forced to all ones or zeros in an
eighth of the words, one with every copy drawn on its own. A net is taken only if it also reads the same registers
and ports, and never where it reads a register whose state the ECO changes. On ASAP7 the cones are copied whole.

Runs that failed on the way
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - What failed
     - Cause and fix
   * - Equivalence of the first IHP patch: ``hrdata[2]`` differs during ``hresetn``
     - Layout repair had moved loads between the two sides of inverter pairs (``rebuffer`` cells), so a released
       cell's output no longer carried its synthesized function. Shared nets are now found by simulating the layout's
       own netlist, not by name or structure.
   * - Removed flop still drives logic
     - The released upset bit's own voter fed its copies. Removed flops now let go of their inputs before the sweep.
   * - Equivalence: ``u_fabric_upsets`` still reads the removed bit
     - A carry into the count's top bits hid the removed bit's term from the random words. Nets that read a
       register whose state the ECO changes are no longer shared.
   * - Equivalence: the pending flag of the upset count ignores saturation
     - A count at 0xFFFF never showed in the random words. Registers are now forced to all ones and zeros in some
       words, a second simulation draws every copy apart, and a shared net must read the same registers.
   * - Sign-off equivalence on ASAP7: a pending flag's next state differs
     - Not traced within the session. The ASAP7 levels copy whole cones (``share = false``), 267 and 259 cells,
       and sign-off's equivalence passed.
   * - ASAP7 held bits on the free clock
     - The released held register is not clock gated, the patched one is. The new bits take a multiplexer of the
       kit's cells on the free clock, as their neighbours have.
   * - IHP fanout: a new tie net with 12 loads and a shared net with 18
     - The edits split such nets with tie cells and buffers of their own (3 added).
   * - IHP setup -2.4 ns, hold -0.80 ns
     - Two pending flop copies had joined the early clock net of the reset synchronizer, 1.6 ns ahead. Clock joins
       now take leaves at the join flop's depth of the tree.
   * - IHP setup -0.29 ns at an engine gate
     - The gate samples its enable at the clock's root, 1.5 ns ahead of the copies' edge, and the released
       disagreement logic was sized for the flag's full cycle. The gate enables' cones are copied whole
       (``gate_share = false``) and placed anew.
   * - IHP setup -0.24 ns into the upset count
     - A new load on a released net far from its driver. New cells now start beside the start nets they read.
   * - IHP setup -0.28 ns through hold delay cells
     - A new input had moved to a copy of its signal behind two delay cells. Such copies are not taken.
   * - Grade hold -6.2 ps on a new scan input
     - The new flop's scan neighbour was clocked 35 ps earlier. A new flop now follows a chain flop on its own
       clock leaf, ahead of any hold buffers to the next flop.
   * - Sign-off netlist read: an instance and a net of one name
     - The hold multiplexer's nets are named apart from its cells.
   * - Sign-off parasitics on IHP: 51 nets open
     - New flops had names with bare brackets, which a DEF reads as bus bits. New names are escaped as the layout's
       are.
   * - Sign-off electrical on IHP: ``haddr[4]``, ``haddr[6]`` and ``rst_n`` meet logic with no buffer
     - New loads hung on port nets. They now move to the nearest buffered copy of the signal.
   * - Sign-off frozen: ``FILLER*`` matches no change
     - The placement check leaves filler cells out, so the exception is gone.

Results
-------

The layouts and runs below come from commit 5440b9e's scripts (the same at e7c95d9).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``css_asap7_eco1``
     - ``css_asap7_1180_eco1``
     - ``css_ihp_eco1``
   * - Whole sign-off run
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - Cells added, removed, resized, moved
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
     - +10.0 and +10.0 ps (9.96)
     - +73.6 and +73.5 ps
   * - Power on the workload, release 1.3 and ECO
     - 21.09 and 21.10 mW (+0.04%)
     - 24.15 and 24.16 mW (+0.04%)
     - 96.02 and 96.34 mW (+0.33%)
   * - Static IR drop, VDD
     - 0.65%
     - 0.78%
     - 0.08%
   * - Equivalence with the patched synthesis
     - pass
     - pass
     - pass
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.61%, 98.60%
     - 99.61%, 98.60%
     - 99.64%, 98.60%

Every run also passed its bench (16 of 16 items, with the ECO's tests), gate-level simulation on the patched
synthesis and the final netlist, DRC and LVS, and the clocks and electrical checks. The cycles per pixel (3.33,
3.33 and 5.00) are those of release 1.3. Lines from the runs::

    css_asap7_eco1       frozen  cells_added 277, cells_removed 56, cells_resized 4, cells_moved 0, nets_rerouted 626
    css_asap7_1180_eco1  frozen  cells_added 269, cells_removed 56, cells_resized 3, cells_moved 0, nets_rerouted 609
    css_ihp_eco1         frozen  cells_added 1184, cells_removed 653, cells_resized 1, cells_moved 0, nets_rerouted 3604
    css_ihp_eco1         setup/func/slow_1p08V_125C 0.027895 ns, upset_settle.settle[3]$_DFFE_PP_/Q to
                         u_upset_count.triple.copy_0[15]$_DFF_P_/D

On IHP the worst setup path moved: the new pending flag of the upset count reads the count's enable logic, and that
net's extra load takes 3.5 ps from the path into the count's top bit. Hold is 0.1 ps lower on IHP and 0.04 ps lower
on the grade. Their worst paths were not compared with the release's.

The project's own checks on the ECO layouts passed: the scan flush through all eight chains of each level (chain
lengths 1,657, 1,659, 1,657, 1,656, 1,657, 1,656, 1,657 and 605 on ``css_asap7``; 1,656, 1,657, 1,660, 1,656, 1,657,
1,656, 1,657 and 605 on the grade; 1,525, 1,518, 1,515, 1,516, 1,515, 1,516, 1,516 and 1,930 on IHP), the scan
report seen to fail against the release's chains, the four-state reset runs on the patched RTL and the final
netlists, ``make upset-eco1`` with its eight tests, three copies of every protected bit at least 14.18 um apart
(the new ones at least 15.42 um), the grade's drop-in checks, the targets, the clock reports and the power
breakdowns. Leakage at the typical corner went from 25.53 to 25.63 uW on ``css_asap7`` and from 44.71 to 44.84 uW on
the grade, with the Vt mix unchanged to the tenth of a percent (88.8% RVT and 1.7% SLVT, 84.9% and 2.3%).

What failed or went unchecked
-----------------------------

- ``make signoff`` did not run from a clean clone in this session, nor ``signoff run --release`` at the six
  configurations. The ECO runs were started by hand from the make targets that ``make signoff`` calls, on the
  release layouts of closure-6.
- The cause of the ASAP7 equivalence failure with shared nets was not found.
- On ASAP7 the simulation-based sharing of nets is off, and on IHP it rests on equivalence to catch a wrong match.
- On IHP a control mutant that release 1.3 caught survives (``css_engine.sv:163``, the engine's entry target load,
  the same case that survives on ASAP7), 19 of 20 against a floor of 70%.
- On IHP engine 1's upset flag joined a gated leaf one level shallower than its join flop, since the leaves at that
  depth near it were full, so it is clocked 0.5 ns ahead of the engine's other registers and the engine's spread at
  the slow corner is 617 ps. Sign-off's clocks check passed.
- The hand-off views of the two ASAP7 ECO levels were rebuilt after a failure in their first attempt, which asked
  for the release's Vt report, whose inputs an earlier rebuild had removed.
- CI on a clean clone of e7c95d9 (ci-dry-9) passed 16 of 16 steps in 15.5 minutes, with two sign-off runs going on
  beside it, and on 6ff6d4e (ci-dry-10) in 10.4 minutes.
- ``make views-LEVEL_eco1`` built and checked the hand-off views of all three ECO layouts.
