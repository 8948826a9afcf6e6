Clock insertion, skew and path latency of the signed-off layouts (clocks-1)
===========================================================================

This record holds, for each level, the clock arrival at the registers of each floorplan region and the clock latency
of the ten worst setup and ten worst hold paths, at the slow and the fast corner, on the layouts that signed off. It
is the state before any change to the clock trees, and a later change is compared with it.

How it was run
--------------

``scripts/clock_report.tcl`` runs in the stock flow's ``run`` target, one session a corner, so that no corner's clock
latency leaks into another's. It reads the routed layout, the SPEF of that corner, the functional-mode constraints
with scan off and the clocks propagated. It reads the SPEF again after the constraints, because their port budgets ask
for arrivals before the loads are set, and the timer keeps the wires' reduced models from then on. It stops with an
error when the SPEF is missing or cannot be read, when a net with a load has no wires in it, when a region of the
floorplan holds no register or a clock no register, when fewer than ten paths are constrained, or when the timer's
annotation report has a line it does not know. ``scripts/clock_report.py`` puts the corners into the tables below and
fails on any line of a report it cannot read, or on fewer than ten paths in order.

A register's region is that of the fence group that holds it, as the floorplan's region scripts build them. Every
register of both layouts lies in a group, so no row for the channels appears. Insertion is the late arrival of the
rising clock edge at the register's clock pin, and the skew of a row is its largest arrival less its smallest. For a
path, the launch latency is the arrival at the startpoint's clock pin and the capture latency that at the endpoint's,
each without the edge time and with the path's own derate (late launch and early capture for setup, the reverse for
hold), so their difference carries the 10% spread of the 5% derates, of which the common-path credit (CRPR) gives
back the part that both share. A path from an input port has no launch clock pin and shows a dash.

The commands read the build that signed off, whose ``build/signoff/LEVEL/parasitics`` hold the SPEF files that
the whole runs signoff-2 and signoff-3 extracted (``SS`` and ``FF`` on ASAP7, ``slow_1p08V_125C`` and
``fast_1p32V_m40C`` on IHP), and which the targets take by default:

.. code-block:: text

   make clock-report-css_asap7 CLOCK_REPORT_DB_css_asap7=build/css_asap7/final.def
   make clock-report-css_ihp
   make clock-report-fault

``css_asap7`` was read from the route-3 final DEF, whose SHA-256 equals the one that signoff-2 recorded for its input,
because the build's flow database of that layout had since been replaced by a later placement. ``css_ihp`` was read
from the ECO's final database, whose DEF signoff-3 recorded and extracted; the same run on that DEF gave identical
tables. Each level took under 15 seconds for both corners. Without a SPEF the session extracts the layout itself: on
the IHP layout at the slow corner it then read +25.1 ps of setup, the flow's own figure in
``runs/2026-12-23-ihp-eco.rst``.

``make clock-report-fault`` shows the check failing five ways, each on its own message: a SPEF cut off in mid-file
(FLW-0993), a SPEF that ends after half its nets (FLW-0995, 55,055 loaded nets without wires), a SPEF that is missing
(FLW-0991), the IHP final DEF with region ``engine_1`` emptied of its cells (FLW-0996), and a report without its last
line in the summary script.

Against sign-off
----------------

The worst paths are sign-off's, in nearly the same order and with the same clock latencies and credits to 0.4 ps,
but the layout tool's timer, which runs this report, reads some data paths a little longer:

.. list-table::
   :header-rows: 1

   * - Figure
     - This report
     - Sign-off
   * - ``css_asap7`` setup, slow corner
     - +13.0 ps
     - +17.8 ps (signoff-2)
   * - ``css_asap7`` hold, fast corner
     - +8.7 ps
     - +8.7 ps (signoff-2)
   * - ``css_ihp`` setup, slow corner
     - +34.4 ps
     - +34.8 ps (signoff-3)
   * - ``css_ihp`` hold, fast corner
     - +62.2 ps
     - +62.2 ps (signoff-3)

