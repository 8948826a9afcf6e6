Powell-CSS integration notes
============================

Powell-CSS is a flat hard block with no macros, delivered as ``css_asap7`` for the broadcast encoder SoC and as
``css_ihp`` for the spacecraft camera SoC. The encoder SoC holds three instances of ``css_asap7`` and the camera SoC one
instance of ``css_ihp``. Each instance sits in its own strip between the colour pipeline, which drives its input
stream from the north, and the encoder's input buffer, which takes its output stream to the south. Configuration,
clocks, resets and test enter on the west edge. What the ports and registers do is specified in *Powell-CSS
interface*, and these notes cover what the SoC has to provide around the block.

The figures come from the layouts of release 1.1, which ``make signoff`` built from a clean checkout of commit
a1a483e with the RTL frozen at commit 14279a1, and from their whole sign-off runs (run closure-3). The ``css_asap7``
and ``css_ihp`` figures are those of release 1.0 (closure-1), which closure-3 gave again. Release 1.2 changed the
specification and the bench, not the layouts, and its ``make signoff`` (closure-4) gave the same recorded figures at
all three levels. The ASAP7 layouts are the ones after Vt recovery and the ``css_ihp`` layout the one after the ECO.
The speed grade ``css_asap7_1180`` has a section of its own (`Speed grade css_asap7_1180`_), and was signed off in
releases 1.2 to 1.4. Release 1.3 rebuilt all three layouts for power (closure-6 at 7c8d9cb) with the same outline, pins,
feed points, grid and port constraints. Its figures replace the earlier ones for power, leakage, the Vt mix, the clock
latency, the port registers' spread and IR drop, and in the grade's table; the other figures in these notes were not
read again on the release 1.3 layouts.

Release 1.5 laid all three levels out anew from one RTL with the same outline, pins, feed points, grid and port
constraints, and release 1.6 builds the clock trees of the ASAP7 levels anew on the same netlists; ``css_ihp``'s
layout is the same in both. ``make signoff`` on a clean clone of 499bbc7 made the release 1.6 layouts (closure-9).
Its figures replace the earlier ones for power, leakage, the Vt mix, IR drop, the scan chains and the port
registers' spread. The other figures in these notes were not read again on the release 1.5 or 1.6 layouts, whose
clock latencies differ from release 1.3's, so the SoC's tree has to be balanced to the release 1.6 views (``make
views``).

Instances
---------

The three ``css_asap7`` instances share nothing inside the SoC. Each is an AHB-Lite slave with its own 4 KB window
(``haddr[11:0]``), its own ``irq`` line, its own pair of streams, its own eight scan chains and its own part of the
bump array, and each has to keep the bump placement given under `Power feed and IR drop`_. The ``css_ihp`` instance
has the same ports. On IHP the triplicated registers need no SoC support, since every vote happens inside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - ``clk``
     - ``hclk``
     - Supply
     - Power on the workload, typical corner
   * - ``css_asap7``
     - 3
     - 1.0625 GHz
     - 400 MHz
     - 0.7 V
     - 24.5 mW each (closure-9; 21.1 mW in release 1.3)
   * - ``css_ihp``
     - 1
     - 175 MHz
     - 75 MHz
     - 1.2 V
     - 104.7 mW (closure-9; 96.0 mW in release 1.3)

Release 1.6 draws 24.5 mW for each ``css_asap7`` instance (73.5 mW for three, 63.3 mW in release 1.3), 28.7 mW
for the grade (24.1 mW) and 104.7 mW for ``css_ihp`` (96.0 mW) on the same workload (closure-9), more than release
1.3 because its synthesis leaves more registers without a clock gate. Leakage at the typical corner after Vt recovery
is 23.04 uW for ``css_asap7`` and 32.03 uW for the grade (25.53 and 44.71 uW in release 1.3, ``make vt-report``,
closure-9).

Speed grade css_asap7_1180
--------------------------

