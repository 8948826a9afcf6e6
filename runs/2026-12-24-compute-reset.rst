The coefficient write after a compute reset: cause, specification and bench (reset-cause-1 to reset-function-1)
================================================================================================================

Release 1.1 left ``css_asap7_1180`` open on the bench's ``test=compute_reset`` run, which writes ``COEF[0]`` in the
first ``hclk`` cycle after a compute reset of the minimum length and failed on an ERROR response at 847 ps while it
passed at 941.2 ps. None of the runs below changes the RTL or an input of a layout.

reset-cause-1: the phase sweep against the released expectation
----------------------------------------------------------------

The bench at 92abc3b sweeps the fall of ``rst_n`` over 16 points of an ``hclk`` period, half a step from its edges
and not tied to ``clk``, at the minimum length and at the resend length, with the stream idle and a committed set.
Each point writes ``COEF[0]`` in the first ``hclk`` cycle after the release and still expects OKAY, as the released
bench did, and prints the outcome that the edge count of ``doc/plan.rst`` (Reset lengths) gives for its own edges.
``signoff run signoff/LEVEL.toml --only bench -j 4`` at each level::

    css_asap7_1180  phase sweep counts: minimum length 7 OKAY 9 ERROR, resend length 0 OKAY 16 ERROR
    css_asap7       phase sweep counts: minimum length 10 OKAY 6 ERROR, resend length 0 OKAY 16 ERROR
    css_ihp         phase sweep counts: minimum length 16 OKAY 0 ERROR, resend length 0 OKAY 16 ERROR

    phase sweep: minimum length 7.712 ns, fall at 0.5/16 of hclk: ERROR, derivation ERROR, missing flag seen 0.290 ns before the release

The run fails at every level, and all 96 outcomes equal the derived ones. The write is refused whenever the fabric
side sees the set-missing flag before the release: the compute reset sets the flag at the fifth ``clk`` edge after
the fall, the fabric side sees it two ``hclk`` edges later on ASAP7 and six on IHP, and starts the resend at the next
edge. The released bench had one phase, which fell on the OKAY side at 941.2 ps and on the ERROR side at 847 ps. On IHP
the flag is seen 50 to 64 ns after a release of the minimum length, so no write there meets the resend.

A first version of the sweep showed ERROR at 7 of the 16 IHP points where the count gave OKAY. The bench had started
each reset once ``COMMIT_PENDING`` read 0, and on IHP that is before the previous reset's resend had even started, so
the next write met the earlier resend. The bench now waits for the flag's crossing and the resend's end (the
``wait_resend_done`` step). The same gap is why the integration notes now say that ``COMMIT_PENDING`` can read 0 for a
while after the release.

reset-bench-1: the bench with the new expectations
--------------------------------------------------

At 41ba923 the first-cycle write after each timed compute reset writes a value that differs from the staging set and
reads it back with ``STATUS`` (``compute_reset_first_write``). The sweep holds the minimum length to the edge count,
leaving a point within 5 ps of the release free, and requires ERROR at the resend length. What changed in ``tb/``:

- ``test=compute_reset`` gains the phase sweep, a ``CTRL`` commit refused after a reset of the resend length (the
  stripe after the resend must use the committed set, with a different staging set, and ``COMMIT_DONE`` must stay 0),
  a reset of the resend length in each ``clk`` cycle of a commit's handshake, and ``rst_n`` alone at its minimum
  length from six random start states. Its second reset's first-cycle write now takes either outcome, checked by the
  read-back, where it used to expect OKAY. Its watchdog grows from 120,000 to 400,000 ``clk`` cycles, and a wait on
  accepted beats counts from the beats accepted before it.
- ``test=fabric_reset`` holds its compute reset, with no committed set, for the resend length and requires the
  first-cycle write to be taken.
- ``test=reset_sweep`` resets at the minimum length in every ``clk`` cycle of a commit's whole handshake (34 to 65
  resets) where it stopped after the length of a status transfer (about 7 ``hclk`` cycles), each with the
  first-cycle write, a ``CTRL`` commit in every third. Its watchdog grows from 300,000 to 600,000 cycles.
- ``+resend_short=N`` shortens the bench's resend length, for the fault run below.