On the ASAP7 path from ``gen_engine[1].u_engine.weight[1]`` to ``g_split.low_q[29]`` both read a launch latency of
333.9 ps, a capture latency of 276.1 ps and a credit of 41.2 ps, but the data arrives at 1187.7 ps here and at 1182.9
ps in sign-off, most of it in one ``AO332x1_ASAP7_75t_L`` stage (58.2 against 53.9 ps). Slacks here are therefore up
to 5 ps pessimistic at ASAP7's slow corner, and sign-off's stay the ones that count.

What the tables show
--------------------

On ``css_asap7`` the compute clock reaches its registers in 320 to 345 ps at the slow corner, within 25 ps across the
whole block, and the middle region, with the front end and buffers, spreads widest. The worst setup paths start at
the engines' weight registers. Their launch latency exceeds the capture latency by 57 to 59 ps, and the credit gives
back 41 to 50 ps of it. The worst hold paths at the fast corner are scan connections into ``SI`` pins, whose capture
latency exceeds the launch latency by about 30 ps, with 21 to 28 ps of credit.

On ``css_ihp`` the compute clock arrives in 2.19 to 2.34 ns at the slow corner, a spread of 141 ps, widest in the
middle region and in engine 1. On a tree of 2.1 ns the derates alone put about 210 ps between a late launch and an
early capture. The engines' weight paths launch 208 to 246 ps after they capture and get 166 to 198 ps back, because
their two branches share most of the tree. The worst path, from ``u_axis_in.front_rgb[46]`` to
``u_front.target_high_q[74]``, launches 193 ps after it captures and gets only 71 ps back, because its branches part
early, so it is the path that a tree with a longer shared trunk would help most. At the fast corner hold is bound by
the scan input and by the target buffer's scan connections, which also part near the root, so on the worst of them
only 27.7 ps of the 141 ps between launch and capture comes back.

At the fast corner the ten worst setup paths of both levels start at the stream ports ``m_axis_tready`` and
``s_axis_tlast``, with at least 338 ps to spare on ASAP7 and 2.17 ns on IHP.

The skew in these tables is the spread of late arrivals at one corner. Sign-off's own clock figures take each
register midway between its early and late arrival: taken so in a separate session on the same inputs, the ASAP7
arrivals at the slow corner gave a mean of 302.8 ps and a spread of 21.7 ps, against signoff-2's 302.9 and 21.7 ps.
The skew that ``make targets`` quotes in the README comes from the timer's latency report on the flow's own
extraction, which spans early and late arrivals, so it is not comparable with either.

Not run: the typical corner, the shift mode, and any layout after a change; the latter is the comparison still to
come. The tables below are the output of ``scripts/clock_report.py``.

css_asap7
---------

Clock pin arrival of css_asap7, late, at the rising edge, in ps

=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========
Clock  Region    Registers  slow min  slow max  slow mean  slow skew  fast min  fast max  fast mean  fast skew
=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========
clk    west      366        322.7     329.5     325.9      6.8        178.5     186.4     183.1      7.9
clk    middle    6411       319.7     344.6     329.9      24.8       170.5     189.0     178.3      18.5
clk    engine_0  1515       320.6     337.3     333.5      16.7       174.7     186.5     182.5      11.7
clk    engine_1  1467       329.0     336.5     332.5      7.5        180.7     189.7     184.5      9.0
clk    engine_2  1515       324.9     339.5     332.2      14.6       178.6     188.6     185.4      10.0
clk    all       11274      319.7     344.6     330.9      24.8       170.5     189.7     180.8      19.2
hclk   west      606        107.9     113.3     111.6      5.4        56.8      63.6      61.7       6.7
hclk   all       606        107.9     113.3     111.6      5.4        56.8      63.6      61.7       6.7
=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========

Ten worst setup checks of css_asap7 at the slow corner, in ps

