Verification
============

The top-level testbench (``tb/css_tb.sv``) was written from the interface page, not from the RTL. It drives both
streams and the AHB-Lite slave, keeps its own reference of the arithmetic (``tb/css_reference_pkg.sv``), checks that
reference against the model's vectors in ``tests/cases/`` at the start of every run, and compares every output beat
bit-exactly. Every run reads ``UPSETS`` at the end and requires zero, ends with the clock gate check below, and has a
watchdog.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - the workload case with the input always valid and the output always ready, ``FIGURE cycles_per_pixel``
       (fails above 1.01 times 10 / engines), the last stripe draining with the input idle
   * - ``test=stalls``
     - random stalls on both streams
   * - ``test=compute_reset``
     - ``rst_n`` alone in mid-stripe with both handshakes high, no transfer while the logic is in reset, handshake
       outputs changing only at ``clk`` edges, discard until ``s_axis_tuser``, the resend, and a beat and an AHB
       write and read in the first cycle after release; the phase sweep, a commit refused after a reset of the
       resend length, a reset of the resend length in each ``clk`` cycle of a commit's handshake, and ``rst_n``
       alone at its minimum length from six random start states, each with a first-cycle write (see Compute reset)
   * - ``test=fabric_reset``
     - ``hresetn`` alone in mid-traffic, the stream running on, registers back to their reset values, an AHB write
       and read in the first ``hclk`` cycle after release, then a compute reset of the resend length with no
       committed copy, after which a first-cycle ``COEF[0]`` write is taken
   * - ``test=both_resets``
     - both resets at their minimum lengths from random states and in every ``hclk`` cycle of a commit
   * - ``test=commits``
     - commits in every phase of a stripe and of the drain, each stripe on one whole set, the start hold, also with a
       stripe's last beat waiting in the full input buffer, seen at the ports in each of its two entries
   * - ``test=half_written``
     - a compute reset with a staging set half written
   * - ``test=reset_sweep``
     - a fabric reset in each ``hclk`` cycle of a commit, a compute reset in each ``clk`` cycle of a status
       transfer, and a compute reset of the minimum length in each ``clk`` cycle of a commit's whole handshake with
       a first-cycle write
   * - ``test=framing``
     - the framing case and its error count and interrupt, with stalls, and four restarts without
       ``s_axis_tlast`` while a commit is pending
   * - ``test=registers``
     - reset values, read and write, W1C, every ERROR response, the interrupt, a first commit of BT.709 with the
       input idle
   * - ``test=cases``
     - the extremes and BT.709 cases and five further coefficient sets
   * - ``test=test_mode``
     - every clock gate open while idle with ``test_mode`` high, the commit_a case bit-exact through open gates, a
       compute reset in mid-stripe, and ``s_axis_tready`` falling at the first ``clk`` edge of a compute reset, since
       the synchronizer is bypassed, then the gates closed again with ``test_mode`` low

The twelve runs took 3.3 s of simulation on ``css_asap7``, 2.4 s on the grade and 4.9 s on IHP together, by the
figure ``rtl_simulation_s`` of the function runs reset-function-1, made beside three layouts. Before the compute
reset runs grew they took 1.0 and 1.5 s on a quiet machine.

Clock gates
~~~~~~~~~~~

No output shows whether a clock gate is open, so the bench's models of the kit's gate cells
(``tb/models/ICGx1_ASAP7_75t_R.sv`` and ``tb/models/sg13g2_slgcp_1.sv``) count the edges that each instance lets
through, in ``tb/models/css_clock_probe_pkg.sv``. The bench reads only those counts, never the design. At the end of
every run, with the output drained and the input idle, it waits 48 ``clk`` cycles and requires that none of the
ENGINES + 3 gates (one for each engine, the decimator's row buffer, the upsampler's rows and the target ring) let an
edge through. With ``test_mode`` high each gate must let every edge through. The netlists of the gate-level runs take
their cells from the library, so there no gate reports, the bench prints that the gates were not checked, and these
checks are left out. A count of gates other than zero or ENGINES + 3 fails.

The full input buffer
~~~~~~~~~~~~~~~~~~~~~

The full-buffer part of ``test=commits`` answers a survivor of earlier runs on both levels, in which the input's
ready logic reads the ``s_axis_tlast`` marker of one fixed entry of the two-entry input buffer instead of its tail
entry. When a stripe's last beat waits in the full buffer behind the beat before it while a load is wanted, the
mutant lets ``s_axis_tready`` rise as soon as that beat moves on, and the next stripe's first beat is taken while the
load waits, which the start hold check fails.

