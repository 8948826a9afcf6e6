Powell-CSS interface
====================

Powell-CSS takes linear RGB video on an AXI4-Stream input in 32-pixel vertical stripes and returns luma-adjusted
10-bit Y'CbCr 4:2:0 with PQ transfer on a 40-bit AXI4-Stream output. Software programs it through an AHB-Lite slave on
the fabric clock. This page gives everything that is seen at the ports and in the registers. The internal design is
in the plan (``plan.rst``).

Ports
-----

Every port is registered at the boundary. ``s_axis_tready`` and ``m_axis_tvalid`` come from flops, and no handshake
passes combinationally from input to output.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Compute clock, 1.0625 GHz on ASAP7 and 175 MHz on IHP SG13G2
   * - ``rst_n``
     - in
     - none
     - Compute reset, active low, with no timing to ``clk``
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - Input beat accepted when both are high
   * - ``s_axis_tdata[53:0]``
     - in
     - ``clk``
     - One linear pixel, {B, G, R}, R in bits 17 to 0, each unsigned 18 bit
   * - ``s_axis_tuser``
     - in
     - ``clk``
     - First pixel of a stripe
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - Last pixel of a stripe
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Output beat taken when both are high
   * - ``m_axis_tdata[39:0]``
     - out
     - ``clk``
     - Four 10-bit samples, see `Output stream`_
   * - ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - Bit 0 marks the first beat of a stripe, bit 1 a chroma beat
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last beat of a stripe
   * - ``hclk``
     - in
     -
     - Fabric clock, 400 MHz on ASAP7 and 75 MHz on IHP SG13G2, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - Fabric reset, active low, released synchronously to ``hclk`` as AMBA requires
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs. ``hburst`` and ``hprot`` are accepted and ignored.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - none
     - Held at 0 in functional operation. At 1 the compute reset synchronizer is bypassed and every clock gate is open.
   * - ``scan_en``
     - in
     - none
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``, ``hclk``
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``hclk``. In the RTL the outputs are tied low and the chains are
       stitched in the layout.

Input stream
------------

A frame arrives as vertical stripes, each 32 pixels wide, with a 4-pixel overlap between neighbouring stripes. A stripe
is sent in raster order, one pixel per beat, from its top-left pixel with ``s_axis_tuser`` high to its bottom-right
pixel with ``s_axis_tlast`` high. The height is set by ``s_axis_tlast`` and must be even, since chroma is decimated
over row pairs. There is no other limit on the height.

Each component is linear light, where code ``c`` stands for ``c / 2^18`` of 10,000 cd/m2. Every input pixel gives an
output pixel, overlap columns included. The encoder discards two columns on each side of an overlap, where the edge
replication of the filters differs from a full-frame result.

``s_axis_tready`` is low while the input buffers are full, during a compute reset, and, while a coefficient set is
waiting to load or none is loaded, from the end of the open stripe until the set has loaded, whatever beat is offered
(see `Coefficient sets`_).

Framing errors
~~~~~~~~~~~~~~

A stripe is well framed when its first beat has ``s_axis_tuser`` high and its only ``s_axis_tlast`` is on column 31
of an odd row. The block repairs every other case, so that the output always consists of whole row pairs and every
output stripe ends with ``m_axis_tlast``. Each case below adds one to ``FRAMING_ERRORS`` and sets
``IRQ_STATUS.FRAMING``, as `Status counts`_ describes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - What the block does
   * - Beats with ``s_axis_tuser`` low while no stripe is open
     - Accepts and discards them until a beat with ``s_axis_tuser`` high. A run of such beats counts once. The run
       that a compute reset leaves before the first beat with ``s_axis_tuser`` high is not counted.
   * - ``s_axis_tlast`` on any beat other than column 31 of an odd row, including a beat that also has
       ``s_axis_tuser`` high
     - Ends the stripe at that beat and completes its current row pair with zero pixels (R = G = B = 0)
   * - ``s_axis_tuser`` high while a stripe is open
     - Ends the open stripe before this beat. If the previous beat completed a row pair, the stripe ends there.
       Otherwise its current row pair is completed with zero pixels. The beat then starts the next stripe.