====  =====  ======  =====  ======  =======  ====  ====================================================  =========================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint                                            Endpoint
====  =====  ======  =====  ======  =======  ====  ====================================================  =========================================================
1     setup  clk     13.0   333.9   276.1    41.2  ``gen_engine[1].u_engine.weight[1]$_DFF_P_/QN``       ``gen_engine[1].u_engine.g_split.low_q[29]$_DFF_P_/D``
2     setup  clk     17.5   333.9   275.2    41.2  ``gen_engine[1].u_engine.weight[1]$_DFF_P_/QN``       ``gen_engine[1].u_engine.g_split.low_q[28]$_DFF_P_/D``
3     setup  clk     20.4   330.6   273.7    41.2  ``gen_engine[1].u_engine.weight[17]$_DFF_P_/QN``      ``gen_engine[1].u_engine.g_split.low_q[55]$_DFF_P_/D``
4     setup  clk     21.8   333.9   275.1    41.2  ``gen_engine[1].u_engine.weight[1]$_DFF_P_/QN``       ``gen_engine[1].u_engine.g_split.low_q[24]$_DFF_P_/D``
5     setup  clk     26.5   327.7   274.2    44.3  ``u_front.table_fraction_q[15]$_DFF_P_/QN``           ``u_front.interpolation_low_q[30]$_DFF_P_/D``
6     setup  clk     29.4   332.6   276.5    41.2  ``gen_engine[1].u_engine.luminance_q[1]$_DFF_P_/QN``  ``gen_engine[1].u_engine.g_split.middle_q[24]$_DFF_P_/D``
7     setup  clk     30.0   331.8   272.6    50.1  ``gen_engine[2].u_engine.weight[43]$_DFF_P_/QN``      ``gen_engine[2].u_engine.g_split.high_q[92]$_DFF_P_/D``
8     setup  clk     30.2   333.9   274.9    41.2  ``gen_engine[1].u_engine.weight[1]$_DFF_P_/QN``       ``gen_engine[1].u_engine.g_split.low_q[25]$_DFF_P_/D``
9     setup  clk     30.5   333.9   275.2    41.2  ``gen_engine[1].u_engine.weight[1]$_DFF_P_/QN``       ``gen_engine[1].u_engine.g_split.low_q[27]$_DFF_P_/D``
10    setup  clk     31.1   327.5   273.1    30.8  ``u_front.signal_q[69]$_DFF_P_/QN``                   ``u_front.product_high_q[4][20]$_DFF_P_/D``
====  =====  ======  =====  ======  =======  ====  ====================================================  =========================================================

Ten worst hold checks of css_asap7 at the slow corner, in ps

====  =====  ======  =====  ======  =======  ====  ======================================================================  ======================================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint                                                              Endpoint
====  =====  ======  =====  ======  =======  ====  ======================================================================  ======================================================================
1     hold   clk     24.5   276.9   333.1    48.1  ``gen_engine[0].u_engine.table_fraction_q[14]$_DFF_P_/QN``              ``gen_engine[0].u_engine.table_fraction_q[15]$_DFF_P_/SI``
2     hold   clk     25.3   277.8   332.2    54.2  ``u_dispatch.difference_blue[9]$_DFF_P_/QN``                            ``u_dispatch.inverse_green_u_q[1]$_DFF_P_/SI``
3     hold   clk     27.2   271.7   325.1    44.1  ``u_front.signal_q[49]$_DFF_P_/QN``                                     ``u_front.product_low_q[3][7]$_DFF_P_/SI``
4     hold   clk     27.3   271.7   331.4    49.9  ``gen_engine[2].u_engine.table_fraction_q[17]$_DFF_P_/QN``              ``gen_engine[2].u_engine.luminance_q[48]$_DFF_P_/SI``
5     hold   clk     27.3   276.7   330.0    53.6  ``u_front.signal_q[10]$_DFF_P_/QN``                                     ``u_front.signal_q[56]$_DFF_P_/SI``
6     hold   clk     27.3   272.7   329.8    41.7  ``gen_engine[2].u_engine.weight[41]$_DFF_P_/QN``                        ``gen_engine[2].u_engine.weight[38]$_DFF_P_/SI``
7     hold   clk     27.5   273.5   327.5    43.9  ``u_front.product_low_q[3][23]$_DFF_P_/QN``                             ``u_front.product_high_q[3][17]$_DFF_P_/SI``
8     hold   clk     28.3   277.5   335.4    57.4  ``gen_engine[0].u_engine.table_fraction_q[11]$_DFF_P_/QN``              ``gen_engine[0].u_engine.index_q[9]$_DFF_P_/SI``
9     hold   clk     28.6   277.0   330.0    44.2  ``u_axis_in.front_rgb[2]$_DFF_P_/QN``                                   ``u_axis_in.skid_entry[1][15]$_DFFE_PP_/SI``
10    hold   clk     28.6   276.7   334.1    56.8  ``gen_engine[0].u_engine.g_ring[7].u_step.single.value[2]$_DFF_P_/QN``  ``gen_engine[0].u_engine.g_ring[6].u_step.single.value[1]$_DFF_P_/SI``
====  =====  ======  =====  ======  =======  ====  ======================================================================  ======================================================================

