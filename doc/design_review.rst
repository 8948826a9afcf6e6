Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by
reading the plan against the requirements. Each row gives a failing case that the review showed, its severity, what
the design does about it and the test or run that shows the fix. A row says "covered" only where that test exists and
passes, and names the run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - R1
     - high
     - A commit is pending when a stripe ends. The front end switches at the next stripe's first pixel while the
       engines are still two rows behind, so the last 64 pixels are bisected with new weights against old targets.
     - A load waits until no stripe is open and every accepted pixel has left the engines, and the next stripe's first
       beat waits for it. One shadow set then loads everywhere at once.
     - bench run ``test=commits``, covered at both levels
   * - R2
     - high
     - After a compute reset alone nothing restarts the coefficient transfer, and a refetch from the registers would
       take half of a set that software is still writing.
     - Staging registers and a committed copy on the fabric side. A synchronized "set missing" level makes the fabric
       resend the committed copy when it is valid.
     - bench run ``test=half_written``, covered at both levels
   * - R3
     - high
     - A fabric reset just after a commit clears the coefficients while the compute side still copies them. Status has
       the same fault under a compute reset.
     - Held data is never cleared while the other side can see the request. The committed copy is not reset, only its
       valid flag. The status snapshot follows the same rule.
     - bench run ``test=reset_sweep``, covered at both levels
   * - R4
     - medium
     - An AHB write in the first cycle after ``hresetn`` rises is dropped by a two-stage released reset but answered
       OKAY.
     - ``hresetn`` is a synchronous reset used directly, since AMBA releases it synchronously.
     - bench runs ``test=compute_reset`` and ``test=fabric_reset``, covered at both levels
   * - R5
     - high
     - On IHP an upset clears an engine context's valid bit and the pixel never retires, or flips its step count and
       shifts every later pixel.
     - Valid bit and step count of every context are triplicated on IHP, and so is each engine's slot counter since
       release 1.3. The packer's sequencer state is triplicated in place of a resynchronization at each stripe start.
     - ``tests/upset/run.sh``, 52 flips in the engine contexts and slot counters among 161, output bit-exact, covered
   * - R6
     - high
     - Synthesis merges the three copies of a triplicated register and the voter becomes a wire, while every check
       still passes.
     - The synthesis script keeps the copies, and a project script counts three flops for each protected bit in the
       synthesized and placed netlists.
     - ``scripts/count_tmr.py`` on the synthesized and placed IHP netlists, 1,219 protected bits with three flops
       each (run trial-3). It fails on a netlist with the second and third copies removed.
   * - R7
     - medium
     - The IHP west region cannot hold the triplicated register file if it is a tenth of the strip.
     - Regions are sized for each kit from the synthesized area of each hierarchy.
     - run trial-3 and ``scripts/check_floorplan.tcl``, every region 59 to 61% full, covered
   * - R8
     - medium
     - With a skew of three target entries, odd rows wait for the chroma path latency and the block sustains only 7.7
       cycles per pixel.
     - The skew covers the filters' reach and the chroma path latency. The plan derives it from the RTL.
     - bench run ``test=workload``, 3.33 and 5.00 cycles per pixel, covered
   * - R9
     - medium
     - A PQ inverse EOTF with one segment per octave is up to 6.7 codes off, and bit-exactness with the model hides it.
     - Eight segments per octave.
     - ``model/test_model.py``, worst 0.215 code over every input, covered
   * - R10
     - low
     - After the last stripe, with the input idle, the last two rows wait for more input.
     - ``s_axis_tlast`` releases the last two rows with the bottom chroma row replicated.
     - bench run ``test=workload``, which ends with the input idle, covered
   * - R11
     - medium
     - On IHP, voting a request before a synchronizer breaks the crossing rule, and an upset in a request
       synchronizer could copy a half-written set.
     - Single synchronizers fed from voted sources, a committed copy that only changes with the handshake idle, and
       a triplicated compute reset synchronizer.
     - crossings check on the placed netlists (``signoff run --only crossings``, 6 of 6 at both levels) and
       ``tests/upset/run.sh`` with flips in every reset synchronizer copy, covered
   * - R12
     - low
     - The requirements quote 354 Mpixel/s for three engines, which needs 3.0 cycles per pixel.
     - The plan quotes 318.75 Mpixel/s and holds the design to 3.7 cycles per pixel.
     - bench run ``test=workload``, covered
   * - R13
     - medium
     - ``s_axis_tready`` from a flop with a synchronous reset completes a beat at the first edge after ``rst_n``
       falls.
     - Superseded by S1. The reset is synchronized on both edges, the handshake flops clear first and the logic
       behind them one cycle later, so no beat is taken by logic in reset.
     - bench run ``test=compute_reset``, covered at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - S1
     - high
     - Gating ``s_axis_tready`` and ``m_axis_tvalid`` by an asynchronously asserted reset lets them fall just before
       a ``clk`` edge, so the neighbours' flops can disagree or go metastable and their pointers stay corrupt.
     - Both edges of ``rst_n`` are synchronized. The handshake flops clear at a ``clk`` edge and the logic behind them
       resets one cycle later.
     - bench run ``test=compute_reset``, which checks that both handshake outputs change only at ``clk`` edges,
       covered at both levels
   * - S2
     - high
     - A commit is pending and the upstream block restarts mid-stripe, so the open stripe never gets its
       ``s_axis_tlast``. With the input held for the load, the last rows can never drain and the stream hangs.
     - A beat with ``s_axis_tuser`` high closes the open stripe, padding its row pair with zero pixels, and the load
       waits only for the engines to empty.
     - bench run ``test=framing``, four cuts with a commit pending, inside a row pair and at its boundary, with
       the commit written before the cut and during the padding, covered at both levels
   * - S3
     - high
     - On IHP an upset in a valid bit that is not triplicated, between the engines and the output, loses a pixel that
       the packer waits for, and the block hangs.
     - Every valid, occupancy, pointer and stripe marker bit from the input skid to the output skid is a
       ``css_tmr_reg`` on IHP, 155 bits in 23 registers more than before. Pixel data stays single.
     - ``tests/upset/run.sh``, test ``s3``: 25 single-copy flips, one at each of 25 sites, each made while its bit is
       live (a set valid or marker cleared, a clear ready or grant set), all 1,152 beats bit-exact and ``UPSETS``
       25, covered. With ``--double`` two copies flip and the test fails.
   * - S4
     - high
     - An upset in the fabric side's acknowledge synchronizer during a pending commit ends the commit early, and the
       set is never loaded while software is told it was.
     - On IHP a changed request or acknowledge is acted on only after four equal samples, with the filter state
       triplicated.
     - ``tests/upset/run.sh``, test ``s4``: six one-cycle flips on the request and acknowledge paths of a pending
       commit change nothing, and the same test fails with the filter removed, covered
   * - S5
     - high
     - Loading a set only at a stripe's first pixel hangs after a compute reset in mid-stripe, or at start-up when the
       driver commits before starting the camera.
     - A requested set loads whenever no stripe is open and the engines are empty, without waiting for a pixel. After a
       compute reset the input discards beats until ``s_axis_tuser``.
     - bench runs ``test=compute_reset`` (reset in mid-stripe, resumes at the next ``s_axis_tuser``) and
       ``test=registers`` (a BT.709 commit with the input idle and no stripe sent completes and applies to the first
       stripe), covered at both levels
   * - S6
     - medium
     - The three copies of a protected bit are placed side by side, and one particle strike upsets two of them.
     - A step after detailed placement moves the copies of each bit at least 14 um apart and locks them, so that
       repair cannot pull them back. The plan takes 10 um as the charge-sharing distance.
     - ``scripts/check_tmr_spacing.py`` in ``make check-tmr`` on the placed layout and in ``make signoff`` on the
       final one. It fails on the final layout of run route-1, made without the step, with 3,055 pairs under
       10 um. Covered