``css_asap7_1180`` is the ASAP7 part with ``clk`` at 847.0 ps (1.1806 GHz), for the specification's 354 Mpixel/s with
three engines: at the workload's 3.33 cycles per pixel it gives 354.5 Mpixel/s, where ``css_asap7`` gives 319. It is
built from the same RTL with the same three engines, ``hclk`` stays at 400 MHz, and it has the same registers,
interrupts, resets, scan chains and shift rate. Its whole sign-off run of release 1.1 met timing at 847 ps but ended
``SIGNOFF OPEN`` on a bench run that release 1.2 corrected, in releases 1.2 and 1.3 it ended ``SIGNOFF PASS``
(closure-4 and closure-6), and in release 1.6 again (closure-9).

It is a drop-in for ``css_asap7``: the same die of 291.924 by 58.59 um, every signal pin by name, layer, side and
position, ``VDD`` and ``VSS`` on the same M9 straps, and the same power grid, so it sits on the same bumps in the same
slot of the SoC's floorplan. ``make check-dropin`` compared the final DEFs and ``make check-dropin-views`` the
abstracts of the two levels in closure-3 and again in closure-6, and both passed on 219 signal pins and 2 supply
pins. Every section below
holds for the grade too, except for what the table gives.

.. list-table:: What differs for the SoC, from the final layouts of release 1.3 (closure-6) and, for power, leakage, Vt mix and IR drop, of release 1.6 (closure-9)
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_asap7_1180``
   * - ``clk`` period, and the neighbours' on ``clk``
     - 941.2 ps
     - 847.0 ps
   * - Stream budgets in and out
     - 375 ps
     - 375 ps, now 44% of the period
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in the functional mode
     - 40% of ``clk``, 376 ps
     - 40% of ``clk``, 339 ps
   * - ``clk`` mean arrival at the port registers, slow and fast
     - 362 and 204 ps
     - 366 and 216 ps
   * - ``clk`` Liberty clock tree path, slow
     - 311 to 391 ps
     - 323 to 380 ps
   * - ``clk`` Liberty clock tree path, fast
     - 171 to 231 ps
     - 176 to 230 ps
   * - ``hclk`` mean arrival at the port registers, slow and fast
     - 121 and 69 ps
     - 129 and 72 ps
   * - ``hclk`` Liberty clock tree path, slow and fast
     - 88 to 116 and 51 to 66 ps
     - 108 to 128 and 60 to 74 ps
   * - Power on the workload, typical corner
     - 24.5 mW
     - 28.7 mW
   * - Leakage at the typical corner, after Vt recovery
     - 23.04 uW
     - 32.03 uW
   * - Cells by Vt, RVT / LVT / SLVT by count
     - 88.6 / 9.7 / 1.7%
     - 84.5 / 13.8 / 1.7%
   * - Static IR drop, VDD and VSS
     - 0.91% and 0.71%
     - 0.99% and 0.85%

The SoC runs the colour pipeline and the encoder's input buffer at the grade's period too, since the stream ports are
synchronous to ``clk``. The port budgets stay at 375 ps, as the specification sets them, so the block's own share of
each port path shrinks with the cycle. Sign-off's port skew figure, the furthest ``clk`` port register from the mean
arrival at the slow corner, is 29.1 ps against the specification's bound of 42.35 ps (5% of the period) on the
release 1.6 layout (closure-9). The SoC's clock tree takes the Liberty views' latency as it does
for ``css_asap7``: the views are ``build/css_asap7_1180/views/css_asap7_1180_slow.lib`` and ``_fast.lib``.

The grade's faster cells cost leakage. The specification bounds the Vt mix (at least 35% RVT and at most 25% SLVT
cells) so that the leakage stays within the SoC's budget, and the grade keeps that mix, but at 32.03 uW its leakage
is 1.39 times that of ``css_asap7`` (23.04 uW) after the same recovery. Three instances in the encoder SoC draw
96.1 uW of leakage at the typical corner instead of 69.1 uW. Of the grade's leakage 6.85 uW is its clock tree, which
is held to RVT and LVT cells; the Vt recovery leaves clock cells alone, and the tree of ``css_asap7`` is RVT and leaks
0.75 uW with its clock gates (``make vt-report`` and ``make vt-report-css_asap7_1180``, closure-9).

