Sign-off's corners in the IHP flow
==================================

The whole run signoff-2 read -269 ps of setup on the route-3 layout of ``css_ihp`` where the flow's own report of the
same layout read -26 ps. These runs find where the two part and give the flow's estimates and stage reports sign-off's
corners.

How sign-off and the flow read wires
------------------------------------

Sign-off reads the routed DEF, sets each via layer to the technology LEF's resistance (20 ohms on Via1 to Via4),
extracts once with the kit's rules and writes one SPEF for each corner with the capacitance unit scaled: 1.12 at the
slow corner, 0.88 at the fast one and 1 at the typical one. ASAP7 gets one set of rules and no factors.

The flow estimated wires with the platform's layer values at all corners, without either factor. The platform also
gives each via 2 ohms, a tenth of the LEF's value, and the database keeps that value, so the stage reports extracted
with it too. They also counted metal fill, which sign-off's extraction does not see.

The flow's and sign-off's extraction of one layout compared net by net (route-7, typical corner of sign-off, flow's
extraction without fill):

.. list-table::
   :header-rows: 1

   * - Net capacitance in the flow's extraction
     - Nets
     - Sign-off over flow, median
   * - under 2 fF
     - 39,706
     - 0.84
   * - 2 to 10 fF
     - 34,735
     - 0.92 to 0.95
   * - 10 to 50 fF
     - 18,010
     - 0.96 to 0.99
   * - over 50 fF
     - 906
     - 1.00

With fill the flow read long nets 3 to 6% higher again. With 2-ohm vias it read the resistance of the weight bus's
nets at a quarter to 60% of sign-off's (67 against 249 ohms on one repeater's net); with the LEF's value both agree
within 1%.

Route-5
-------

Route-5 gave the estimates the two factors, and placement read -1.18 ns against route-3's -0.78 ns. On route-3's own
placement, route-5's values alone read -1.15 ns and TNS -12.0 ns, against -0.78 ns and -3.7 ns with the platform's
values, so the miss came from the values and not from another placement. They scaled what they were meant to scale. A
1.4 mm net's wire capacitance rose from 0.242 to 0.271 pF, the placement report loads the slow corner alone, and
clocks are ideal there. The worst path, the upset reduction into ``u_config_sync.upset_compute``, runs through 13
stages, six of which (the start flop, single-strength gates and ``sg13g2_buf_2`` repeaters) drive 20 to 120 fF of
wire. Their delay follows the load, so 12% more wire made the path 6.4% slower, 0.38 ns. The upset reduction into
``u_target_buffer.upset`` went from -0.46 to -0.88 ns the same way.

What the factor then changed was the repair. The repair takes fewer steps when it judges that over 10% of the period
would stay missed, as route-3's placement log says it did already. Route-5's logs were not kept, but its placed TNS of
-48.5 ns against -3.7 ns and its repair to only -0.56 ns at global routing fit a repair that stopped early on every
path behind those two.

The change
----------

``flow/scripts/ihp_layer_rc.tcl``, the level's layer parasitics file, sets the LEF's via resistance and then scales
the platform's layer and wire capacitance at each loaded corner by ``WIRE_CAP_FACTORS`` in ``flow/css_ihp/config.mk``,
so that placement, the tree and global routing estimate at sign-off's corners. The routed stage reports
(``flow/scripts/stage_timing.tcl``) leave out metal fill and scale their extraction's capacitance unit by the same
factor. ``make check-layer-rc`` reads the file at both corners, and ``make check-layer-rc-fault`` sees it fail on a
copy of the platform's values without one layer.

Route-6 placed at -2.68 ns with these values. Its worst path ran from the compute reset's synchronizer to engine 1
through 47 repeaters and 10.4 mm of wire to registers 2.6 mm away. The first round of placement repair had strung
buffers between cells that legalization moved back into their regions, and the second round added repeaters along that
detour. With ``SECOND_ROUND_REBUFFER``, the second round now removes the first round's buffers and buffers anew
(route-7). There the reset's worst path meets by 1.29 ns on sign-off's wires.