Ten worst setup checks of css_asap7 at the fast corner, in ps

====  =====  ======  =====  ======  =======  ====  =================  ======================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint         Endpoint
====  =====  ======  =====  ======  =======  ====  =================  ======================================================
1     setup  clk     337.8  -       147.1    0.0   ``m_axis_tready``  ``u_packer.u_main_marker.single.value[0]$_DFFE_PP_/D``
2     setup  clk     340.1  -       147.4    0.0   ``m_axis_tready``  ``u_packer.u_main_marker.single.value[1]$_DFFE_PP_/D``
3     setup  clk     342.3  -       152.8    0.0   ``m_axis_tready``  ``u_packer.main_data[37]$_DFFE_PP_/D``
4     setup  clk     342.3  -       152.6    0.0   ``m_axis_tready``  ``u_packer.main_data[4]$_DFFE_PP_/D``
5     setup  clk     343.1  -       153.5    0.0   ``m_axis_tready``  ``u_packer.u_main_valid.single.value$_DFF_P_/D``
6     setup  clk     343.7  -       152.7    0.0   ``m_axis_tready``  ``u_packer.main_data[1]$_DFFE_PP_/D``
7     setup  clk     343.9  -       152.8    0.0   ``m_axis_tready``  ``u_packer.main_data[6]$_DFFE_PP_/D``
8     setup  clk     344.4  -       152.9    0.0   ``m_axis_tready``  ``u_packer.main_data[5]$_DFFE_PP_/D``
9     setup  clk     344.7  -       153.5    0.0   ``m_axis_tready``  ``u_packer.main_data[18]$_DFFE_PP_/D``
10    setup  clk     345.1  -       152.7    0.0   ``m_axis_tready``  ``u_packer.main_data[24]$_DFFE_PP_/D``
====  =====  ======  =====  ======  =======  ====  =================  ======================================================

Ten worst hold checks of css_asap7 at the fast corner, in ps