The run reaches that state on purpose and sees it at the ports. It stalls the output, so that the engines stop
taking pixels and the input stops with both buffer entries full. With no load wanted ``s_axis_tready`` is low only
while both entries hold a beat, so the bench lets the output go one beat at a time until the stripe's last beat has
been taken, and counts the state if ``s_axis_tready`` then stays low for 100 cycles. Only then does it commit, wait
three times the time a request needs to cross, send the next stripe and release the output. Each luma beat that
leaves lets four more pixels in, so the last beat lands behind a waiting beat only when the stripe's length and the
count taken at the first stop agree modulo four. On ASAP7 the first stop comes after 117 beats, so the bench ends the
stripe three beats early (189 of a six-row stripe's 192, a framing error that the block pads). On IHP whole stripes
fit. The entry that the last beat
takes follows from the count of beats accepted since the reset, and a discarded beat ahead of every other attempt
moves it to the other entry. The run fails unless each entry was seen holding the last beat, and prints the count
(twice in each entry on both levels).

Copies of the RTL with either entry fixed fail the run at the start hold check on both levels, and a copy of the
bench that does not stall the output fails the cover (``the full input buffer with the last beat in each entry was
not reached``).

Compute reset
~~~~~~~~~~~~~

After each compute reset that the bench times, it writes ``COEF[0]`` (or ``CTRL`` with ``COMMIT`` set) with an
address phase in the first ``hclk`` cycle after the release, then reads the register back and reads ``STATUS``. The
value written differs from the staging set, so a taken write and a refused one read back differently. A refused write
must leave the old value, and ``COMMIT_PENDING`` must read 1 unless a commit of the bench's own was in flight, which
may end between the two transfers. A taken commit counts as a commit in the bench's model, and a refused one as
none. Where the interface fixes the outcome the bench requires it: ERROR after a reset of the resend length with a
committed set, and OKAY with none.

The phase sweep in ``test=compute_reset`` lets ``rst_n`` fall at 16 points of an ``hclk`` period, half a step
apart from its edges and not tied to ``clk``, with the stream idle and a committed set, first at the minimum length
and then at the resend length, and waits for each resend to end. At the minimum length the bench counts the edges
itself: the fifth ``clk`` edge after the fall, then two ``hclk`` edges on ASAP7 or six on IHP. It requires ERROR
exactly when that edge comes before the release, as ``doc/plan.rst`` (Reset lengths) derives, and leaves a point
within 5 ps of the release free, since a simulator without delays may order the two either way. Each point prints
its outcome, the derived one and the time between that edge and the release.

.. list-table:: First-cycle ``COEF[0]`` write in the phase sweep, 16 points at each length (reset-bench-1)
   :header-rows: 1

   * - Level
     - Minimum length, refused
     - Resend length, refused
     - As derived
   * - ``css_asap7_1180``
     - 9 of 16 (7.712 ns)
     - 16 of 16 (11.947 ns)
     - 16 of 16
   * - ``css_asap7``
     - 6 of 16 (7.735 ns)
     - 16 of 16 (12.441 ns)
     - 15 of 16, one within 5 ps
   * - ``css_ihp``
     - 0 of 16 (41.428 ns)
     - 16 of 16 (176.666 ns)
     - 16 of 16

The same sweep with the released bench's expectation, OKAY at both lengths, fails at all three levels with these
counts (reset-cause-1). The sweep over a commit resets ``rst_n`` for the resend length in each ``clk`` cycle of a
commit's handshake (37 resets on each ASAP7 level and 65 on IHP), just after a ``clk`` edge, and requires ERROR each
time. ``test=reset_sweep`` does the same at the minimum length, where either outcome is allowed.

``make bench-reset-fault`` runs ``test=compute_reset`` of ``css_asap7`` in the four-state simulator twice and passes
only if both fail: on a copy of the register file that takes a ``COEF`` write while a commit is pending, and with the
bench's resend length one ``hclk`` cycle short (``+resend_short=1``). The second fails at the eight resets 3 to 10
``clk`` cycles into a commit, where the compute side has loaded the set and raised its acknowledge. The reset clears it,
the commit's handshake ends as the fabric side sees the flag, and the resend starts one cycle later. On IHP a resend
length one cycle short passes the bench, because 4 of its ``hclk`` cycles allow for an upset, which only ``make upset``
makes (test ``resend``).

The resend test of ``make upset`` makes 32 compute resets of the IHP resend length after a committed set, with
``rst_n`` falling in the phase where the set-missing flag reaches the fabric side latest. One reset has no flip. The
others flip bit 1 of the fabric synchronizer's first or second stage for one ``hclk`` cycle after each of the edges 0
to 6 that follow the flag, or the launch flop for one ``clk`` cycle after each of the ``clk`` edges 5 to 21 while the
reset holds it. Each checks the flag's ``clk`` edge, the edge at which the filter's level rises and the resend's start
against ``doc/plan.rst`` (Reset lengths), then writes ``COEF[0]`` in the first ``hclk`` cycle after the release and
requires ERROR, the old value and ``COMMIT_PENDING``. The latest flips that still count (the first stage after edge
4, the second after edge 5 and the launch flop over edge 4) delay the level by 4 cycles, to edge 10, and the resend
starts at edge 11, one before the first edge after the release. All 32 writes are refused in both simulators
(reset-upset-1). ``make upset-resend-fault`` runs the test with the reset 2 ``hclk`` cycles shorter and passes only
if it fails; those three flips then get OKAY. One cycle short still passes, since the spare edge is the one allowed
for a handshake that finishes as the reset arrives, which this test does not make.

Longer runs
~~~~~~~~~~~

``make bench`` runs every run of both design files in the project's four-state simulator, and ``make bench-long``
adds ``test=counters``, which is not in the design files because it takes 13,982,836 ``clk`` cycles on ASAP7 and
20,973,620 on IHP (about 47 s for both levels in the four-state simulator, and more than the bench check's whole
budget in Verilator). It sends row pairs, each behind a discarded beat and opened and closed by one beat with both
markers, so that each counts two framing errors, the first discarded run after the reset aside. ``FRAMING_ERRORS``
must read 65,533 after 32,767 row pairs, then 0xFFFF after one more with ``IRQ_STATUS.FRAMING`` set, then 0xFFFF
again after three more, with the upper half zero and no ``FRAMING`` interrupt, since the count no longer rises. The
row pairs go on until ``STRIPES`` has read 65,535 and then 65,537, across the carry from its lower half into its upper
half, and a compute reset then clears both. ``make bench-fault`` runs the workload on a copy of the engine whose loop
clock enable is held at 1, and passes only if the bench fails it at the clock gate check. CI runs all three.

The speed grade ``css_asap7_1180`` runs the RTL and bench of ``css_asap7`` with ``clk`` at 847.0 ps, in sign-off's
bench run alone, since the four-state runs above would repeat ``css_asap7``'s. Release 1.1's bench failed its
``test=compute_reset`` there, on a first-cycle write that met the resend (``doc/design_review.rst``, case G5). With
the expectations above all twelve runs pass at the grade, and coverage and mutants are measured there too.

The upset interrupt
~~~~~~~~~~~~~~~~~~~

The ``UPSET`` interrupt is checked on IHP by the upset injection simulation (``make upset``). Its inject run enables
``IRQ_STATUS.UPSET`` before the first flip, with ``irq`` low, and requires that ``irq`` rises after the first flip
that counts (23 ``hclk`` cycles after it, seed 1), falls when the enable is cleared while the status bit stays set,
rises again with the enable, stays high through a W1C of the other bits, and falls with a W1C of the ``UPSET`` bit.
The s4 run, whose synchronizer flips never count, requires that ``irq`` stays low with the enable set. A copy of the
register file whose ``irq`` ignores the ``UPSET`` enable failed the inject run at these checks.

Coefficient stages
~~~~~~~~~~~~~~~~~~

On IHP the single coefficient stages have no vote and are repaired only by their reload from the shadow set in every
cycle. The ``stages`` test of ``make upset`` flips one bit at each of their 11 sites after a commit, requires every
stage to equal the shadow set again within ENGINES + 2 ``clk`` edges and then the workload to run bit-exact with
``UPSETS`` at zero, and ``make upset-reload-fault`` passes only if the test fails with ``COEFFICIENT_RELOAD`` at 0.

Not covered
~~~~~~~~~~~

No run makes an upset during a compute reset that also meets the end of a commit, the case for which the IHP resend
length counts its last ``hclk`` cycle and its 4 upset cycles together. The bench's sweep over a commit has no upsets,
and the resend test of ``make upset`` has an idle handshake. Metastability is not simulated either. The reset lengths
count up to a whole cycle to the first edge of each crossing, which also covers a first stage that resolves the old
way at the edge the change meets.

The wrap of ``STRIPES`` is not covered. The counter has 32 bits and no port presets it, and the shortest stripe is one
row pair of 64 pixels, so the wrap needs 2^32 stripes, about 9 x 10^11 ``clk`` cycles on ASAP7 at 10 / 3 cycles per
pixel, about two weeks in the four-state simulator at the rate of ``test=counters``, which carries ``STRIPES`` only
across the carry into bit 16.

Saturation of the two ``UPSETS`` counts is not covered either. It needs 65,535 corrected upsets in one domain, while
``make upset`` makes 157 flips.

With ``test_mode`` high the release of a compute reset is not timed. ``s_axis_tready`` rises only once the resend of
the coefficient set has crossed back, so the ports cannot show the two cycles that the synchronizer would add. Scan
shift itself is covered by ``make scan-flush`` on the netlists, not by the bench. The clock gate checks are not made
on netlists, as described above.

Mutants
-------

On the RTL of release 1.5, which release 1.6 keeps, the whole sign-off runs of closure-9 (commit 499bbc7) caught 28
of 30 mutants over all modules at each level, and in control logic 19 of 20 on ``css_asap7`` and ``css_ihp`` and 20
of 20 on the grade, where sign-off proved the engine's entry target load mutant equivalent, as it proved two other
control mutants at every level (closure-8 had left that mutant a survivor on the grade too). The survivors are those listed below: on
ASAP7 the dispatcher's wrap (``css_dispatch.sv``, line 169) and the engine's product bit (``css_engine.sv``, line
316), on IHP the steady condition of the compute synchronizer's request filter
(``css_sync.sv``, line 37), the clock inverted into the upsampler's row-buffer clock gate (``ihp_clock_gate.sv``,
line 9, drawn at pin ``CLK`` of ``u_upsampler.u_clock_gate.gate`` on the net that carries the filter's name because
it is the ``clk`` net), and among the control mutants on ``css_asap7`` and ``css_ihp`` the engine's entry target
load (``css_engine.sv``, line 163).

