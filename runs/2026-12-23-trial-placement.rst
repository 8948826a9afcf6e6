Trial placement of both levels
==============================

These runs took the full RTL from its first synthesis to detailed placement at both levels, with scan flops, the
regions of the floorplan and the locked clocks, and decided the engine counts, the constraint fixes and the RTL
changes that the placed timing asked for. Timing is at the slow corner in the functional mode with wires estimated
from the placement, 5% derates and the locked uncertainty. Hold, routing and DRC were not run.

Engine count
------------

The first synthesis (rtl 903ab54, effort high, four threads) gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Engines
     - Cells
     - Registers
     - Cell area
     - Planned cells
   * - ``css_asap7``
     - 3
     - 54,453
     - 10,352
     - 7,768 um2
     - 46,000
   * - ``css_ihp``
     - 2
     - 79,220
     - 11,327
     - 1,185,921 um2
     - 29,000

Both levels are above their planned size at the smallest engine count that meets the throughput target, so the
counts stay at 3 and 2. Each further engine would add about 7,600 cells on ASAP7 and 12,000 on IHP, by the engine
rows of the synthesis reports. Those counts were not synthesized. The IHP netlist is 2.7 times its plan, mostly
because the front end (15,000 cells) and each engine (12,000) map to many more cells than on ASAP7, and the
triplicated registers add 3,657 flops. Its 76,698 logic cells stay under the specification's ceiling of 1.5 times
58,000, and the outline grows to 3.62 by 0.72 mm.

Constraints
-----------

The first runs stopped at the flow's own check, which found ``rst_n`` unconstrained: ``set_max_delay -from`` a port
without an arrival times nothing. A zero input delay on ``clk`` gives the bound its start. With the test controls left
free for shift repair, their paths into the fabric domain were timed from ``clk`` across the asynchronous clocks
(-0.79 ns on ASAP7 and -2.95 ns on IHP before repair), and repair spent itself there. Each control now has a delay on
each clock, and the paths from one clock's delay into the other domain are cut in the flow only.

RTL
---

The synthesized ASAP7 netlist missed 941 ps by 40.8 ps at 43 endpoints in the front end's matrix products and the
engine's weight products, and the placed IHP design missed by 0.42 ns in the corrected-upset count, where every
disagreement flag was OR-reduced and counted in one cycle. The front end's products were split (latency 5 to 7, so
the target skew k went from 6 to 7 on ASAP7 and 5 to 6 on IHP), the ASAP7 engine's weight product uses a spare ring
position, the target ring's decoders run from plain pointer copies, the engine weights pass one stage for each
engine, and every upset flag is registered before the count.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS
     - TNS
     - Worst path
   * - ``css_asap7``
     - trial-2 (rtl 903ab54)
     - +15.5 ps
     - 0
     - ``u_front.target_product_q``
   * - ``css_asap7``
     - trial-3 (63eb8f8)
     - +5.1 ps
     - 0
     - ``u_axis_in.front_rgb[47]`` to ``u_front.target_high_q[73]``
   * - ``css_ihp``
     - trial-2 (rtl 903ab54)
     - -0.420 ns
     - -8.9 ns
     - upset flags into ``u_upset_count``
   * - ``css_ihp``
     - trial-3 (63eb8f8)
     - -0.138 ns
     - -0.138 ns
     - ``u_config_sync.u_shadow.triple.copy_0[0]`` to ``control_upsets[3]``

Trial-3 meets a bound of about 5% of the period at both levels (-47 ps and -286 ps). The ASAP7 Vt mix
after placement is 78.1% RVT, 16.2% LVT and 5.6% SLVT of 62,413 cells. The remaining IHP miss is the OR of the shadow
set's 256 disagreement flags, which a second register level would remove.

The synthesis tool's own estimate with fan-out wires still reads -103 ps on ASAP7 and -1.27 ns on IHP. It reports
the ``hresetn`` input path into the status synchronizer as its latest path, which OpenSTA meets by more than 1 ns,
and then trades the rest of the design's slack for area.
