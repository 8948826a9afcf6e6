Clock trunk along the strip
===========================

The stock tree reached the IHP registers between 1.93 and 2.28 ns at the slow corner in route-3, with 348 ps of skew,
and two regions of it shared little more than the root. The coefficient bus from the front end's stage to engine 0
missed by 269 ps at sign-off before the ECO, and about a tenth of the clock that its launch and capture did not share
went to the 5% derates. These runs replace that tree with the trunk, taps and local trees of ``doc/plan.rst`` (Clock
distribution), on the route-3 RTL and placement settings, at both levels. Each started from a fresh synthesis and
placement in its own build, and all runs below share that placement.

Trials
------

clock-trial-1 (IHP, up to global routing) balanced the taps on the placement's wire estimates, right after the tree.
Those priced the trunk at about twice its routed delay (0.95 ns to the east taps against 0.50 ns), so the padded west
region came 0.8 ns after the engines once the wires were routed. The balancing moved to just before global routing,
on a first global route of its own.

clock-trial-2 (IHP, up to global routing) also moved each clock gate to the centre of its registers. The test
controls' path to engine 1's gate then read -1.69 ns in the flow at global routing (-1.35 ns in route-3), repair
stopped early on it, and the functional paths were left at -0.32 ns. The gates stay where placement puts them.

Routed runs
-----------

clock-1 gave every gate a tap buffer of its own and allowed a spread of 0.2 ns on IHP and 20 ps on ASAP7. On IHP an
engine's 49 free-running registers were clocked 0.16 ns before the 1,068 behind its gate, and the engine's weight paths
missed by 0.49 ns in the flow::

    -0.49 gen_engine[1].u_engine.weight[2]$_DFF_P_ -> gen_engine[1].u_engine.weighted_q[38]$_DFF_P_

clock-2 (IHP) allowed 50 ps, and the worst weight path read -0.07 ns. clock-3 hangs each gate on the trunk without a
tap buffer, which took the latest IHP tap from 1.53 to 1.46 ns at global routing and the latest ASAP7 tap from 367 to
333 ps, so every tap needed less padding. clock-3 is the layout judged below.

.. list-table:: Flow's reports of the final database, slow corner for setup and insertion, fast corner for hold
   :header-rows: 1

   * - Level
     - Run
     - ``clk`` insertion, min to max
     - Setup
     - Hold
   * - ``css_asap7``
     - route-3
     - 266 to 342 ps
     - +8.0 ps
     - +8.9 ps
   * - ``css_asap7``
     - clock-1
     - 296 to 381 ps
     - +21.8 ps
     - +9.2 ps
   * - ``css_asap7``
     - clock-3
     - 259 to 343 ps
     - +14.2 ps
     - +8.0 ps
   * - ``css_ihp``
     - route-3
     - 1.93 to 2.28 ns
     - -26 ps
     - +50 ps
   * - ``css_ihp``
     - clock-1
     - 1.23 to 1.61 ns
     - -489 ps
     - +76 ps
   * - ``css_ihp``
     - clock-2
     - 1.36 to 1.68 ns
     - -68 ps
     - +54 ps
   * - ``css_ihp``
     - clock-3
     - 1.30 to 1.54 ns
     - -177 ps
     - +70 ps

The insertion figures are the flow's ``report_clock_latency``, the earliest early and the latest late arrival at
a register, so they hold the derates too.

Sign-off
--------

``signoff run signoff/css_asap7.toml --only slack,clocks,electrical -j 4 --out build/so_asap7`` on clock-3 passed all
three checks.

.. list-table:: Sign-off of ``css_asap7``, slack, clocks and electrical only
   :header-rows: 1

   * - Figure
     - route-3 (signoff-2)
     - clock-3
   * - Setup slack
     - +17.8 ps
     - +20.6 ps
   * - Hold slack
     - +8.7 ps
     - +6.6 ps
   * - Mean ``clk`` arrival, slow corner
     - 303 ps
     - 306 ps
   * - ``clock_skew_ns``
     - 21.7 ps
     - 41.3 ps
   * - Port registers from the mean, at most 47 ps
     - 7.3 ps
     - 18.3 ps

The worst setup paths stay inside the engines (``weight`` to ``g_split.low_q``, +20.6 ps) and the worst hold path in
the target ring (+6.6 ps at the fast corner).