After a compute reset alone the block resends its committed coefficient set, and a ``COEF`` or ``CTRL`` write gets
the ERROR response while the resend is pending (`Resets`_). At the grade's shorter ``clk`` period the resend starts
earlier, so a write in the first ``hclk`` cycle after a reset of the minimum length is refused at more phases of the
two clocks than on ``css_asap7`` (9 and 6 of the bench's 16), but the rule for software is the same on both levels.

Outline and pins
----------------

The outline is a 5:1 strip. Every signal pin lies on the die's edge, in the layer given below, and is placed in the
layout's own orientation (R0). The figures are from the final DEF of each level, with positions along the edge from
the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``css_asap7``
     - ``css_ihp``
   * - Die
     - 291.924 by 58.59 um
     - 3649.44 by 729.54 um
   * - Core
     - 281.124 by 56.43 um
     - 3612.0 by 721.98 um
   * - Signal layers used inside
     - M1 to M7
     - Metal1 to Metal5
   * - Power grid
     - M8 and M9, VDD and VSS pins on the M9 straps
     - TopMetal1, VDD and VSS pins on the TopMetal1 straps
   * - Free for the SoC above the block
     - none, the bumps land on M9
     - TopMetal2, which the block leaves empty

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - ``css_asap7`` layer and span
     - ``css_ihp`` layer and span
   * - ``s_axis_*`` (58 pins)
     - north
     - M5, x = 57.4 to 80.8 um
     - Metal2, x = 1186.1 to 1835.0 um
   * - ``m_axis_*`` (45 pins)
     - south
     - M5, x = 82.2 to 107.6 um
     - Metal2, x = 1217.8 to 1719.8 um
   * - AHB-Lite and ``irq`` (96 pins)
     - west
     - M4, y = 0.8 to 57.8 um
     - Metal3, y = 2.1 to 546.4 um
   * - ``clk``, ``rst_n``
     - west
     - M4, y = 29.8 and 30.8 um
     - Metal3, y = 329.7 and 31.5 um
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4, y = 5.1 to 52.5 um
     - Metal3, y = 18.1 to 658.1 um

``hclk`` stands at y = 27.6 um on ASAP7 and 377.6 um on IHP, ``hresetn`` at 43.1 um and 183.5 um. The pin shapes are
0.084 by 0.024 um on M4 and 0.024 by 0.084 um on M5 on ASAP7, and 0.72 by 0.2 um on Metal3 and 0.2 by 0.72 um on
Metal2 on IHP. The stream pins stand over the middle region of the strip, where the input skid and the packer sit, so
the neighbours' wires should reach them straight from the north and the south.

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other, and the block's own crossings handle every path between them, so
the SoC never has to relate the two. Each clock enters on the west edge and runs east along the strip through the
block's own tree, behind the block's own clock gates. The block needs no clock gating from outside.

Each clock reaches the registers behind the ports some time after it reaches the pin. The SoC's clock tree must take
that latency as the insertion delay of the block's clock pin, so that the block's port registers and the neighbours'
registers see the same edge. Those neighbours are the colour pipeline and the encoder's input buffer on ``clk``, and
the AHB-Lite interconnect on ``hclk``. The balance has to hold at the slow and the fast corner, since the
block's latency falls to about half from the one to the other, and to less than half on IHP.

The table gives three views of the latency. The mean arrival at the port registers is what the port budgets count
from, as the whole sign-off runs read it with the specification's port driver on the clock pin. The range over all
registers is the targets script's, from the earliest early to the latest late arrival (``make targets
TARGETS_CLOCKS=6_final``). The Liberty views give the clock pin's minimum and maximum clock tree path
(``min_clock_tree_path`` and ``max_clock_tree_path``), here at their sharpest input edge, and these are the figures
for the SoC's clock tree. No typical-corner views are built.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - ``css_asap7`` mean at port registers
     - ``css_asap7`` all registers
     - ``css_asap7`` Liberty
     - ``css_ihp`` mean at port registers
     - ``css_ihp`` all registers
     - ``css_ihp`` Liberty
   * - ``clk``
     - slow
     - 362 ps
     - 308 to 468 ps
     - 311 to 391 ps
     - 2.060 ns
     - 0.450 to 2.204 ns
     - 0.503 to 2.132 ns
   * - ``clk``
     - typical
     - 262 ps
     -
     -
     - 1.359 ns
     -
     -
   * - ``clk``
     - fast
     - 204 ps
     - 168 to 258 ps
     - 171 to 231 ps
     - 0.958 ns
     - 0.242 to 1.080 ns
     - 0.265 to 1.042 ns
   * - ``hclk``
     - slow
     - 121 ps
     - 96 to 146 ps
     - 88 to 116 ps
     - 0.750 ns
     - 0.606 to 0.830 ns
     - 0.570 to 0.659 ns
   * - ``hclk``
     - typical
     - 87 ps
     -
     -
     - 0.477 ns
     -
     -
   * - ``hclk``
     - fast
     - 69 ps
     - 55 to 80 ps
     - 51 to 66 ps
     - 0.323 ns
     - 0.268 to 0.372 ns
     - 0.254 to 0.298 ns

