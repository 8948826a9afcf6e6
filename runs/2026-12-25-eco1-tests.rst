Functional ECO 1 tests on release 1.3 (eco1-tests-1)
=====================================================

A reading of the release 1.3 RTL against the interface specification showed that ``IRQ_STATUS.FRAMING`` is lost
after a compute reset whenever the new count does not exceed the fabric side's old copy, and that the first copy
after ``hresetn`` raises nothing. On IHP the same holds for ``UPSET``, and an upset in an idle engine counts twice
(*Design review*, Released RTL and functional ECO 1). The ECO's tests were written from the corrected
specification and run on both the released RTL and the patched copy before the ECO was laid out.

The bench runs used ``signoff run --only design,bench`` with the patched bench, once on the patched RTL and once on
the released RTL (a copy of each ``designs/LEVEL_eco1.json`` whose RTL files are those of ``rtl/``). ``make
eco1-release-fault-LEVEL`` repeats the second run and passes only when the framing tests fail. The upset tests ran
through the patched ``tests/upset/run.sh`` with ``--design``, in both simulators.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Test
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - ``framing_reset`` (E1, compute reset)
     - fails on 1.3, passes on the ECO RTL
     - fails on 1.3, passes on the ECO RTL
     - fails on 1.3, passes on the ECO RTL
   * - ``framing_hreset`` (E1, ``hresetn``)
     - fails on 1.3, passes on the ECO RTL
     - fails on 1.3, passes on the ECO RTL
     - fails on 1.3, passes on the ECO RTL
   * - ``status_start`` (E3, E8)
     - passes on both
     - passes on both
     - passes on both
   * - ``status_sweep`` (E7)
     - passes on both
     - passes on both
     - passes on both
   * - ``upset_reset`` (E1, upset count)
     -
     -
     - fails on 1.3, passes on the ECO RTL
   * - ``idle`` (E2)
     -
     -
     - fails on 1.3, passes on the ECO RTL
   * - ``window`` (E6)
     -
     -
     - fails on 1.3, passes on the ECO RTL

With the patched bench the released RTL passed 14 of 16 bench items at each level, and the patched RTL 16 of 16.
Lines from the failing runs on release 1.3::

    ERROR [half_written,framing_reset] round 0, first case after a compute reset: FRAMING_ERRORS reads 1 and
        IRQ_STATUS.FRAMING reads 0
    ERROR [fabric_reset,framing_hreset] case taken 0 hclk cycles ahead of hresetn: the case was lost,
        FRAMING_ERRORS reads 2 after hresetn and IRQ_STATUS.FRAMING reads 0
    flip 16 clk cycles after a compute reset: UPSETS[15:0] reads 1 and IRQ_STATUS.UPSET 0
    idle flip of gen_engine[0].u_engine.u_slot: UPSETS reads 0x00000002, expected 0x00000001
    flip of gen_engine[0].u_engine.u_slot with the enable held: UPSETS reads 0x00000002, expected 0x00000001

The ``window`` test flips a copy while the engine's loop enable is held at its idle value for the last 0.9 ns before
the edge, so that the registers on the free clock see the flip at that edge and the gate does not, as on silicon. On
a copy of the ECO engine with the flag flop put back on the free clock (the first fix of E2 alone) ``idle`` passes and
``window`` fails in both simulators, so the test tells the two fixes apart. A flip started from the gate cell's own
clock edge counts once on that copy too, so only the held enable reaches the window in RTL simulation.

``make eco1-release-fault-css_asap7`` then failed the two framing runs on the released RTL, as it must::

    fail run/test=fabric_reset,framing_hreset: ... case taken 2 clk cycles into hresetn: the case was lost,
        FRAMING_ERRORS reads 16 after hresetn and IRQ_STATUS.FRAMING reads 0
    fail run/test=half_written,framing_reset: ... round 0, first case after a compute reset: FRAMING_ERRORS reads 1
        and IRQ_STATUS.FRAMING reads 0

Measured against the specification's window before a compute reset, the latest case that was lost lay 5 to 8 ns
before ``rst_n`` fell on ASAP7 and 243 to 271 ns on IHP, inside the windows of 28.21, 27.58 and 403.81 ns.
``SET_MISSING`` read 1 from the first address phase after both resets on ASAP7 and by the fifth on IHP, on both RTLs.

What was found and what is unchecked
------------------------------------

- On ASAP7 a snapshot copied at the last ``hclk`` edge before ``hresetn`` is sampled low sets its event for one cycle,
  and the reset clears it before software can read it. The count keeps the case. The specification now says so,
  and ``framing_hreset`` accepts that one case on ASAP7 only.
- The sign-off command allows twelve bench runs, and each level already had twelve, so each new test is chained onto
  a related run (``+test=fabric_reset,framing_hreset``). Each test also runs alone as ``+test=NAME``.
- The upset bench needs a flip site for the ECO's new register ``u_status_sync.u_pending``, which release 1.3 lacks.
  For the runs on release 1.3 that site was taken out of a copy of the bench.
- ``status_sweep`` draws the case's phase in the status transfer at random (seeded) and does not sweep every phase.
  It does not detect E1 and passes on release 1.3.
- The window is measured from the edge that took the beat plus two cycles, since the count's rise is not seen at the
  ports.