On the RTL of release 1.3 the whole sign-off runs of closure-6 (commit 7c8d9cb) caught 28 of 30 mutants over all modules
at all three levels, and in control logic 19 of 20 on both ASAP7 levels and 20 of 20 on IHP, as ``signoff run
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`` did on the same RTL at 66b5450 (CI run ci-dry-6).
Coverage reached 99.61% of lines and 98.60% of branches on both ASAP7 levels and 99.64% and 98.60% on IHP. The survivors
are those listed below: on the ASAP7 levels the dispatcher's wrap (now line 169), the engine's product bit and the slot
store's entry target, on IHP the two of earlier runs.

At commit 41ba923 (reset-function-1) the same command caught 28 of 30 mutants over all modules and 20 of 20 in control logic at all three levels (one more proved
equivalent on each ASAP7 level, two on IHP). Coverage reached 99.58% of lines and 98.28% of branches on both ASAP7
levels and 99.62% and 98.36% on IHP, as before. The grade draws the same mutants as ``css_asap7``, since the RTL is the
same. The IHP survivors are the two listed below. On both ASAP7 levels the engine's product bit below survives, and a
second one that the earlier runs caught: bit 0 inverted after the wrap of the dispatcher's round-robin candidate
(``css_dispatch.sv``, line 153 then). With three engines it swaps engines 0 and 1 as the next choice when the pointer's
engine is busy, and the choice stays among engines with a free slot, so every beat is still bit-exact. The release
1.1 bench failed it only in ``test=compute_reset``, where the changed timing moved its one first-cycle write onto the
resend (rebuilding that bench against the mutated netlist, the other eleven runs pass). No run observes which engine
takes a pixel, so this survivor stands without a better test. A check through the bench's gate probes was tried
(dispatch-probe-1): a pixel holds its engine's gate open for ten step-loop rounds, 81 cycles on ASAP7, so a gate that
opens or closes marks a hand-over, and no idle engine may come before the taker in round-robin order. It passed the
unchanged design, but caught the mutant in none of 90 sparse stripes (seeds 1 to 30 at 2, 4 and 8% input valid). The
mutant shows at the probes only when engine 2's entering slot is busy while engine 0 is idle and engine 1 is free,
and pixels reach the dispatcher in pairs, so only single pixels at exact offsets of the design's own input delay
would reach that state. That delay is not specified, and the check was not added.