These are the figures of release 1.3 (closure-6: the whole runs' mean, ``make targets TARGETS_CLOCKS=6_final`` and the
views of ``make views``). Against release 1.2 the clock gates and the trees behind them added about 55 ps to the mean at
the port registers on ``css_asap7`` at the slow corner (306 to 362 ps) and about 0.31 ns on IHP (1.747 to 2.060 ns), so
the SoC's clock tree has to be balanced to the new views. On IHP the earliest arrivals, and the Liberty view's minimum
clock tree path of ``clk``, are those of the reset synchronizer's output flops, which hang on the trunk ahead of the
west tap so that the compute reset reaches the engines in time; they drive the block's internal reset, and the port
registers arrive within the spread given next. Sign-off's port skew figure, the spread of the port registers about the
mean, is 28.2 ps on ``css_asap7``, 29.1 ps on the grade and 136 ps on IHP at the slow corner in release 1.6
(closure-9). Sign-off holds them to 5% of the period or 30 ps on ASAP7 and to 2% or 300 ps on IHP, whichever
is more, so the mean stands for every port.

Port budgets
------------

Each budget is a share of the period that the block leaves outside, counted from the mean arrival of the port's
clock at the block's port registers. An input budget of 375 ps means that data launched by the neighbour on an edge
must reach the block's pin within 375 ps of the mean arrival of that edge at the block. An output budget of 375 ps
means that the block's output is stable at its pin at least 375 ps before the mean arrival of the next edge, which
leaves the neighbour that time for its wire and its setup. The minimum of every budget is zero, so an input must not
change before the mean arrival, and the block's outputs do not change before it either.

A neighbour clocked away from the block's mean arrival moves its budgets one for one. A colour pipeline whose output
registers are clocked 20 ps after the block's mean arrival has 355 ps left for its clock-to-output and wire, and an
encoder buffer clocked 20 ps late has 395 ps for its wire and setup. The specification's clock uncertainty (28 ps
for setup and 8 ps for hold on ASAP7, 170 ps and 50 ps on IHP) is taken out of the block's own part of each port
path, not out of the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - ``css_asap7``
     - ``css_ihp``
   * - ``s_axis_*``, ``m_axis_*``
     - functional
     - 375 ps in and out, on ``clk``
     - 2.3 ns in and out, on ``clk``
   * - AHB-Lite inputs and outputs, ``irq``
     - functional
     - 1.375 ns in and out, on ``hclk``
     - 7.3 ns in and out, on ``hclk``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - functional
     - 40% of ``clk``, 376 ps
     - 40% of ``clk``, 2.29 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - functional
     - 40% of ``hclk``, 1.0 ns
     - 40% of ``hclk``, 5.33 ns
   * - every port, ``rst_n`` included
     - shift
     - 40% of the shift period, 4 ns
     - 40% of the shift period, 16 ns
   * - ``rst_n``
     - functional
     - none, asynchronous
     - none, asynchronous