Zero pixels are processed like any other pixel, so a repaired stripe gives the same output as an input that carried
those zero pixels with correct framing.

Output stream
-------------

For each row pair ``n`` of a stripe, rows ``2n`` and ``2n+1``, the block sends eight luma beats of row ``2n``, eight
luma beats of row ``2n+1`` and eight chroma beats of chroma row ``n``. A stripe of ``H`` rows gives ``12 H`` beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``[9:0]``
     - ``[19:10]``
     - ``[29:20]``
     - ``[39:30]``
     - ``tuser[1]``
   * - Luma beat ``j`` of a row
     - Y'[4j]
     - Y'[4j+1]
     - Y'[4j+2]
     - Y'[4j+3]
     - 0
   * - Chroma beat ``j`` of chroma row ``n``
     - Cb[2j]
     - Cr[2j]
     - Cb[2j+1]
     - Cr[2j+1]
     - 1

``m_axis_tuser[0]`` is high on the first beat of a stripe and ``m_axis_tlast`` on its last beat, the last chroma beat
of its last row pair. Codes are full range: Y' is 1023 times the PQ-coded luma and chroma is 512 plus 1023 times the
colour difference, both saturated to 0 to 1023. Chroma is sited at even columns horizontally and between the two rows
of a pair vertically. The exact arithmetic is in the plan, and the reference model in ``model/`` is bit-exact with the
RTL.

A beat is held with ``m_axis_tvalid`` high until ``m_axis_tready`` takes it. While the output is stalled the block
keeps accepting input until its buffers are full.

Registers
---------

The registers sit on the fabric clock. Only 32-bit accesses are supported. OKAY responses have no wait state, and
read data follows in the data phase. A write takes effect at the end of its data phase, so a read in the next
transfer returns the new value. A read returns the register as it stands at the edge that ends its address phase.
``IRQ_STATUS`` includes an event of that edge, and ``CTRL``, ``STATUS``, ``STRIPES``, ``FRAMING_ERRORS`` and
``UPSETS`` show the value from before it. For example, in the address phase in which ``COMMIT_DONE`` sets,
``IRQ_STATUS`` shows it while ``CTRL.COMMIT`` still reads 1 and a ``COEF`` write is refused. One transfer later
``CTRL`` reads 0 and the write is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_5301
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] engine count, [7:4] step-loop cycles, [8] triplicated registers present
   * - 0x008
     - ``CTRL``
     - RW
     - [0] ``COMMIT``. Writing 1 starts a commit, reads 1 while the commit is pending.
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``COMMIT_PENDING``, [1] ``SET_MISSING`` (the compute side holds no set, see `Resets`_),
       [2] ``COMMITTED_VALID``, set 2 ``hclk`` cycles after the start of the ``CTRL`` write's data phase, with the
       commit's request, so the third transfer after the write reads it; cleared only by ``hresetn``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``COMMIT_DONE``, [1] ``FRAMING`` (``FRAMING_ERRORS`` rose), [2] ``UPSET`` (a count in ``UPSETS`` rose)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [2:0], one enable for each ``IRQ_STATUS`` bit
   * - 0x018
     - ``STRIPES``
     - RO
     - Stripes completed at the output, counting from the compute reset, wrapping at 32 bits
   * - 0x01C
     - ``FRAMING_ERRORS``
     - RO
     - [15:0] framing errors since the compute reset, saturating
   * - 0x020
     - ``UPSETS``
     - RO
     - [15:0] corrected upsets in the compute domain, [31:16] in the fabric domain, both saturating. Always 0 on ASAP7.
       See `Corrected upsets`_.
   * - 0x040 + 4i
     - ``COEF[i]``
     - RW
     - [15:0] staging coefficient ``i``, ``i`` from 0 to 15, see the next table