The slot store of release 1.3 (``doc/plan.rst``, Step loop) adds a survivor in the engine: ``accept`` stuck at 1 as
the condition of ``entry_target_q <= in_target;`` (``css_engine.sv``, line 159, in ``gen_engine[N].u_engine``).
The entry target register is read only by the slot write at the edge after an accepted entry, and that write takes
the value loaded with the entry. Loading it in the other cycles changes no slot and no output, and costs only the
power that the enable saves. No run can observe it at the ports, and the bench is held at its release 1.2 content
in this release, so it stands as a listed survivor.

The figures of earlier commits follow.

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 4`` at commit 27c2a2d (runs so_fn_asap7 and
so_fn_ihp) caught 29 of 30 mutants over all modules and 20 of 20 in control logic (one more proved equivalent) on
ASAP7, and 28 of 30 and 20 of 20 (two more proved equivalent) on IHP. Before the clock gate check, the same draw at
commit 23225a6 and in the whole runs signoff-2 and signoff-3 gave 19 of 20 in control logic at both levels: the
engine's loop clock enable stuck at 1 survived, and it now fails the clock gate check that ends every run (the mutant
runs record ``test=registers``). The runs reached 99.58% of lines and 98.28% of branches on ASAP7, and 99.62% and 98.36% on IHP,
against 99.58% and 97.00%, and 99.62% and 97.13% before. The four points that no run of the design files reaches are
the saturating arms of ``FRAMING_ERRORS`` and of the compute ``UPSETS`` count, the carry into the upper half of
``STRIPES`` and the decimator's clip at 1023. ``test=counters`` reaches the first and the third outside the design
files, and ``make upset`` does not saturate ``UPSETS``.