Speed grade review
------------------

The grade ``css_asap7_1180`` changes the plan, so its cases were read against the requirements in the same way before
its layout was built. A later change to the step loop's stages gets a row here before its RTL is written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - G1
     - high
     - The bench prints the workload's cycles per pixel to two decimals. At exactly 1 / 1.18 GHz a figure printed as
       3.33 can stand for up to 3.335, which gives 353.8 Mpixel/s, under the 354 of the goal.
     - The grade's period is 847.0 ps, 0.4 ps under 1 / 1.18 GHz, which gives 354.0 Mpixel/s at 3.335.
     - goal ``pixel_rate_mpx_s`` judged in the grade's whole sign-off run of ``make signoff``
   * - G2
     - medium
     - The outline is fixed by ``css_asap7``'s netlist at 58%. A netlist resized for a 10% shorter cycle starts higher
       in it, and a check that holds it to 58% fails, or an outline grown to fit is no longer a drop-in.
     - The grade keeps the core of 5,206 sites by 209 rows, and the floorplan check holds it to a ceiling of 84%,
       derived in the plan (Speed grade, Starting utilization) from trials up to 93%.
     - ``make css_asap7_1180-check-floorplan``: 59.48% against 84%, in CI; seen to fail with a ceiling of 55%
       (grade-util-1)
   * - G3
     - medium
     - If the grade misses 1.18 GHz, a release run with ``--release`` at every level cannot pass, and the two levels
       that passed would not be released.
     - A missed grade would stay in ``signoff/pending`` with its best slack, and ``--release`` would run at
       ``css_asap7`` and ``css_ihp`` alone, with the grade listed as not signed off.
     - Exercised for another cause: the grade met its timing, but the bench's ``test=compute_reset`` run fails at
       its period (case G5), so its whole run ended ``SIGNOFF OPEN`` in ``make signoff`` (closure-3) and the release
       run judged ``css_asap7`` and ``css_ihp`` alone (release-2). With the bench of release 1.2 the grade passed
       (closure-4, release-3)
   * - G4
     - medium
     - The SoC places the grade in the slot of ``css_asap7``. A pin that moves by one track, or a feed point that
       differs, breaks the SoC's routing or its power analysis.
     - The grade reuses the floorplan, pin, grid and feed point scripts in the same core. A check compares the two
       levels' pins and outlines.
     - ``make check-dropin`` on the placed layouts in CI, and on the abstracts in ``make signoff``; seen to fail on a
       moved pin
   * - G5
     - medium
     - After a compute reset alone the fabric side resends its committed set, and while the resend is pending a
       ``COEF`` write gets the ERROR response that ``doc/interface.rst`` specifies. The compute side's reset sets the
       set-missing flag at its first edge in reset, the flag crosses to ``hclk`` during the reset, and the fabric side
       starts the resend as soon as it sees it. Whether the bench's write of ``COEF[0]`` in the first ``hclk`` cycle
       after a reset of the minimum length meets the resend therefore depends on the phase of the two clocks when
       ``rst_n`` falls, not on the grade's period alone. The bench ran one phase, which passed at 941.2 ps and failed
       at 847 ps. Swept over 16 phases, the write is refused at 9 of them at 847 ps, 6 at 941.2 ps and none on IHP.
     - None in the design: the response is the specified one. The interface now gives a resend length beside the
       minimum length, and the bench accepts either outcome at the minimum length and holds each to the derivation
       (cases C1 to C6 below).
     - the phase sweep of ``test=compute_reset`` against the released expectation, which fails at all three levels
       (reset-cause-1); the grade's bench run passes with the new expectations (reset-bench-1)