The budgets hold with the specification's driver on every input (``BUFx4_ASAP7_75t_R`` and ``sg13g2_buf_4``) and its
load on every output (4 fF and 10 fF). A weaker driver or a heavier load comes out of the budget. Every port that
switches has a buffer of its own just inside the edge. ``test_mode`` and ``scan_en`` are held at 0 in the functional
mode and at 1 in the shift mode, so they have no budget of their own in either.

Resets
------

``rst_n`` resets the compute domain. It may be asserted at any time, since it has no timing to either clock, and the
block synchronizes both of its edges. ``hresetn`` resets the fabric domain and follows AMBA, so it is released
synchronously to ``hclk`` and meets the AHB-Lite input budget. Both clocks must run during either reset. Each
minimum length counts cycles of both clocks, since the other domain's synchronizers must see the handshake drop. The
figures in nanoseconds are at the periods of the level (``hclk`` at 2.5 ns on ASAP7 and 13.3333 ns on IHP).

.. list-table::
   :header-rows: 1

   * - Reset
     - Length
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - ``rst_n`` alone, minimum
     - 4 ``clk`` and 3 ``hclk`` cycles
     - 7.5 ns
     - 7.5 ns
     - 40 ns
   * - ``rst_n`` alone, resend length
     - 5 ``clk`` plus 3 ``hclk`` cycles on ASAP7, 5 ``clk`` plus 11 ``hclk`` cycles on
       IHP
     - 12.21 ns
     - 11.74 ns
     - 175.24 ns
   * - ``hresetn`` alone
     - 2 ``hclk`` and 3 ``clk`` cycles
     - 5.0 ns
     - 5.0 ns
     - 26.7 ns
   * - both
     - the longer of the two
     - 7.5 ns
     - 7.5 ns
     - 40 ns

The minimum lengths are those of release 1.0, so an SoC built to them stays within the contract. The resend length
matters only to software that writes coefficients right after a compute reset. While the fabric side holds a committed
set, ``rst_n`` starts a resend of it, and a ``COEF`` or ``CTRL`` write gets the ERROR response, changing nothing, from
the cycle in which the fabric side sees the compute side's set-missing flag until the resend ends. After ``rst_n`` held
for at least the resend length that is already so in the first ``hclk`` cycle after the release, so a reset controller
that holds it that long gets a fixed response there. After a shorter reset a write in the first cycles may be taken or
refused, depending on the phase of the two clocks, and ``STATUS.COMMIT_PENDING`` may read 0 after the release until the
resend starts, for up to the resend length less the reset's own length (on IHP up to 135 ns after a reset of the minimum
length). The design of the released levels is unchanged by these figures. The notes of release 1.0 and 1.1 said that a
resend counts as a pending commit, but not when it starts, and so left out that a write just after the release can meet
either outcome.

Software after a compute reset therefore waits for ``STATUS.COMMIT_PENDING`` to read 0 before it writes coefficients
or commits, and, unless the reset lasted the resend length, first lets the resend length less the reset's own length
pass after the release. Any ``COEF`` or ``CTRL`` write that still gets an ERROR response is retried once
``COMMIT_PENDING`` reads 0. A refused write changes nothing, and the resend loads the committed set, not the staging
registers, so the retry needs no other repair.

