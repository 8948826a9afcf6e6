First route of both levels
==========================

These runs took both levels from placement through the clock trees, global and detailed routing, antenna repair,
filler cells, metal fill and GDS (``make gds``), to find every class of violation before closure. Figures are from the
flow's per-corner reports of the final database, each corner read in a session of its own, and from sign-off runs on
the routed DEF and GDS where named.

Clock trees
-----------

The trees enter on the west edge. On ASAP7 the clock wires are estimated on M5, as the platform's default resistance
overstates them by more than two times. On IHP the leaves take at most eight sinks, since Liberty's fanout limit of 8
binds the tree too, and the buffer distance is 800 um. At 160 um the IHP tree had 2.6 ns of insertion and the design
missed by 14.9 ns in total after the tree, against 1.9 to 2.1 ns and 0.65 ns at 800 um. The project's targets script
read these figures at the slow corner over all registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - ASAP7 insertion
     - ASAP7 skew
     - IHP insertion
     - IHP skew
   * - ``clk``
     - 316 to 399 ps
     - 83 ps
     - 1.75 to 2.26 ns
     - 481 ps
   * - ``hclk``
     - 95 to 118 ps
     - 23 ps
     - 0.75 to 0.93 ns
     - 147 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_ihp``
   * - setup WNS, slow corner
     - +11.8 ps
     - +36 ps
   * - hold WNS, fast corner
     - +7.1 ps
     - +64 ps
   * - global-route overflow
     - 0
     - 10 against the adjusted capacity, 0 against the tracks
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - cell area, utilization
     - 9,859 um2, 61.0%
     - 1,494,320 um2, 58.4%
   * - Vt mix after the tree
     - 78.4% RVT, 5.6% SLVT
     -

A first version of these stages left two sign-off timing failures. On ASAP7, hold in the shift mode missed by 20 ps
from ``rst_n`` into the reset synchronizer's first stage, because the functional constraints cut hold from ``rst_n``
and the flow never repaired it. The flow now keeps that hold check. On IHP, the electrical check found
``hwdata[13]``, ``hwdata[14]`` and ``rst_n`` without a port buffer, after repair had removed or inverted theirs. A step
after the tree's repair now puts one buffer behind every input port that lacks a lone buffer (25 on ASAP7 and 27 on
IHP) and keeps them.

Triplicated valid bits
----------------------

Run s3-trial triplicated every valid, pointer and marker bit between the input skid and the output skid on IHP
(review case S3). The upset injection then passed with single-copy flips at 25 sites on that path. IHP placed at
-0.523 ns and routed at -0.207 ns at the slow corner, against -0.138 ns and +0.036 ns without it, with the worst
routed path on the coefficient bus from the west shadow set to the first engine's weight stage. The change was not
merged, and review case S3 stays open until that bus gets a register stage in the middle region.