Unused bits read as zero and ignore writes. ``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable bit, and comes from a flop.

.. list-table:: Coefficients
   :header-rows: 1
   :widths: 8 22 14 56

   * - i
     - Name
     - Format
     - Reset value and meaning
   * - 0 to 2
     - ``M_YR``, ``M_YG``, ``M_YB``
     - s1.14
     - 0x10D0, 0x2B64, 0x03CC. Y' row of the matrix, Kr, Kg, Kb.
   * - 3 to 5
     - ``M_UR``, ``M_UG``, ``M_UB``
     - s1.14
     - 0xF710, 0xE8F0, 0x2000. Cb row.
   * - 6 to 8
     - ``M_VR``, ``M_VG``, ``M_VB``
     - s1.14
     - 0x2000, 0xE293, 0xFD6D. Cr row.
   * - 9
     - ``I_RV``
     - s1.14
     - 0x5E60. Cr to R' of the inverse matrix, 2(1 - Kr).
   * - 10, 11
     - ``I_GU``, ``I_GV``
     - s1.14
     - 0xF578, 0xDB6F. Cb and Cr to G', -2Kb(1 - Kb)/Kg and -2Kr(1 - Kr)/Kg.
   * - 12
     - ``I_BU``
     - s1.14
     - 0x7869. Cb to B', 2(1 - Kb).
   * - 13 to 15
     - ``W_R``, ``W_G``, ``W_B``
     - u0.16
     - 0x4340, 0xAD91, 0x0F2E. Luminance weights Kr, Kg, Kb for the target and the engines.

The s1.14 format is two's complement with 14 fraction bits, and u0.16 is unsigned with 16 fraction bits. The reset
values are 2^14 or 2^16 times the BT.2020 values (Kr 0.2627, Kb 0.0593), rounded half up, so the weights sum to
65535. The reference model (``model/css_model.py``) also gives the BT.709 register values.

Error responses
~~~~~~~~~~~~~~~

The slave answers with the two-cycle ERROR response, and changes nothing, for an access to an unmapped offset, an
access whose ``hsize`` is not a word, and a write to ``COEF[i]`` or to ``CTRL`` while a commit is pending. A write
of 0 to ``CTRL`` is refused then too.
Writes to read-only registers are ignored with an OKAY response.

Coefficient sets
----------------

Software writes the staging registers and then sets ``CTRL.COMMIT``. The fabric side copies the staging registers into
a committed copy, which is the only data that crosses to the compute clock, and raises a request. The compute side
loads the committed copy into its shadow set at the next point where no stripe is open and every accepted pixel has
left the engines, and then acknowledges. The request falls, the acknowledge follows, and ``IRQ_STATUS.COMMIT_DONE``
sets when the fabric side sees the acknowledge low. ``CTRL.COMMIT`` and ``STATUS.COMMIT_PENDING`` read 1 from the
write until then.

A new set takes effect between stripes and everywhere at once, so no pixel is computed with parts of two sets. While a
load is waiting, the first beat of the next stripe is held with ``s_axis_tready`` low until the previous stripe has
left the engines. The set then loads without waiting for further input. With ``m_axis_tready`` held high, the bench
measured the first beat of a stripe waiting at most 337 ``clk`` cycles on ASAP7 and 455 on IHP, and only when a commit
is pending. A stalled output keeps pixels in the engines, so the wait then has no bound of its own.

With the input idle, a commit takes at most 12 ``hclk`` cycles on ASAP7 and 27 on IHP at the rated clocks, from the
start of the ``CTRL`` write's data phase to the end of the data phase of the first ``CTRL`` read that returns 0. The
fabric side raises its request 2 ``hclk`` cycles into that span, the compute side needs one ``clk`` cycle beyond the
request's transfer to load the set and acknowledge, the other three transfers follow as `Compute reset window`_
counts them, and the read takes 2 cycles. That sums to 10 ``hclk`` + 7 ``clk`` on ASAP7 (31.6 ns on ``css_asap7``,
30.9 ns on the grade) and 20 ``hclk`` + 17 ``clk`` on IHP (363.8 ns). The bench measured 11 to 12 cycles on both ASAP7
levels and 26 on ``css_ihp`` over 128 phases of the two clocks (run commit-span-1).