The survivors, and why no output can show them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``css_engine``, top bit of a weight product's middle third stuck at 0 (ASAP7)
     - The bit cannot be 1 with the table's values, since light never exceeds 16,923,970, so 31 times it stays below
       2^29. The prover starts from arbitrary register values and does not find this.
   * - ``css_sync``, the steady condition of the request filter inverted (IHP)
     - Without upsets the level only moves three cycles sooner, which the specification leaves free. The mutant
       removes the upset filter, which only an upset injection can show.
   * - ``css_upsampler``, the clock inverted into its row-buffer clock gate (IHP)
     - The row buffer is never read in the cycle it is written, so a write half a cycle early changes no output in a
       simulation without delays. It is a timing fault.
   * - ``css_engine``, ``accept`` stuck at 1 as the load condition of the entry target (every level)
     - The register is read only at the edge after an accepted entry, which loads it, so extra loads reach no slot
       and no output.

Tests added since release 1.2
-----------------------------

The bench and its test cases stay as released in release 1.2. The tests added since stand as two patches in
``eco/``: ``eco1_tests.patch``, written for functional ECO 1 (release 1.4), and ``saturation_tests.patch``, for the
chroma saturation of release 1.5. ``make bench-src`` applies both, in that order, to a copy in ``build/bench/src/``,
and every level's design file names that copy's bench. The first patch adds four bench tests and three tests of the
upset bench, which ``make upset`` runs from the copy, and each covers a case of the review of the released RTL
(*Design review*, Released RTL and functional ECO 1). The second adds two bench tests.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Test
     - Case
     - What it checks
   * - ``framing_reset``
     - E1
     - ``FRAMING_ERRORS`` at 2, then a compute reset longer than the resend length with a stripe's first beat with
       both markers waiting at the input. The case counts before the first snapshot after the reset, which reads 1,
       and ``IRQ_STATUS.FRAMING`` must read set in the same ``hclk`` cycle in which the count first reads 1. Four
       rounds, each with another reset length and phase.
   * - ``framing_hreset``
     - E1
     - ``FRAMING_ERRORS`` at 1 or more, then one framing case for each point from one status transfer ahead of an
       8-cycle ``hresetn`` to a few ``hclk`` cycles after it. No case may be lost. It is reported before the reset,
       by the count and the event together, or after the release, where the count reads 0 until the first copy. The
       run fails if no case was reported only after the reset, since the sweep would then have missed its target.
   * - ``status_start``
     - E3, E8
     - ``STATUS`` in each ``hclk`` cycle after both resets, with ``rst_n`` at its minimum length falling at 8 points
       of an ``hclk`` cycle. ``COMMIT_PENDING`` and ``COMMITTED_VALID`` read 0, and ``SET_MISSING`` reads 1 from the
       address phase that the interface gives (Resets) at the latest and never falls again.
   * - ``status_sweep``
     - E7
     - ``FRAMING_ERRORS`` at 1, a framing case, and a compute reset of the minimum length 0 to the window plus 8
       ``clk`` cycles after it, which puts the reset in each ``clk`` cycle of a status transfer. The case is
       reported with its count or lost with it, and must be reported when taken more than the window plus 2 ``clk``
       cycles before ``rst_n`` falls (*Powell-CSS interface*, Compute reset window).
   * - ``upset_reset``
     - E1
     - IHP only. ``UPSETS[15:0]`` at 1, then 40 compute resets, each followed by one single-copy flip 8 to 47
       ``clk`` cycles after the release. A flip that counts must set ``IRQ_STATUS.UPSET``, one that comes before
       counting starts must leave it clear, and at least 20 must count.
   * - ``idle``
     - E2
     - IHP only. One flip in the slot counter and in two context sites of each idle engine. The copies must agree
       at the first ``clk`` edge, and ``UPSETS`` must rise by exactly one for each flip.
   * - ``window``
     - E6
     - IHP only. The same sites, flipped after the gate has sampled its enable for an edge. The enable is held at 0
       for the last 0.9 ns before the edge with the flip halfway through, or the flip lands in the edge's own time
       step after the gate's latch has closed. The copies still disagree after that edge, agree at the next, and the
       flip counts once.
   * - ``saturation``
     -
     - The reset set, committed unchanged, and two-row stripes of full-scale red, full-scale blue, R = 0x3FF00 and
       R = 0x3F000. The first three must saturate a decimated chroma at 1023 (red gives Y' 0x10D, Cb 0x171, Cr
       0x3FF), the last must give 1023 unrounded. Each beat is held to worked values and to the reference model.
   * - ``chroma_random``
     -
     - Six sets with their Cb and Cr rows drawn over all 16 bits, and a two-row and a four-row stripe of random
       pixels with each, against the reference model. The decimated chroma must reach both 0 and 1023.