Compute reset review
--------------------

The grade's failing bench run (G5) led to a reading of the handshake RTL against the interface for every write that
can meet a compute reset. The cases below came out of it. Their fixes change the specification and the bench, and
leave the RTL and the layouts as released.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - C1
     - high
     - The response to a write in the first ``hclk`` cycle after a compute reset is set by the reset's length and the
       phase of both clocks, and the bench tested one phase, so a pass said nothing about the others.
     - The interface gives the minimum length and a resend length, with either outcome allowed between them. The bench
       sweeps the fall of ``rst_n`` over 16 points of an ``hclk`` period at both lengths, at each level's period, and
       holds each outcome at the minimum length to the plan's edge count.
     - ``test=compute_reset``, phase sweep, at all three levels: at the minimum length 9, 6 and 0 of 16 refused at
       ``css_asap7_1180``, ``css_asap7`` and ``css_ihp``, all as derived, and 16 of 16 refused at the resend length
       (reset-bench-1), covered
   * - C2
     - high
     - A reset that meets the end of a commit or resend clears the acknowledge that the handshake waits for. The
       handshake then ends at the edge after the one that sees the flag, and the resend starts one ``hclk`` cycle
       later than after an idle handshake.
     - The resend length counts one ``hclk`` cycle for it.
     - ``test=compute_reset``: a reset of the resend length in each ``clk`` cycle of a commit's handshake, every
       first-cycle write refused (37, 37 and 65 resets). With the length one ``hclk`` cycle short the run fails at
       the eight resets 3 to 10 ``clk`` cycles into the commit on ``css_asap7`` (``make bench-reset-fault``,
       reset-fault-1), covered
   * - C3
     - high
     - On IHP one upset in the set-missing flag's synchronizer stages or its launch flop restarts the four-sample
       filter and delays the resend by up to 4 ``hclk`` cycles.
     - The IHP resend length counts 4 ``hclk`` cycles for it.
     - ``make upset``, test ``resend``: 32 resets of the resend length, 31 of them with one flip of either
       synchronizer stage or the launch flop, delaying the fabric's view by up to 4 ``hclk`` cycles, every
       first-cycle write refused. Two cycles short, the three latest flips get OKAY (``make upset-resend-fault``).
       Covered (reset-upset-1)
   * - C4
     - medium
     - A longer minimum length would fix the response but tighten the contract of release 1.0, and SoCs built to it
       would fall outside.
     - The minimum length stays at 4 ``clk`` and 3 ``hclk`` cycles, and the resend length is a second figure that
       matters only to software writing coefficients right after the reset.
     - No run: the bench's minimum length is unchanged, and every run that resets at it passes (reset-bench-1)
   * - C5
     - medium
     - A first-cycle write of the value already held cannot tell a refused write from a taken one, and the case with
       no committed set, where no resend starts, was not tested.
     - The bench writes a value that differs from the staging set and reads it back with ``STATUS``. The fabric
       reset run writes in the first cycle after a compute reset with no committed set and expects OKAY and the new
       value.
     - ``test=compute_reset`` and ``test=fabric_reset`` (reset-bench-1). A register file that takes a ``COEF`` write
       while a commit is pending fails ``test=compute_reset`` (``make bench-reset-fault``, reset-fault-1), covered
   * - C6
     - medium
     - The bench reset ``rst_n`` alone from a few fixed states only, and its sweep over a commit stopped after about
       7 ``hclk`` cycles, while a commit takes about 10 on ASAP7 and 25 on IHP.
     - ``rst_n`` alone at its minimum length from six random start states, and a compute reset in every ``clk`` cycle
       of a commit's whole handshake, each with the first-cycle write.
     - ``test=compute_reset`` (random starts) and ``test=reset_sweep`` (37, 37 and 65 resets), at all three levels
       (reset-bench-1), covered