The resend after a compute reset uses the same handshake, so ``COMMIT_PENDING`` reads 1 while it runs and a
coefficient write or a commit gets an ERROR response. The resend starts when the fabric side sees the compute side's
set-missing flag, which it does a fixed number of cycles of both clocks after ``rst_n`` falls (see `Resets`_). After
a reset shorter than the resend length the resend can start after the release, so ``COMMIT_PENDING`` may read 0 in the
first ``hclk`` cycles after the release and 1 a few cycles later. Software retries a refused write once
``COMMIT_PENDING`` reads 0.

Commits and stripes may meet in any order. A commit that the compute side sees before a stripe starts inside the
block applies to that stripe, and one that is seen later applies from the next stripe on. A stripe starts inside the
block when its first beat leaves the input skid, which can be some cycles after the port took it, behind the padding
of a broken stripe or while earlier pixels drain. Software that needs a known stripe boundary waits
for ``COMMIT_DONE`` before sending the stripe.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
     - Every pixel in flight is lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the fourth ``clk`` edge after
       ``rst_n`` falls at the latest, and the logic behind them is reset one cycle later, so no port accepts a
       transfer while that logic is in reset. The stripe, framing and compute upset counts clear and the shadow set is
       lost. A framing case or counted upset shortly before the reset can be lost with its count (see
       `Compute reset window`_). After release the input discards beats until one with ``s_axis_tuser`` high. The
       compute side reports a missing set, and the fabric side resends its committed copy if it holds a valid one,
       with no software action and no interrupt. Otherwise ``STATUS.SET_MISSING`` reads 1, from the time given below
       the table, and stripes wait for a commit.
   * - ``hresetn`` alone
     - 2 ``hclk`` cycles and 3 ``clk`` cycles
     - The registers return to their reset values, the staging coefficients to BT.2020, and the committed copy's valid
       flag clears. The committed data itself is kept, and so is the compute side's shadow set, so the stream runs
       on. A commit in progress is abandoned. During the reset ``hreadyout`` is high and ``hresp`` is OKAY. The first
       address phase after release is accepted. ``STRIPES``, ``FRAMING_ERRORS`` and ``UPSETS`` read 0 until the first
       status copy after the release (see `After a fabric reset`_).
   * - both
     - both of the above
     - As both alone. Counted from the first ``hclk`` edge at which both are released, with ``rst_n`` held for its
       minimum length, ``STATUS.SET_MISSING`` reads 1 from the second address phase on ``css_asap7`` and
       ``css_asap7_1180``. On ``css_ihp`` it can read 0 in the first six address phases and reads 1 from the seventh.
       It then reads 1 until software commits a set.

``rst_n`` is synchronized on both edges by two stages, so the block needs ``clk`` running during the reset. A reset
shorter than its minimum length may be missed by the other clock's synchronizers. ``hresetn`` is used directly as a
synchronous reset, since AMBA releases it synchronously to ``hclk``.