All twelve runs pass at the three levels (``--only lock,design,bench,coverage,mutants``, reset-function-1)::

    css_asap7_1180  phase sweep counts: minimum length 7 OKAY 9 ERROR, resend length 0 OKAY 16 ERROR
                    resend length over a commit: 37 resets in 37 clk cycles of a 10 hclk cycle handshake
                    first-cycle writes after a compute reset: 10 OKAY, 66 ERROR, 16 as derived, 0 within 5 ps of the edge
                    minimum length over a commit: 37 resets in 37 clk cycles of a 10 hclk cycle handshake, first-cycle writes 17 OKAY 20 ERROR
    css_asap7       phase sweep counts: minimum length 10 OKAY 6 ERROR, resend length 0 OKAY 16 ERROR
                    first-cycle writes after a compute reset: 14 OKAY, 62 ERROR, 15 as derived, 1 within 5 ps of the edge
                    minimum length over a commit: 34 resets in 34 clk cycles of a 10 hclk cycle handshake, first-cycle writes 15 OKAY 19 ERROR

reset-fault-1: the compute reset run seen to fail
-------------------------------------------------

``make bench-reset-fault`` at 41ba923 runs ``test=compute_reset`` of ``css_asap7`` in the four-state simulator on a
copy of ``css_regs.sv`` whose ``refused`` term leaves out the ``COEF`` registers, and on the unchanged design with
``+resend_short=1``. Both runs fail, as the target requires::

    ERROR 170.334 ns [compute_reset] minimum length, fall at 0.5/16 hclk: first-cycle write got OKAY, the derivation gives ERROR (missing flag seen 0.313 ns before the release)
    58 errors
    ERROR 2505.334 ns [compute_reset] resend length, 3 clk cycles into a commit: first-cycle write got OKAY, expected ERROR
    8 errors

The eight failures of the short length are the resets 3 to 10 ``clk`` cycles into the commit, where the reset
clears the acknowledge of a commit whose set has loaded, so the handshake ends as the flag is seen and the resend
starts one edge later: the ``hclk`` cycle that the resend length counts for it (review case C2).

reset-upset-1: an upset during a reset of the IHP resend length
---------------------------------------------------------------

``make upset`` at cd06f27 adds the test ``resend`` to the upset bench: 32 resets of 176.666 ns, one without a flip,
14 with a one-cycle flip of bit 1 of the fabric synchronizer's first or second stage, and 17 with a one-cycle flip of
the launch flop while the reset holds it. All four tests pass in both simulators in 55 s::

    resend: 32 resets, 1 without a flip, flips first 7, second 7, launch 17, level delay -1 to 4 hclk cycles, writes 32 ERROR 0 OKAY
    UPSET PASS

``make upset-resend-fault`` runs the test 2 ``hclk`` cycles short (150.000 ns) and passes only on its failure::

    ERROR 5075.287 ns [resend] first after hclk edge 4, 1 to 0: COEF[0] write in the first cycle after the release answered OKAY
    ERROR 10555.561 ns [resend] second after hclk edge 5, 1 to 0: COEF[0] write in the first cycle after the release answered OKAY
    ERROR 18075.937 ns [resend] launch after clk edge 14, over hclk edge 4: COEF[0] write in the first cycle after the release answered OKAY

One cycle short, all 32 writes are still refused, since that cycle is the one counted for a handshake that ends as
the reset arrives, which this test does not make. No run combines the two.

reset-function-1: coverage and mutants at three levels
------------------------------------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`` at 41ba923 (the grade at ``-j 4``, the
others at ``-j 3`` beside the layouts).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines and branches
     - Mutants, all and control
     - Simulation of the twelve runs
   * - ``css_asap7_1180``
     - 12 of 12 runs
     - 99.58% and 98.28%
     - 28 of 30 and 20 of 20
     - 2.4 s
   * - ``css_asap7``
     - 12 of 12 runs
     - 99.58% and 98.28%
     - 28 of 30 and 20 of 20
     - 3.3 s
   * - ``css_ihp``
     - 12 of 12 runs
     - 99.62% and 98.36%
     - 28 of 30 and 20 of 20
     - 4.9 s

Coverage is as at closure-3. The IHP survivors are the two of earlier runs. On both ASAP7 levels a survivor is new
against the 29 of 30 of earlier runs::

    note: survivor 3 (all): rtl/css_dispatch.sv:153: bit 0 of the value after 'candidate = candidate - (ENGINE_BITS + 1)'(ENGINES);' inverted, in the logic of u_dispatch.chosen (Yosys's $mux, pin Y, bit 0 of 2)

We rebuilt the bench of e7257f7 against sign-off's mutated netlist of ``css_asap7`` and ran its twelve runs with
``+signoff_mutant=3``: only ``test=compute_reset`` fails, on ``access in the first cycle after the compute reset
refused``. The mutant changes which of two ready engines takes a pixel after a wrap, which moves the timing of the
old bench's one first-cycle write onto the resend. The catch rested on the expectation that this work removed, and
no run observes the engine order, so the survivor stands (``doc/verification.rst``, Mutants).