The sign-off command allows the bench at most 12 runs, and the released bench has 12, so each new test is chained
onto a related run with a comma, as in ``+test=fabric_reset,framing_hreset``. The tests of a chain run one after
another in one simulation, each from its own power-on, and only the first may be a released test. The design files
chain ``framing_hreset`` onto ``fabric_reset``, ``status_start`` onto ``both_resets``, ``framing_reset`` onto
``half_written``, ``status_sweep`` onto ``reset_sweep``, and ``saturation`` and ``chroma_random`` onto ``cases``.

``framing_reset``, ``framing_hreset``, ``upset_reset``, ``idle`` and ``window`` fail on the release 1.3 RTL, as
recorded in run eco1-tests-1, and pass on the RTL since release 1.4. ``status_start`` passes on both, because E3
changes only the specification. It holds ``SET_MISSING`` to the first address phase on ASAP7 and the sixth on IHP,
one earlier than *Powell-CSS interface* (Resets) now allows, and none of its eight reset phases meets the case that
needs the later one. ``status_sweep`` also passes on both: it checks the window of E7, which release 1.3 already met.
``saturation`` and ``chroma_random`` fail at ``css_asap7`` and ``css_ihp`` on the decimator of release 1.4, which
rounded in 15 bits so that a rounded 1024 wrapped to 0, and pass on the mended RTL (saturation-tests-1). ``make
bench-saturation-fault``, part of CI, repeats them on that rounding and passes only when every run fails.

In the whole sign-off runs of release 1.6 (closure-9) the bench passed
16 of 16 items at each level with these tests in its runs, and gate-level simulation passed on the synthesized and
the final netlists. Coverage reached 99.61% of lines and 98.95% of branches on ASAP7 and 99.64% and 98.95% on IHP,
up from 98.60% of branches in release 1.4, because ``saturation`` reaches the decimator's saturation arm.