``STATUS.SET_MISSING`` is the compute side's missing-set flag seen through the fabric side's synchronizer, which
``hresetn`` does not clear, so it lags the compute side. The flag is set at the fifth ``clk`` edge after ``rst_n``
falls at the latest (the edge that first samples ``rst_n`` low, the second synchronizer stage, the port reset, the
core reset and the handshake state), and the fabric side sees it at most 2 ``hclk`` cycles later on ASAP7 and 6 on
IHP, where the filter adds four. ``SET_MISSING`` therefore reads 1 at the latest 5 ``clk`` plus 2 ``hclk`` cycles
after ``rst_n`` falls on ASAP7 and 5 ``clk`` plus 6 ``hclk`` cycles on IHP, and shows the state from before the reset
until then. With ``rst_n`` at its minimum length of 3 ``hclk`` cycles, that point lies at most 2.21 ns after the rise
of ``rst_n`` on ``css_asap7`` and 1.74 ns on ``css_asap7_1180``, less than one ``hclk`` cycle, and at most 68.57 ns
(5.14 ``hclk`` cycles) after it on ``css_ihp``. The first ``hclk`` edge after the rise can come before that point,
and a read returns the flag as it stood before the edge that ends its address phase. The flag can therefore be missed
by the first address phase on ASAP7 and by the first six on IHP, which gives the figures of the table. For example,
on ``css_asap7`` with ``rst_n`` falling at 192.100 ns and rising at 199.835 ns, the read whose address phase ends at
201.564 ns, the first edge with both resets released, returns ``STATUS`` = 0, and the next read returns 2.

The response to a coefficient or ``CTRL`` write just after ``rst_n`` depends on whether the resend has started, so
each product has a second figure for ``rst_n``, the resend length. When the fabric side holds a valid committed set
and ``rst_n`` has been low for at least the resend length, the resend is pending by the first ``hclk`` edge after the
release. A write whose address phase lies in the first ``hclk`` cycle after that edge, or in any cycle after it until
``COMMIT_PENDING`` reads 0, then gets the ERROR response. Between the minimum and the resend length either outcome can
occur, and it depends on the phase of the two clocks when ``rst_n`` falls. *Powell-CSS design plan* (Reset lengths)
derives both figures.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``rst_n``
     - ``css_asap7``
     - ``css_asap7_1180``
     - ``css_ihp``
   * - Minimum length
     - 4 ``clk`` and 3 ``hclk`` cycles
     - 4 ``clk`` and 3 ``hclk`` cycles
     - 4 ``clk`` and 3 ``hclk`` cycles
   * - Resend length
     - 5 ``clk`` plus 3 ``hclk`` cycles
     - 5 ``clk`` plus 3 ``hclk`` cycles
     - 5 ``clk`` plus 11 ``hclk`` cycles

Interrupt
---------

``IRQ_STATUS`` bits set on their events and clear when software writes 1 to them. ``irq`` is high while any set bit
is enabled. When an event and a write of 1 to its bit fall in the same cycle, the event wins and the bit stays set.
``COMMIT_DONE`` sets when a commit's handshake ends (see `Coefficient sets`_). ``FRAMING`` and ``UPSET`` set from
the counts, as the next section describes, and ``UPSET`` also sets whenever ``UPSETS[31:16]`` rises.

Status counts
-------------

``STRIPES``, ``FRAMING_ERRORS`` and ``UPSETS[15:0]`` are counted on ``clk`` and reach the registers as one snapshot
through a four-phase handshake. The compute side loads a held snapshot and raises its request, the fabric side
copies it into the three registers and acknowledges, and the next snapshot loads once the request and the
acknowledge are both low again. Snapshots follow without pause.

The compute side marks every rise of ``FRAMING_ERRORS`` and, on IHP, of ``UPSETS[15:0]``, and the mark travels with
the next snapshot. We call the ``hclk`` edge at which the registers take a snapshot its copy. The copy of a snapshot
that carries a mark sets ``IRQ_STATUS.FRAMING`` or ``IRQ_STATUS.UPSET``, which reads set in the same ``hclk`` cycle in
which the register first shows the raised count. Every rise therefore raises the event, after either reset too and
whatever the count read before. Several rises between two snapshots raise one event. A saturated count no longer
rises, so it raises no event. The compute reset clears the counts and their marks together. ``STRIPES`` rises one
``clk`` edge after the edge at which the output transfers a stripe's last beat, and the register shows it within the level's window
(`Compute reset window`_) after that.

Compute reset window
~~~~~~~~~~~~~~~~~~~~