dispatch-probe-1: a check of the engine order through the gate probes
--------------------------------------------------------------------

To answer survivor 3, a check was drafted on c6355c2 that reads only the bench's clock gate probes once a ``clk``
cycle. A pixel keeps its engine's gate open for ten step-loop rounds (81 cycles on ASAP7, as measured), so an opening
gate marks a pixel given to an idle engine and a closing one that engine's last pixel, and since pixels leave in the
order they entered, no idle engine may come before the taker in round-robin order from the pointer. The unchanged
design passed it in ``test=stalls`` with a sparse stripe at 2, 3 and 5% input valid (41, 32 and 27 hand-overs
judged), and the existing runs judged nothing, since there the engines never go idle. The mutant was caught in none
of 90 sparse stripes (seeds 1 to 30, 8 rows, input valid 2, 4 and 8%). A build that read the dispatcher, for the
diagnosis alone, showed the mutant's wrong choice being made while engine 0 was still busy, so nothing differed at
the probes, because pixels reach the dispatcher in pairs on consecutive cycles. A model of the specified behaviour
caught it in 0 to 2% of random 64-pixel schedules and with a hand-built schedule of five single pixels at set
offsets modulo 8 cycles, which would copy the design's unspecified input delay into the bench. The check was not
committed. The mutant run at c6355c2 in this attempt (``-j 3``) gave the figures of reset-function-1: 28 of 30 and
20 of 20, survivors 3 and 5.

reset-gatesim-1: netlist runs of the new bench
----------------------------------------------

Before ``make signoff``, ``signoff run signoff/LEVEL.toml --only gatesim`` ran the bench of 41ba923 on the
synthesized and final netlists of layouts built from the unchanged layout inputs (commit e7257f7) in
``/var/cache``: 24 of 24 items passed at each level (960 s on the grade, 982 s on ``css_asap7`` and 987 s on
``css_ihp``, each at ``-j 3`` or ``-j 4`` beside other runs). The final DEFs and netlists of those layouts are the
same files as closure-4's.

ci-dry-5: CI from a clean clone
-------------------------------

``bash .ci/run`` on a clean clone of c6355c2 beside the lock, with ``CI=true`` and an empty ``HOME``, beside
closure-4's layouts and its first whole run: ``14 passed, 0 failed`` in 1,793 s. The three function steps took the
most, their mutant checks 900 to 970 s each and their bench checks 320 to 400 s on the loaded machine, where the
bench runs of ``test=compute_reset`` and ``test=reset_sweep`` are now about three times as long as in release 1.1. CI
on a quiet machine was not measured at this commit; at e7257f7 it took 1,009 s (ci-dry-4).

closure-4: make signoff at c6355c2
----------------------------------

``make signoff`` rebuilt all three levels from a clean clone of commit c6355c2 with an empty build folder, as for
closure-3. The whole runs ended::

    css_asap7: SIGNOFF PASS css_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_asap7_1180: SIGNOFF PASS css_asap7_1180: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    css_ihp: SIGNOFF PASS css_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    25 passed, 0 open, 0 failed

``make signoff`` took 4 hours 10 minutes (04:32 to 08:42) on the 15-core machine, with the CI run ci-dry-5 beside
its layouts and the release runs below beside its later parts. Up to 33 GB of the 47 GB were in use, with the IHP
whole run and the grade's release run together. The whole runs gave setup and hold slack of +10.1 and +6.6 ps on
``css_asap7``, +6.9 and +9.1 ps on the grade (354.55 Mpixel/s) and +20.5 and +80.1 ps on ``css_ihp``, as in
closure-3. The record ``runs/signoff.csv`` came out byte for byte equal to closure-3's at all three levels, so the
clone's tree stayed that of c6355c2. The final DEFs and netlists are the same files as those of the layouts built
earlier that day from the same inputs at e7257f7 (reset-gatesim-1), so the pictures of release 1.1 stand. In the
whole runs the grade's and ``css_asap7``'s mutants were 28 of 30 and 20 of 20, with the survivors of
reset-function-1, and coverage as there.

release-3: the release runs at c6355c2
--------------------------------------

``signoff run signoff/LEVEL.toml --release`` in the same clone on closure-4's layouts, each level's run started as
soon as its whole run had passed and memory allowed (``-j 5``, ``-j 4`` and ``-j 6``)::

    SIGNOFF PASS css_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS css_asap7_1180: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS css_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

They took 46, 55 and 40 minutes, the grade's beside the IHP whole run. With ``--release`` the command leaves out the
kit's extra DRC rules on ``css_ihp``, as in release-2. The record check passed at each level, so release 1.2 is commit
c6355c2 itself, with all three levels signed off.