====  =====  ======  =====  ======  =======  ====  ==========================================================  ==========================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint                                                  Endpoint
====  =====  ======  =====  ======  =======  ====  ==========================================================  ==========================================================
1     hold   clk     8.7    151.9   184.1    20.9  ``gen_engine[0].u_engine.g_split.low_q[0]$_DFF_P_/QN``      ``gen_engine[0].u_engine.g_split.low_q[2]$_DFF_P_/SI``
2     hold   hclk    8.9    -       61.6     0.0   ``scan_in[7]``                                              ``u_regs.hrdata[14]$_SDFFE_PP0P_/SI``
3     hold   clk     9.3    151.7   180.9    24.3  ``u_front.product_low_q[2][9]$_DFF_P_/QN``                  ``u_front.product_low_q[2][7]$_DFF_P_/SI``
4     hold   clk     9.5    152.8   186.1    22.3  ``gen_engine[2].u_engine.context_q[5][38]$_DFF_P_/QN``      ``gen_engine[2].u_engine.context_q[0][18]$_DFF_P_/SI``
5     hold   clk     9.6    152.3   185.1    21.7  ``gen_engine[1].u_engine.context_q[4][15]$_DFF_P_/QN``      ``gen_engine[1].u_engine.context_q[6][4]$_DFF_P_/SI``
6     hold   clk     9.9    154.0   183.3    21.3  ``u_front.signal_q[52]$_DFF_P_/QN``                         ``u_front.product_low_q[3][11]$_DFF_P_/SI``
7     hold   clk     10.0   153.3   181.7    28.2  ``u_dispatch.difference_blue[9]$_DFF_P_/QN``                ``u_dispatch.inverse_green_u_q[1]$_DFF_P_/SI``
8     hold   clk     10.1   153.8   181.8    28.4  ``u_front.signal_q[10]$_DFF_P_/QN``                         ``u_front.signal_q[56]$_DFF_P_/SI``
9     hold   clk     10.3   153.0   181.3    25.0  ``gen_engine[0].u_engine.table_fraction_q[14]$_DFF_P_/QN``  ``gen_engine[0].u_engine.table_fraction_q[15]$_DFF_P_/SI``
10    hold   clk     10.3   151.6   181.0    24.3  ``u_front.product_low_q[2][11]$_DFF_P_/QN``                 ``u_front.product_low_q[2][8]$_DFF_P_/SI``
====  =====  ======  =====  ======  =======  ====  ==========================================================  ==========================================================

css_ihp
-------

Clock pin arrival of css_ihp, late, at the rising edge, in ps

=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========
Clock  Region    Registers  slow min  slow max  slow mean  slow skew  fast min  fast max  fast mean  fast skew
=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========
clk    west      1094       2212.5    2285.0    2253.7     72.4       913.3     959.8     938.0      46.5
clk    middle    7059       2193.7    2335.0    2262.8     141.3      883.5     979.8     941.3      96.3
clk    engine_0  1117       2208.8    2281.4    2253.6     72.6       885.3     929.5     917.4      44.1
clk    engine_1  1117       2209.9    2323.2    2240.8     113.3      903.2     952.2     918.7      49.0
clk    all       10387      2193.7    2335.0    2258.5     141.3      883.5     979.8     936.0      96.3
hclk   west      1933       813.3     849.9     833.2      36.6       347.0     367.1     356.3      20.1
hclk   all       1933       813.3     849.9     833.2      36.6       347.0     367.1     356.3      20.1
=====  ========  =========  ========  ========  =========  =========  ========  ========  =========  =========

Ten worst setup checks of css_ihp at the slow corner, in ps