The two resets may be asserted and released in any order, alone or together. After a release of both the block
holds no coefficient set, ``STATUS.SET_MISSING`` reads 1 and the input holds ``s_axis_tready`` low, whatever beat is
offered, until software commits a set and it has loaded. ``SET_MISSING`` can still read 0 in the first address phase
after the release on ASAP7 and in the first six on ``css_ihp``, as *Powell-CSS interface* (Resets) gives, so software
that waits for it polls ``STATUS``.
A framing case or counted upset in the last few cycles before ``rst_n`` falls can be lost together with its count;
*Powell-CSS interface* (Compute reset window) gives the window of each level. After ``rst_n`` alone the block takes the committed set back from the
fabric side without any software action, if a commit has completed since the last fabric reset, and otherwise waits
for one with ``STATUS.SET_MISSING`` at 1. After ``hresetn`` alone the stream runs on with the set it has, and the
registers return to their reset values. While ``rst_n`` is asserted ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and while ``hresetn`` is asserted the slave answers OKAY with ``hreadyout`` high.

Programming the coefficients
----------------------------

Every coefficient set goes through the staging registers and a commit, also at start-up, where the staging registers
already hold BT.2020 but no set has reached the compute side.

1. Write the sixteen coefficients to ``COEF[0]`` to ``COEF[15]`` (offsets 0x040 to 0x07C). At start-up with BT.2020
   this step can be left out.
2. Write 1 to ``CTRL.COMMIT`` (offset 0x008).
3. Wait for ``IRQ_STATUS.COMMIT_DONE``, by interrupt with ``IRQ_ENABLE`` bit 0 set, or by polling until
   ``CTRL.COMMIT`` reads 0. Then write 1 to ``IRQ_STATUS`` bit 0 to clear it.

A commit waits until no stripe is open inside the block and every accepted pixel has left the engines, and the set
then loads everywhere at once. With the input idle a commit takes at most 12 ``hclk`` cycles on ASAP7 and 27 on IHP,
from the start of the ``CTRL`` write's data phase to the end of the data phase of the first ``CTRL`` read that returns
0 (*Powell-CSS interface*, Coefficient sets). During traffic the first beat of the next stripe waits for the load, which the bench measured at up to 337
``clk`` cycles on ASAP7 and 455 on IHP with ``m_axis_tready`` held high. A stalled output holds the load as long as
it keeps pixels in the engines. A stripe that the colour pipeline leaves open, with no ``s_axis_tlast`` and
no new ``s_axis_tuser``, holds the commit until it ends. A commit that the compute side sees before a stripe starts
applies to that stripe, so software that needs a set to apply from a known stripe waits for ``COMMIT_DONE`` before the
stripe is sent.

While a commit is pending, a write to any ``COEF`` register or to ``CTRL`` (a write of 0 included) gets the
two-cycle ERROR response and changes nothing. The block's own resend after a compute reset counts as a pending commit,
so software retries once ``STATUS.COMMIT_PENDING`` reads 0, with the timing given under `Resets`_.

Interrupts and status
---------------------

``irq`` is a level on ``hclk``, high from a flop while any bit of ``IRQ_STATUS`` is set together with its bit in
``IRQ_ENABLE``. Software clears a bit by writing 1 to it, and an event in the same cycle wins.

.. list-table::
   :header-rows: 1

   * - ``IRQ_STATUS`` bit
     - Sets when
     - What software does
   * - 0, ``COMMIT_DONE``
     - a commit has loaded and its handshake has ended
     - clears it, and may send the stripes that need the new set
   * - 1, ``FRAMING``
     - ``FRAMING_ERRORS`` rose
     - clears it and reads ``FRAMING_ERRORS``. The block has already repaired the stripe, so the fault to look for
       is upstream.
   * - 2, ``UPSET``
     - either count in ``UPSETS`` rose, IHP only
     - see `Upsets on IHP`_

``STATUS`` tells whether a commit is pending, whether the compute side holds no set, and whether the committed copy
is valid. ``STRIPES``, ``FRAMING_ERRORS`` and the lower half of ``UPSETS`` come from the compute side in one
snapshot, so they always belong together. ``STRIPES`` wraps at 32 bits, and ``FRAMING_ERRORS`` and both halves of
``UPSETS`` saturate at 16 bits. The compute reset clears the counts of the compute side and the fabric reset that of
the fabric side.