Power recovery review
---------------------

Release 1.3 lowers the power of every level at the same clock, throughput, outline and pins. Registers that hold in
most cycles get load enables in the RTL, synthesis infers a clock gate for each bank of them, and the clock
distribution builds a tree behind every gate. These changes were read against the requirements, the plan, the RTL,
the bench and the layout scripts before layout, and the cases below came out of that reading. The runs that cover
them are part of the release 1.3 sign-off, which has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - P1
     - high
     - An inferred clock gate whose test pin is on ``test_mode`` is open for as long as ``test_mode`` is high, so its
       registers load in every cycle. ``test=test_mode`` streams pixels through the open unit gates and compares them
       with the model, so on the synthesized and final netlists the input skid and row buffer entries are
       overwritten and the run fails. Equivalence, which holds only ``scan_en``, fails too. The RTL passes, because
       none of its enables includes ``test_mode``.
     - Every inferred gate has its test pin on ``scan_en``, so it is open in scan shift and follows its enable in the
       ``test_mode`` run. Synthesis ties the pin low, and the scan step (``flow/scripts/scan_swap.tcl``) moves it
       from the tie to ``scan_en``. The unit gates of the RTL keep ``test_mode``.
     - The placed floorplan check ``clock_gate_tests`` (``scripts/check_floorplan.tcl``) traces the test pin of
       every gate back to its port, ``test_mode`` for the unit gates and ``scan_en`` for the inferred ones.
       Equivalence with the gates' hints exits with 2 on a netlist with one input skid gate's test pin on
       ``test_mode`` (``tools/README.rst``, Equivalence). Sign-off's gate-level simulation runs the bench,
       ``test=test_mode`` included, on the synthesized and final netlists at every level. Closed in release 1.3:
       gate-level simulation passed 24 of 24 items at all three levels, the floorplan check and equivalence passed
       (closure-6)
   * - P2
     - high
     - On IHP the single coefficient stages of each region and of the front end (``front_matrix``,
       ``front_weights``, ``dispatch_inverse``, ``engine_weights`` and the front end's matrix and weight stages) are
       repaired only by their reload from the triplicated shadow set in every cycle. With a load enable an upset
       there lasts until the next commit, with no vote, count or interrupt, and the upset injection had no site
       in them.
     - On IHP the product parameter ``COEFFICIENT_RELOAD = 1`` (``rtl/product/ihp_pkg.sv``) keeps the reload in
       every cycle, and only ASAP7 loads these stages after a shadow load. No triplicated copy and no reloaded stage
       is gated, because the IHP synthesis settings list them in ``GATE_EXCEPT``.
     - ``make upset``, test ``stages``: one flip at each of the 11 single stage sites after a commit, every stage
       back on the shadow set within ENGINES + 2 ``clk`` edges, then the workload bit-exact with ``UPSETS`` at zero.
       ``make upset-reload-fault`` runs the test on a copy of the product package with ``COEFFICIENT_RELOAD`` at 0
       and passes only if a stage still differs from the shadow set. Closed in release 1.3: both passed in closure-6
   * - P3
     - medium
     - The released clock script builds trees only behind the gates on the ``clk`` root net. An inferred gate behind
       a unit gate, or one on ``hclk``, would drive its registers with no tree, over the ASAP7 clock slew limit and
       the IHP fanout limit, and every new gate at the root adds tap-balancing buffers that switch in every cycle.
     - ``flow/scripts/clock_trunk.tcl`` finds every clock gate on both clocks and builds the tree behind each, at any
       depth, deepest first, so that a later tree counts the delay of the ones below it. An inferred gate on the
       root net joins its part of the trunk like a register. The balancing buffers count in the power breakdown.
     - electrical and clocks checks of the whole sign-off runs, and ``make clock-report`` before and after. Closed
       in release 1.3: both checks passed at all three levels (closure-6), and the clock report is recorded in
       ``runs/2026-12-24-power.rst`` (closure-6) against release 1.2's
   * - P4
     - medium
     - A register without reset that holds instead of loading keeps its unknown power-up value. The packer's output
       data and markers load in every cycle while the output is empty, which is how ``m_axis_tlast`` and
       ``m_axis_tuser`` become known after a reset, and on IHP the front end's triplicated tag stages would vote an
       unknown past the settle time.
     - A register holds only where it has a reset, or where its power-up value reaches no output that
       ``make xcheck`` watches and no comparison of copies. The packer's output stage still loads while it is empty,
       and the front end's valid and tag stages load in every cycle.
     - ``make xcheck`` on the RTL and on the final netlist at every level. Closed in release 1.3: all six passed in
       closure-6
   * - P5
     - medium
     - An RVT clock tree on the grade was listed as power recovery. Its 12 uW of leakage is 0.04% of the grade's
       32.81 mW (power-1), while the change would lengthen insertion on the level with the thinnest setup margin
       (+6.9 ps, slack-1) and move the clock latency in the SoC's timing models.
     - Not part of the power target. The grade's clock tree stays a listed leakage item in the README's open items,
       and a later trial would record the latency before and after.
     - none in this release. The tree is held to RVT and LVT cells in release 1.3 (``CLOCK_TREE_DONT_USE``), since
       the tree builder had chosen SLVT buffers for the gated branches, and leaks 7.32 uW in ``make vt-report``
       (closure-6)

Released RTL and functional ECO 1
---------------------------------

After release 1.3 the released RTL was read against the interface and the integration notes for faults at the ports
and registers. The reading found no fault in the register file, the commit handshake or the stream handshakes, and
showed cases E1 to E3. The fixes are functional ECO 1 on the final layouts of release 1.3, with the RTL and bench
changes as patches applied to a copy. The ECO's plan was then read against the requirements, the RTL, the flow's
scripts and the sign-off command's frozen check, which showed cases E4 to E8 in its first version. The new bench and
upset tests ran on release 1.3 and on the ECO RTL (eco1-tests-1), and the ECO's whole sign-off runs judged its
layouts (eco1-signoff-1), all three ending ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - E1
     - high
     - The fabric side sets ``IRQ_STATUS.FRAMING``, and on IHP ``UPSET`` for ``UPSETS[15:0]``, only when a snapshot's
       count is greater than its own copy, which only ``hresetn`` clears. With ``FRAMING_ERRORS`` at 1, a compute
       reset and then a first beat with ``s_axis_tuser`` and ``s_axis_tlast`` high, the first snapshot after the
       reset reads 1 again, 1 is not greater than 1, and no interrupt sets. After ``hresetn`` the first copy raises
       nothing at all.
     - The compute side keeps a pending flag for each count, set when the count rises and carried in the held
       snapshot as two more bits. The fabric side sets the event from the flag at each copy, and the comparators
       go. A saturated count does not rise, so saturation behaves as before.
     - bench tests ``framing_reset`` (a case after a compute reset with the count at 2 before it) and
       ``framing_hreset`` (cases around an 8-cycle ``hresetn``), and ``upset_reset`` of ``make upset-eco1`` on IHP
       (40 compute resets, each followed by one flip 8 to 47 ``clk`` cycles after the release). Each fails on release 1.3 and passes on the ECO RTL,
       run eco1-tests-1 (tests on release 1.3 and the ECO RTL)
   * - E2
     - low
     - On IHP the engine's clock gate opens on the registered upset flag, so one upset in an idle engine is corrected
       one edge late and counts twice in ``UPSETS``.
     - The loop enable also opens on the unregistered disagreement of the engine's triplicated state (with E6). On
       ASAP7 this logic is constant and the netlist does not change.
     - ``idle`` of ``make upset-eco1``: one flip in a slot counter and two context sites of each idle engine, each
       corrected at the first ``clk`` edge and counted once. Fails on release 1.3 and passes on the ECO RTL, run
       eco1-tests-1 (tests on release 1.3 and the ECO RTL)
   * - E3
     - low
     - After both resets ``STATUS.SET_MISSING`` reads 0 for the first 4 or 5 ``hclk`` cycles on IHP, while the
       specification said that it reads 1 from the release.
     - None in the RTL. The interface now gives the delay for each product (Resets).
     - bench test ``status_start``: ``STATUS`` in each ``hclk`` cycle after both resets, with ``rst_n`` falling at 8
       points of an ``hclk`` cycle. Passes on release 1.3 and on the ECO RTL by design (E8), run eco1-tests-1 (tests
       on release 1.3 and the ECO RTL)
   * - E4
     - high
     - A ``[frozen]`` table that keeps ports, pins, pin order and outline and names the removed cells as exceptions
       fails, because an exception that matches no change fails the check, and nothing would compare placement.
     - The table keeps ports, placement, pins, pin order and outline. The removed cells then show under placement
       and match their exceptions, each with its reason.
     - ``frozen`` check of each ``LEVEL_eco1`` sign-off run, passed at all three levels with 0 start cells moved
       (eco1-signoff-1)
   * - E5
     - high
     - On IHP the library's fanout limit of 8 binds the clock and scan enable nets, and their leaves and buffers are
       full. New flops hung on their neighbours' clock leaf and scan enable buffer fail the electrical check, which
       sizing cannot repair.
     - A new flop goes on a clock leaf and a scan enable buffer that have room, or the ECO adds a leaf buffer and
       checks insertion and skew again. Fanout is checked before routing.
     - electrical and clocks checks of the ECO runs, passed on ``css_ihp_eco1`` with every new flop on a leaf and
       a scan enable net with room and no leaf buffer added (eco1-signoff-1)
   * - E6
     - medium
     - On IHP the engine's gate samples its enable about 0.9 ns before the gated registers and the flag flop are
       clocked. An upset inside that window is flagged at one edge and corrected at the next, so with E2's fix alone
       it still counts twice.
     - The engine's upset flag flop runs on the gated clock, so it is raised at the edge that corrects the copies.
       The interface says what ``UPSETS[15:0]`` counts (Corrected upsets).
     - ``window`` of ``make upset-eco1``: flips in each idle engine with the gate's enable held through the last
       0.9 ns before the edge, and at the edge after the gate's latch has closed, each corrected at the next edge
       and counted once. Fails on release 1.3 and passes on the ECO RTL, run eco1-tests-1 (tests on release 1.3
       and the ECO RTL)
   * - E7
     - medium
     - A case whose flag has moved into the held snapshot is lost with its count when a compute reset drops the
       request before the fabric side copies the snapshot.
     - The flag clears with the compute reset. The interface gives the window for each product (Compute reset
       window), and the bench requires every case outside it to be reported.
     - bench test ``status_sweep``: a compute reset in each ``clk`` cycle of a status transfer, with a framing case
       from 0 to the window plus 8 ``clk`` cycles before ``rst_n`` falls, run eco1-tests-1 (tests on release 1.3 and
       the ECO RTL)
   * - E8
     - low
     - A test of E3 written to the corrected specification passes on release 1.3, so the rule that each new test is
       seen to fail there cannot hold for it.
     - None needed. The test passes on both, and its description says so.
     - as E3

The reading found the rest sound. The new snapshot bits cross under the existing handshake and its constraint,
which covers every path from ``clk`` into the fabric state. The engine change is constant on ASAP7, and the ASAP7
libraries set no fanout limit.

Chroma saturation
-----------------

A field case showed that a full-scale red or blue stripe came out with its decimated Cr or Cb at 0 instead of 1023,
at every released level. Every rounding and saturating step of the RTL was then read for sums narrower than their
operands and constants.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, status
   * - S1
     - high
     - The decimator rounds the sum of a column pair as ``11'((sum + 15'd16) >> 5)``, whose addition the cast sizes
       to 15 bits, so sums from 32752 to 32767 wrap and a rounded 1024 gives 0. The luma chosen with that chroma is
       wrong too (full-scale red gives Y' 0x25C for 0x10D).
     - The addition is done in 16 bits, and the saturation on bit 10 is reached.
     - bench tests ``saturation`` and ``chroma_random``, which fail on release 1.4's decimator and pass on the
       mended RTL at both levels (saturation-tests-1), and ``make bench-saturation-fault`` in CI, covered
   * - S2
     - low
     - The upsampler counts the columns that an odd row's pixel needs as ``6'((read_column + 5'd1) >> 1)``, which
       wraps at column 31 and asks for one column. Column 30 has already waited for the whole following row, so no
       output changes.
     - The addition is done in 6 bits.
     - none can fail, since no output changes; the bench passes on both (saturation-tests-1)

No other step sums in fewer bits than it needs. Release 1.5 carries both fixes in new layouts of every level.
