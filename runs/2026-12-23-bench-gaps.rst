Function runs after the bench's new checks (so_fn_asap7, so_fn_ihp)
====================================================================

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 4 --out build/so_fn_LEVEL`` ran at commit
27c2a2d, one level after the other, on the frozen RTL of 14279a1. The bench had gained the clock gate check that ends
every run, the run ``test=test_mode``, and a full-buffer part of ``test=commits`` that fails unless the ports have
shown its state (``doc/verification.rst``). No layout check ran, and neither did ``gatesim``, so the twelfth run has
not yet run on the netlists inside a sign-off run.

.. code-block:: text

   css_asap7
   PASS  design       14 of 14 items passed, 4 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 186 s
           note: survivor 5 (all): rtl/css_engine.sv:245: gen_engine[0].u_engine.g_split.middle_q[89] stuck at 0
   SIGNOFF PARTIAL css_asap7 (not signed off): 4 passed

.. code-block:: text

   css_ihp
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 168 s
           note: survivor 10 (all): rtl/css_sync.sv:37: u_config_sync.u_compute_sync.filter.steady inverted
           note: survivor 16 (all): rtl/product/ihp_clock_gate.sv:9: u_config_sync.u_compute_sync.filter.u_state.clk
           inverted at pin CLK of u_upsampler.u_clock_gate.gate
   SIGNOFF PARTIAL css_ihp (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``css_asap7`` before
     - ``css_asap7`` after
     - ``css_ihp`` before
     - ``css_ihp`` after
   * - Mutants over all modules, of 30
     - 29
     - 29
     - 28
     - 28
   * - Mutants in control logic, of 20
     - 19
     - 20
     - 19
     - 20
   * - Lines covered
     - 99.58%
     - 99.58%
     - 99.62%
     - 99.62%
   * - Branches covered
     - 97.00%
     - 98.28%
     - 97.13%
     - 98.36%
   * - Bench runs, wall time of their simulations in Verilator
     - 11, 1.1 s
     - 12, 1.0 s
     - 11, 1.5 s
     - 12, 1.5 s

The before figures are those of the whole runs signoff-2 and signoff-3, and the wall times those of the mutant runs at
commit 23225a6. The mutant draw is the same, and the one change
in it is the engine's loop clock enable stuck at 1, which survived at both levels and now fails the clock gate check
at the end of ``test=registers``, the first run that the mutant runs repeat.

The new checks were each seen to fail on copies in the build folder: the engine with its loop clock enable held at 1
(every run, and ``make bench-fault``), the engine with its gate's test pin tied low and the reset synchronizer without
its bypass (``test=test_mode``), the input with either fixed entry in its ``tlast`` look-up (``test=commits``, at the
start hold check), a bench that does not stall the output in the full-buffer part (``test=commits``, at the cover),
and a register file whose ``irq`` ignores the ``UPSET`` enable (``make upset``, the inject run).