Upsets on IHP
-------------

On IHP every register whose upset would outlive the pixels in flight is triplicated, and each copy reloads the vote
in every cycle of its clock, so a single upset is corrected at the next edge. An idle engine's registers sit behind
its clock gate, which opens on the disagreement itself, so there the upset is corrected at the next edge or, when it
lands after the gate has sampled its enable, at the one after. ``UPSETS[15:0]`` counts the ``clk`` cycles in which
the copies of some protected register disagreed, and ``UPSETS[31:16]`` the ``hclk`` cycles with a disagreement in the
fabric domain, and each upset counts once, the idle engine's too since functional ECO 1 (release 1.3 counted it
twice). Several upsets in one cycle count once. An upset in the first sixteen ``clk`` cycles after the compute
reset, or in the fabric side's acknowledge filter in the first eight ``hclk`` cycles after ``hresetn`` rises, is
corrected but not counted. On ASAP7 both counts read 0 and ``UPSET`` never sets.

A corrected upset needs no repair. The coefficient sets, the control state and the counters are whole again one edge
later, and the stream goes on. On ``UPSET`` software clears the bit, reads ``UPSETS`` and logs the increase with its
time, which gives the mission its upset rate. Upsets in the row buffers, the pixel data and the data fields of the
engine contexts are not counted, because they spoil only the pixels that pass through them.

A count that rises at a steady rate, far above what the environment explains, points to a copy that no longer follows
its voter. The block still works, but that bit has lost its protection. The count then rises in every cycle in which
the stuck copy differs from the vote, saturates within 65,535 cycles (0.37 ms of ``clk`` or 0.87 ms of ``hclk``)
and stops setting ``UPSET``. We suggest that software then reports the fault, and clears ``IRQ_ENABLE`` bit 2 while
it polls, so that the interrupt does not fire at every count before the saturation. Only the domain's reset clears a
saturated count.

Test
----

The block has eight scan chains, stitched in the layout by location. Chains 0 to 6 hold the compute domain's flops
and shift on ``clk``, and chain 7 holds the fabric domain's and shifts on ``hclk``. No chain crosses clocks, so in
the shift mode the two clocks need no relation to each other. The lengths and inversions are those that the scan shift
simulation traced through the final netlists (``make scan-flush``). ASAP7's scan flop has only an inverted output, so
a chain with an odd number of flops inverts the data between ``scan_in`` and ``scan_out``.

.. list-table:: Scan chains of the release 1.6 layouts (``make scan-flush``, closure-9)
   :header-rows: 1

   * - Chain
     - Clock
     - ``css_asap7`` flops
     - ``css_asap7_1180`` flops
     - ``css_ihp`` flops
   * - 0
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,517
   * - 1
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,517
   * - 2
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,517
   * - 3
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,518
   * - 4
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,517
   * - 5
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,517
   * - 6
     - ``clk``
     - 1,657, inverting
     - 1,657, inverting
     - 1,518
   * - 7
     - ``hclk``
     - 605, inverting
     - 605, inverting
     - 1,930

In the shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at the shift rate, 100 MHz on ASAP7
and 25 MHz on IHP. ``test_mode`` at 1 opens every clock gate and takes ``rst_n`` past its synchronizer, so the tester
drives the compute reset directly and times it like a data input. In functional operation the SoC ties both
``scan_en`` and ``test_mode`` to 0. The longest chain sets the shift time of one load, 1,657 cycles or 16.6 us on
ASAP7 and 1,930 cycles or 77.2 us on IHP, where chain 7 holds the three copies of the fabric side's coefficient
sets.

Power feed and IR drop
----------------------

The specification limits the static drop to 2% of the supply on ASAP7 and 3% on IHP, for the SoC and the block
together. The block's share was judged with the supply fed where the SoC's grid is assumed to feed it, so the SoC has
to feed it that way, and its own grid may drop only the rest.