Runs
----

Flow figures are the stage reports at the slow corner, from the flow's extraction. Sign-off figures are ``signoff run
signoff/css_ihp.toml --only slack -j 4`` on the same layout, before any ECO. The route-3 row's new figure comes from
the new report method applied to route-3's saved database.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed
     - Global route
     - Flow, routed
     - Sign-off
     - Flow less sign-off
   * - route-3, old report
     - -0.78 ns
     - +27 ps
     - -26 ps
     - -269 ps
     - +243 ps
   * - route-3, new report
     - 
     - 
     - -300 ps
     - -269 ps
     - -31 ps
   * - route-6
     - -2.68 ns
     - -1.48 ns
     - -1.739 ns
     - -1.656 ns
     - -83 ps
   * - route-7
     - -1.56 ns
     - -0.40 ns
     - -265 ps
     - -143 ps
     - -122 ps

Hold at the fast corner agreed within 1 ps: +58.9 against +59.4 ps on route-6 and +74.8 against +74.3 ps on route-7.
Route-7's worst path runs from ``u_packer.u_control`` to ``u_dispatch.u_control`` through gates that drive 3 to 40 fF,
where the flow's extraction reads 1 to 13% more capacitance than sign-off's, so the flow stays 122 ps pessimistic. The
flow's timer on sign-off's own SPEF reads that path at -168 ps, so 25 ps of the difference lie in the timer. On the
layouts after an ECO, whose last misses the ECO repaired on sign-off's own wires, the new report reads -48 ps against
sign-off's +35 ps (eco-1) and -28 ps against +60 ps (eco-2, below).

Nothing changes on ASAP7, since its platform's via values equal the LEF's, sign-off has no factor there and the layout
has no metal fill. The stage report of the signed-off route-3 layout reads +8.0 ps at the slow corner against
sign-off's +17.8 ps, and +8.9 ps of hold at the fast corner against +8.7 ps.

The weight bus from ``front_weights`` to ``engine_weights[0]`` no longer binds. On route-7 sign-off reads +0.91 ns at
its worst bit, against -269 ps in signoff-2. The nearest paths that cross regions in one cycle are now the upset
reductions, into ``u_target_buffer.upset`` at -50 ps and ``u_config_sync.upset_compute`` at +110 ps when the flow's
timer reads sign-off's SPEF of route-7.

ECO of route-7 (eco-2)
----------------------

``make css_ihp-eco`` on route-7 first stopped at its own check that no unchanged cell moves, since repair had moved a
cell that it did not change. The stage now puts such cells back before the legalizer, which then moves only new and
resized cells; on the second try four went back. The first round resized 271 cells, added 301 buffers and inverters
(168 of them ``sg13g2_buf_1``) and routed 1,119 nets again. The second round, on sign-off's extraction of the first
round's layout, read +59.7 ps and changed nothing. On route-3, eco-1 had resized 27 cells and added 13 hold buffers.
Route-7 left 35 endpoints and 2.0 ns of TNS to the ECO, against 9 endpoints on route-3, although its worst slack
before the ECO was better (-143 against -269 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow, setup, slow
     - Flow, hold, fast
     - Sign-off, setup
     - Sign-off, hold
   * - eco-1 (route-3), signoff-3
     - +25.1 ps
     - +72.8 ps
     - +34.8 ps
     - +62.2 ps
   * - eco-2 (route-7)
     - -28.4 ps
     - +74.8 ps
     - +60.4 ps
     - +74.3 ps

The eco-2 sign-off figures are from ``signoff run signoff/css_ihp.toml --only slack -j 4``, which passed, as did
``--only clocks,electrical``; the router found no rule or antenna violation on the final database. No whole sign-off
run has judged eco-2.