====  =====  ======  =====  ======  =======  =====  ====================================================  ====================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR   Startpoint                                            Endpoint
====  =====  ======  =====  ======  =======  =====  ====================================================  ====================================================
1     setup  clk     34.4   2231.5  2038.7   71.2   ``u_axis_in.front_rgb[46]$_DFF_P_/Q``                 ``u_front.target_high_q[74]$_DFF_P_/D``
2     setup  clk     36.0   2276.9  2042.7   167.1  ``gen_engine[0].u_engine.weight[3]$_DFF_P_/Q``        ``gen_engine[0].u_engine.weighted_q[38]$_DFF_P_/D``
3     setup  clk     38.8   2246.9  2038.5   166.1  ``gen_engine[1].u_engine.weight[2]$_DFF_P_/Q``        ``gen_engine[1].u_engine.weighted_q[38]$_DFF_P_/D``
4     setup  clk     44.2   2247.2  2020.3   166.1  ``gen_engine[1].u_engine.weight[34]$_DFF_P_/Q``       ``gen_engine[1].u_engine.weighted_q[121]$_DFF_P_/D``
5     setup  clk     46.5   2232.0  2031.1   144.2  ``u_front.signal_q[77]$_DFF_P_/Q``                    ``u_front.product_low_q[5][23]$_DFF_P_/D``
6     setup  clk     47.1   2251.5  2086.9   71.2   ``u_upsampler.u_control.triple.copy_0[4]$_DFF_P_/Q``  ``u_upsampler.source_near[1]$_DFF_P_/D``
7     setup  clk     47.4   2281.4  2056.0   197.6  ``gen_engine[0].u_engine.weight[20]$_DFF_P_/Q``       ``gen_engine[0].u_engine.weighted_q[79]$_DFF_P_/D``
8     setup  clk     48.1   2249.8  2016.6   166.1  ``gen_engine[1].u_engine.weight[18]$_DFF_P_/Q``       ``gen_engine[1].u_engine.weighted_q[79]$_DFF_P_/D``
9     setup  clk     52.1   2276.9  2031.3   167.1  ``gen_engine[0].u_engine.weight[3]$_DFF_P_/Q``        ``gen_engine[0].u_engine.weighted_q[37]$_DFF_P_/D``
10    setup  clk     53.7   2249.8  2019.1   166.1  ``gen_engine[1].u_engine.weight[18]$_DFF_P_/Q``       ``gen_engine[1].u_engine.weighted_q[78]$_DFF_P_/D``
====  =====  ======  =====  ======  =======  =====  ====================================================  ====================================================

Ten worst hold checks of css_ihp at the slow corner, in ps

====  =====  ======  =====  ======  =======  ====  ====================  ===========================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint            Endpoint
====  =====  ======  =====  ======  =======  ====  ====================  ===========================================================
1     hold   clk     254.5  -       2260.4   0.0   ``scan_in[0]``        ``u_status_sync.u_held.triple.copy_1[27]$_DFF_P_/SCD``
2     hold   clk     281.1  -       2235.2   0.0   ``s_axis_tdata[53]``  ``u_axis_in.skid_entry[1][53]$_DFFE_PP_/D``
3     hold   clk     285.9  -       2230.2   0.0   ``s_axis_tdata[53]``  ``u_axis_in.skid_entry[0][53]$_DFFE_PP_/D``
4     hold   clk     286.8  -       2229.9   0.0   ``s_axis_tdata[25]``  ``u_axis_in.skid_entry[1][25]$_DFFE_PP_/D``
5     hold   clk     291.1  -       2227.7   0.0   ``s_axis_tdata[1]``   ``u_axis_in.skid_entry[0][1]$_DFFE_PP_/D``
6     hold   hclk    301.9  -       831.4    0.0   ``scan_in[7]``        ``u_config_sync.u_committed.triple.copy_2[62]$_DFF_P_/SCD``
7     hold   clk     302.5  -       2228.3   0.0   ``s_axis_tdata[9]``   ``u_axis_in.skid_entry[0][9]$_DFFE_PP_/D``
8     hold   clk     302.8  -       2260.0   0.0   ``scan_in[1]``        ``u_config_sync.u_shadow.triple.copy_0[31]$_DFF_P_/SCD``
9     hold   clk     302.9  -       2229.6   0.0   ``s_axis_tdata[28]``  ``u_axis_in.skid_entry[0][28]$_DFFE_PP_/D``
10    hold   clk     304.7  -       2229.4   0.0   ``s_axis_tdata[32]``  ``u_axis_in.skid_entry[1][32]$_DFFE_PP_/D``
====  =====  ======  =====  ======  =======  ====  ====================  ===========================================================

Ten worst setup checks of css_ihp at the fast corner, in ps