A framing case or counted upset whose snapshot the fabric side has not yet copied when ``rst_n`` falls can be lost,
because the reset clears the count and its mark and drops the request before the copy. The window is the longest time
from a count's rise to the fabric copy that reports it. A case's count rises at the ``clk`` edge after the input skid
handles its beat, one edge after the port takes it into an idle block that holds a set. A case that rises earlier than the window before the fall of
``rst_n`` is always reported, and a later one is either reported or lost together with its count, so
``FRAMING_ERRORS`` never shows it either. The figures hold with ``hresetn`` high and, on IHP, with no upset in the
status handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Level
     - In operation
     - After a compute reset
     - Window
   * - ``css_asap7``
     - 6 ``clk`` + 9 ``hclk`` (28.15 ns)
     - 22 ``clk`` + 3 ``hclk`` (28.21 ns)
     - 28.21 ns
   * - ``css_asap7_1180``
     - 6 ``clk`` + 9 ``hclk`` (27.58 ns)
     - 22 ``clk`` + 3 ``hclk`` (26.13 ns)
     - 27.58 ns
   * - ``css_ihp``
     - 17 ``clk`` + 23 ``hclk`` (403.81 ns)
     - 19 ``clk`` + 7 ``hclk`` (201.90 ns)
     - 403.81 ns

One transfer, from a handshake level's change to the edge at which the other side acts on it, takes at most three
cycles of the receiving clock on ASAP7 (up to a cycle until the first synchronizer stage samples, the second stage,
the acting edge). On IHP it takes one more cycle of the sending clock for the launch flop and four more receiving
cycles for the filter. A round trip has four transfers, 6 ``clk`` + 6 ``hclk`` on ASAP7 and 16 ``clk`` + 16 ``hclk``
on IHP, and in operation the worst case rises at the edge that loads the held snapshot, so it waits one round trip and
then one request transfer. After a compute reset the held snapshot first loads 31 ``clk`` cycles after the first edge
at which the compute side is out of reset, while a framing case counts 9 cycles after that edge at the earliest on
ASAP7 and 13 on IHP, because the input takes no beat before the resent set has loaded. Such a case waits 22 or 18
``clk`` cycles and one request transfer.

After a fabric reset
~~~~~~~~~~~~~~~~~~~~

``hresetn`` clears the three registers, so ``STRIPES``, ``FRAMING_ERRORS`` and ``UPSETS[15:0]`` read 0 until the first
copy after the release, and it leaves the compute side's counts, marks and held snapshot alone. The first copy sets
``FRAMING`` and ``UPSET`` from the marks of the snapshot it copies, so every case whose snapshot had not been copied
when ``hresetn`` was asserted is reported. A snapshot copied at the last ``hclk`` edge before ``hresetn`` is first
sampled low sets its event for that one cycle, and the reset then clears ``IRQ_STATUS`` and ``irq``. On ASAP7 software
never sees that event, although the count keeps the case. On IHP the same snapshot is reported once more after the
release, as below. A case reported just before the reset can be reported
once more when the reset cuts the handshake after the copy and before the compute side has seen the acknowledge,
because the request is then still high at the release and the same snapshot is copied again. On ``css_ihp`` this
happens when ``hresetn`` is sampled low at the first or second ``hclk`` edge after the copy, and can happen when it is
first sampled low at the third. From the fourth on, the compute side has seen the acknowledge and dropped its request
before the fabric side leaves the reset. On ``css_asap7`` and ``css_asap7_1180`` it cannot happen, since the
acknowledge lasts at least one ``hclk`` cycle, which the compute side always samples, and the request falls within 4
``clk`` cycles of the copy, before the fabric side leaves a reset of minimum length.

Corrected upsets
~~~~~~~~~~~~~~~~

On IHP every register whose upset outlives the pixels in flight is triplicated, and its voter corrects a single
upset at the next edge of its clock. ``UPSETS[15:0]`` counts the corrected upsets in the compute domain and
``UPSETS[31:16]`` those in the fabric domain, each saturating at 0xFFFF. Each upset of a single copy counts once,
and upsets flagged in the same cycle count once together. This includes an engine that is idle with its clock gate
closed. The disagreement itself opens the gate, so the engine's state is corrected at the next ``clk`` edge, or at
the one after it when the upset lands after the gate has sampled its enable for that edge, and it counts once either
way.