``signoff run signoff/css_ihp.toml --only slack,clocks,electrical -j 4 --out build/so_ihp`` on clock-3, before the
ECO, passed clocks and electrical and failed slack::

    fail setup/func/slow_1p08V_125C: -0.15925 ns (at least 0), u_upsampler.u_control.triple.copy_0[2]$_DFF_P_/Q
      to u_upsampler.source_far[1]$_DFF_P_/D; 78 of 24646 endpoints miss, by 4.928 ns in all

.. list-table:: Sign-off of ``css_ihp``, slack, clocks and electrical only
   :header-rows: 1

   * - Figure
     - route-3 before the ECO (signoff-2)
     - route-3 after the ECO (signoff-3)
     - clock-3 before the ECO
   * - Setup slack
     - -268.7 ps
     - +34.8 ps
     - -159.2 ps
   * - Hold slack
     - -
     - +62.2 ps
     - +58.0 ps
   * - Mean ``clk`` arrival, slow corner
     - -
     - 2.15 ns
     - 1.53 ns
   * - ``clock_skew_ns``
     - -
     - 135 ps
     - 228 ps
   * - Port registers from the mean, at most 300 ps
     - -
     - 40 ps
     - 74 ps

The worst paths before the ECO lie inside a part or between the middle region's parts: the upsampler's control state
to its far and near source rows (-159 and -136 ps), engine 1's weights to its weighted sums (-158 ps) and the input
skid to the front end's targets (-152 ps). The upsampler's launch and capture share only the first trunk segment,
because the four delay buffers in front of the middle region's first tap are not shared. The coefficient bus to
engine 0 is no longer among them.

ECO of clock-3
--------------

The flow's final report of clock-3 read -177 ps on IHP, so ``make css_ihp-eco`` followed. Three faults of the ECO
stage showed on this layout and were mended before the run that counts.

* The first round resized 2,718 cells, and one cell that kept its master came back at another place, which stopped the
  round at its check that unchanged cells stay put (``FLW-0984 Unchanged cell _10291_ was moved``).
  ``flow/scripts/eco.tcl`` now puts such cells back before legalization.
* ``scripts/compare_def.py`` then found 20 cells moved between the layout before the ECO and the one after it. The first
  round had resized them down and the second up again, and legalization moved them each time. Each round alone moved
  none, so the Makefile now compares each round with the layout it started from.
* The ECO sources the layer capacity script, which then also held the tap balancing, so each round balanced the taps
  again, added four delay buffers and repaired on global-route estimates in place of sign-off's extraction. Sign-off
  read +37.1 ps and +58.0 ps on that layout, with ``clock_skew_ns`` at 349 ps. The balancing now runs from a hook of
  its own (``flow/scripts/pre_global_route.tcl``), and the base layout is the same either way.

The ECO was then run again on the clock-3 layout. Its first round resized 170 cells and added 7 on sign-off's
extraction, where the stage read -200 ps before and +30 ps after, and the second resized one and added one. Neither
touched a clock cell. The route check found no rule or antenna violation.

.. list-table:: Sign-off of ``css_ihp`` after the ECO, slack, clocks and electrical only
   :header-rows: 1

   * - Figure
     - route-3 after the ECO (signoff-3)
     - clock-3 after the ECO
   * - Setup slack
     - +34.8 ps
     - +31.7 ps
   * - Hold slack
     - +62.2 ps
     - +58.0 ps
   * - Mean ``clk`` arrival, slow corner
     - 2.15 ns
     - 1.53 ns
   * - ``clock_skew_ns``
     - 135 ps
     - 228 ps
   * - Port registers from the mean, functional mode, at most 300 ps
     - 40 ps
     - 75 ps
   * - ``make targets TARGETS_CLOCKS=6_final``, insertion and skew of ``clk``
     - 2.28 ns, 348 ps
     - 1.54 ns, 300 ps

The worst setup paths after the ECO are engine 1's weights to its weighted sums (+31.7 ps), the input skid to the
front end's targets and the front end's products, and the worst hold path runs from ``scan_in[7]`` into the committed
coefficients (+58.0 ps at the fast corner). ``make check-tmr`` on the final IHP netlist and DEF passed (14.2 um nearest
copies), and ``scripts/power_sources.py --check`` passed on both final DEFs.

Not run: the whole sign-off command at either level, the scan shift and four-state runs, and equivalence on these
layouts. These layouts are not signed off, since the trunk has not yet passed a whole sign-off run at either level.