====  =====  ======  ======  ======  =======  ====  =================  =============================================
Rank  Check  Clocks  Slack   Launch  Capture  CRPR  Startpoint         Endpoint
====  =====  ======  ======  ======  =======  ====  =================  =============================================
1     setup  clk     2168.8  -       854.2    0.0   ``m_axis_tready``  ``u_packer.main_data[10]$_DFFE_PP_/D``
2     setup  clk     2170.6  -       854.4    0.0   ``m_axis_tready``  ``u_packer.main_data[18]$_DFFE_PP_/D``
3     setup  clk     2193.1  -       854.2    0.0   ``m_axis_tready``  ``u_packer.main_data[36]$_DFFE_PP_/D``
4     setup  clk     2221.4  -       851.9    0.0   ``m_axis_tready``  ``u_packer.main_data[15]$_DFFE_PP_/D``
5     setup  clk     2223.2  -       851.9    0.0   ``m_axis_tready``  ``u_packer.main_data[33]$_DFFE_PP_/D``
6     setup  clk     2237.5  -       843.1    0.0   ``s_axis_tlast``   ``u_axis_in.u_ready.triple.copy_1$_DFF_P_/D``
7     setup  clk     2239.9  -       845.1    0.0   ``s_axis_tlast``   ``u_axis_in.u_ready.triple.copy_0$_DFF_P_/D``
8     setup  clk     2248.8  -       854.3    0.0   ``s_axis_tlast``   ``u_axis_in.u_ready.triple.copy_2$_DFF_P_/D``
9     setup  clk     2263.8  -       845.3    0.0   ``m_axis_tready``  ``u_packer.main_data[23]$_DFFE_PP_/D``
10    setup  clk     2281.7  -       845.1    0.0   ``m_axis_tready``  ``u_packer.main_data[7]$_DFFE_PP_/D``
====  =====  ======  ======  ======  =======  ====  =================  =============================================

Ten worst hold checks of css_ihp at the fast corner, in ps

====  =====  ======  =====  ======  =======  ====  =============================================================  ===========================================================
Rank  Check  Clocks  Slack  Launch  Capture  CRPR  Startpoint                                                     Endpoint
====  =====  ======  =====  ======  =======  ====  =============================================================  ===========================================================
1     hold   clk     62.2   -       936.6    0.0   ``scan_in[0]``                                                 ``u_status_sync.u_held.triple.copy_1[27]$_DFF_P_/SCD``
2     hold   clk     64.7   806.2   947.4    27.7  ``u_dispatch.difference_target[20]$_DFF_P_/Q``                 ``u_target_buffer.entry[69][2]$_DFFE_PP_/SCD``
3     hold   clk     70.5   810.9   951.6    27.7  ``u_target_buffer.u_read_select.triple.copy_2[32]$_DFF_P_/Q``  ``u_target_buffer.entry[35][20]$_DFFE_PP_/SCD``
4     hold   clk     74.3   -       932.0    0.0   ``s_axis_tdata[53]``                                           ``u_axis_in.skid_entry[1][53]$_DFFE_PP_/D``
5     hold   clk     74.9   822.5   950.8    27.7  ``u_front.target_q[4][0]$_DFF_P_/Q``                           ``u_target_buffer.entry[17][6]$_DFFE_PP_/SCD``
6     hold   clk     79.7   820.3   949.4    27.7  ``u_target_buffer.delay_target[1][21]$_DFF_P_/Q``              ``u_target_buffer.entry[64][3]$_DFFE_PP_/SCD``
7     hold   clk     80.4   805.5   946.8    27.7  ``u_target_buffer.delay_target[0][18]$_DFFE_PP_/Q``            ``u_target_buffer.entry[56][17]$_DFFE_PP_/SCD``
8     hold   hclk    80.7   -       355.0    0.0   ``scan_in[7]``                                                 ``u_config_sync.u_committed.triple.copy_2[62]$_DFF_P_/SCD``
9     hold   clk     81.1   -       925.1    0.0   ``s_axis_tdata[53]``                                           ``u_axis_in.skid_entry[0][53]$_DFFE_PP_/D``
10    hold   clk     82.9   -       930.8    0.0   ``s_axis_tdata[36]``                                           ``u_axis_in.skid_entry[1][36]$_DFFE_PP_/D``
====  =====  ======  =====  ======  =======  ====  =============================================================  ===========================================================