On ASAP7 the block's grid ends in upright M9 straps, a VDD and VSS pair every 10.8 um, 1.6 um wide. The SoC feeds it
from flip-chip bumps in an array at a 40 um pitch with 25 um pads, VDD and VSS alternating along rows and columns, so
that each rail has a bump every 40 um along the strip. The array must be placed across the strip with two bump rows
20 um below and above the strip's centre line, at y = 9.3 um and 49.3 um from the block's lower edge. Every instance
has to keep that placement, so each of the three instances sits with its centre line midway between two rows of the
array. Along the strip the offset is free, since sign-off took the worst one. A coarser array raises the drop quickly
(an estimated 3.4% at a 50 um pitch, in *Powell-CSS design plan*, section Power grid and feed points).

On IHP the block's grid ends in upright TopMetal1 straps 2.2 um wide, a VDD and VSS pair every 50.4 um. The SoC's
grid crosses them on TopMetal2 with straps along the strip, 10 um wide, VDD and VSS alternating every 50 um, so each
rail has a strap every 100 um. Each crossing of a TopMetal2 strap with a TopMetal1 strap of the same net needs a via,
and those crossings are the feed points. The placement across the strip is free, and sign-off took the worst one.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Limit
     - Block's own drop
     - Left to the SoC's grid
   * - ``css_asap7``
     - VDD
     - 2%, 14 mV
     - 0.91%, 6.4 mV
     - 1.09%, 7.6 mV
   * - ``css_asap7``
     - VSS
     - 2%, 14 mV
     - 0.71%, 5.0 mV
     - 1.29%, 9.0 mV
   * - ``css_ihp``
     - VDD
     - 3%, 36 mV
     - 0.08%, 0.95 mV
     - 2.92%, 35.1 mV
   * - ``css_ihp``
     - VSS
     - 3%, 36 mV
     - 0.07%, 0.88 mV
     - 2.93%, 35.1 mV

The block's drops are static, at the typical corner (0.7 V and 1.2 V) in the functional mode, at the power of the
bench's workload, from closure-9. Each ASAP7 instance draws about 35 mA (24.5 mW at 0.7 V), and the
IHP instance about 87 mA (104.7 mW at 1.2 V).

Fill and density
----------------

The ``css_asap7`` layout has filler and decap cells in every row and no metal fill. The ``css_ihp`` layout has filler
cells without decaps and the layout flow's metal fill on Metal2 to Metal5 and TopMetal1, with nothing on Metal1,
Activ or GatPoly, and nothing at all on TopMetal2, which is left to the SoC's supply straps and its own fill there.
This fill is not meant to meet the kit's density rules. The rules are judged over the whole die and over 800 um
windows that reach past the block's edges, so the SoC's own fill has to bring every layer to its density, and the
block's metal leaves room for it. Sign-off did not check density at either level, and ``decks.density`` is not set.

What was not checked
--------------------

- DRC on ASAP7 ran the flow's deck on 36 of the die's 180 windows of 10 um, as the sign-off command samples a die of
  this size. On the earlier route-3 layout a second draw passed on another 36, and the release layout had one draw.
  The other windows were not checked, and ASAP7 has no antenna
  rules. Its LVS traces the metal and vias to the cells' pins and extracts no device.
- Density was not checked at either level (see `Fill and density`_).
- Only static IR drop was judged, at the typical corner. Dynamic drop and current density were not.
- The block was timed alone, with the specification's drivers and loads at its ports. No timing of the SoC with
  the block in place has been made. The Liberty views were checked against the block's own timing, not against
  the SoC's.
- Only the functional and the shift modes are timed. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a
  timed mode, and no test patterns or fault coverage exist yet.
- No run reaches the wrap of ``STRIPES``, which needs 2^32 stripes, or the saturation of ``UPSETS``. The upset
  injection run (``make upset``) checks the counts of ``UPSETS`` and the ``UPSET`` interrupt after single-copy flips
  on the IHP RTL, and the long bench run (``make bench-long``) saturates ``FRAMING_ERRORS``.
