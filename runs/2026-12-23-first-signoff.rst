First whole sign-off run
========================

``signoff run signoff/css_asap7.toml`` ran whole on the routed ``css_asap7`` of run route-1 (commit 3ebe459 with
the layout files named in ``signoff/css_asap7.toml``), in 19 minutes with ``-j 6``. Every check passed except
``record``, which failed because ``runs/signoff.csv`` had no row yet. A second whole run with ``--record`` (``-j 8``,
16 minutes) wrote the row and ended ``SIGNOFF PASS css_asap7: 27 passed``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          6 of 6 items passed
   figures: bench_cycles_per_pixel=3.33 synth_cells=59689 die_area_um2=17415 core_area_um2=16163
            cell_area_um2=9812.4 power_mw=28.515 setup_slack_ns=0.018325 hold_slack_ns=0.007084
   SIGNOFF FAIL css_asap7 (not signed off): 27 passed; failed: record

The level is still not declared signed off, because two passes are not yet worth their name. The IR drop of 0.57% on VDD and 0.52% on VSS was fed at the 13 pin shapes
of each rail on M9, which is every strap of the top mesh, and not at the points where the SoC's grid would feed the
block. The DRC deck ran on 36 of the die's 180 windows. Both stay open until the feed points are derived in the plan
and the deck has covered the die.

For ``css_ihp``, ``signoff run --only timing`` on route-1 passed every item but one setup endpoint at the slow corner,
-62 ps from ``u_config_sync.u_shadow`` to ``engine_weights[0]``. This is the coefficient bus from the west region to the
first engine's weight stage, about 1.5 mm long, and it needs a register stage in the middle region. The flow's own
report read +36 ps there, since sign-off extracts with the IHP rules' larger capacitance. The whole IHP run has not
been made.