Some upsets are corrected but not counted. The compute side counts from the sixteenth ``clk`` cycle after a compute
reset and the fabric side's acknowledge filter from the ninth ``hclk`` cycle after ``hresetn`` rises, since
registers without a reset still reload in those cycles. The held status snapshot counts only while it is offered
(its request is high), the committed copy only while its valid flag is set, the shadow set only while a set is
loaded, the markers of an input skid entry only while it holds a beat, and the compute reset synchronizer's stages
never. On ASAP7 both counts read 0 and ``UPSET`` never sets.

Release 1.3
~~~~~~~~~~~

Before functional ECO 1, release 1.3 set ``FRAMING`` and ``UPSET`` only when a copied count was greater than the
fabric side's previous copy, which only ``hresetn`` cleared. After a compute reset a case that left the count at or
below the old copy raised no event, and the first copy after ``hresetn`` raised none at all. On ``css_ihp`` the
engine's gate opened only on the registered upset flag, so an upset in an idle engine was corrected one edge late
and counted twice. ``STATUS.SET_MISSING`` behaves in release 1.3 exactly as `Resets`_ gives it, although that
release's specification said that it reads 1 from the release of both resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A coefficient write or a commit while a commit is pending
     - ERROR response, nothing changes
   * - A commit and the first beat of a stripe
     - The stripe waits for the load if the compute side has seen the request, and runs on the old set otherwise
   * - A read of ``STRIPES``, ``FRAMING_ERRORS`` or ``UPSETS`` and a status update
     - The three registers change together in one ``hclk`` cycle, so a read returns the old or the new value, each
       consistent with one snapshot. ``FRAMING`` and ``UPSET`` set in that same cycle for a snapshot that carries a
       rise. Snapshots follow each other every few cycles of the slower clock.
   * - A write of 1 to an ``IRQ_STATUS`` bit and its event
     - The event wins
   * - ``hresetn`` and a commit
     - The reset wins, and the commit is abandoned unless the compute side has already loaded the set
   * - ``rst_n`` and a commit
     - The compute side loses its set and loads the committed copy again once out of reset. The commit still completes
       and sets ``COMMIT_DONE``, and the compute side then holds its set.
   * - ``rst_n`` and a framing case or counted upset just before it
     - Reported if the count rose earlier than the window before ``rst_n`` falls (`Compute reset window`_), and
       otherwise either reported or lost together with its count
   * - ``hresetn`` and a status transfer
     - No count is lost. On ASAP7 the event of a snapshot copied at the last ``hclk`` edge before the reset is
       cleared with ``IRQ_STATUS``, and on ``css_ihp`` a snapshot copied just before the reset can be reported again
       (`After a fabric reset`_).
   * - ``rst_n`` held for at least the resend length, with a valid committed set, and a ``COEF`` or ``CTRL`` write in
       the first ``hclk`` cycle after the release
     - ERROR response, nothing changes, and ``COMMIT_PENDING`` reads 1
   * - ``rst_n`` held between the minimum and the resend length, with a valid committed set, and the same write
     - Either OKAY and the write is taken, or ERROR and nothing changes, as ``COMMIT_PENDING`` reads in that cycle
   * - ``rst_n`` with no valid committed set, and the same write
     - No resend starts, and the write is taken unless a commit of its own is pending
   * - ``rst_n`` and an access to any other register
     - Taken, with an OKAY response
   * - ``rst_n`` and a write while it is still low
     - As after the release: ERROR while the resend or a commit is pending, and taken otherwise

Test
----

In the shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at the shift rate, 100 MHz on ASAP7
and 25 MHz on IHP SG13G2. Chains 0 to 6 hold compute-domain flops and chain 7 the fabric-domain flops, so no chain
crosses clocks.
