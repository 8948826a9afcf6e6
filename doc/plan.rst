Powell-CSS design plan
======================

Powell-CSS converts linear RGB video, delivered in 32-pixel vertical stripes, into 10-bit Y'CbCr 4:2:0 with PQ transfer
and luma adjustment. Decimating chroma shifts the luminance of every pixel whose neighbours differ in colour, and
luma adjustment corrects this by choosing, for every pixel, the Y' code whose reconstruction with the decimated and
upsampled chroma comes closest to the original luminance. One SystemVerilog RTL is hardened flat twice.

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Top
     - Engines
     - Step-loop cycles
     - Triplicated registers
     - ``clk``
     - ``hclk``
   * - ``css_asap7``
     - ASAP7
     - ``css_top``
     - 3
     - 8
     - no
     - 941.18 ps
     - 2.5 ns
   * - ``css_ihp``
     - IHP SG13G2
     - ``css_top``
     - 2
     - 6
     - yes
     - 5.714 ns
     - 13.333 ns

The product parameters live in ``css_product_pkg``, one file for each product in ``rtl/product/``, and each level's
design file lists its own package ahead of the shared RTL. The ports, registers and the behaviour seen at them are
specified in the interface page (``interface.rst``). This page covers the inside: the arithmetic, the units, the sizes
and margins, the clocking and the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Function
   * - input skid
     - ``css_axis_in``
     - registers the input, checks framing, pads broken stripes to whole row pairs
   * - front end
     - ``css_front``
     - PQ inverse EOTF per component, the matrix to Y'CbCr, target luminance, one pixel per cycle
   * - decimator
     - ``css_decimator``
     - Cb and Cr [1 2 1]/4 across at even columns and [1 1]/2 down per row pair
   * - upsampler
     - ``css_upsampler``
     - full-resolution Cb and Cr for every pixel from three decimated rows
   * - target buffer
     - ``css_target_buffer``
     - two rows of target luminance and a skew of k entries
   * - dispatcher
     - ``css_dispatch``
     - chroma offsets for every pixel, hands pixels to free engine contexts in turn
   * - engine
     - ``css_engine``
     - the luma bisection, one context for each step-loop cycle
   * - packer
     - ``css_packer``
     - assembles luma and chroma beats, output skid
   * - registers
     - ``css_regs``
     - AHB-Lite slave, register file, interrupt
   * - crossings
     - ``css_config_sync``, ``css_status_sync``, ``css_sync``, ``css_reset_sync``
     - four-phase request and acknowledge with held data, two-stage synchronizers
   * - wrappers
     - ``css_clock_gate``, ``css_tmr_reg``
     - the kit's integrated clock gate, a register triplicated with a voter where the product asks for it

A pixel passes the input skid and the front end, which hands its chroma to the decimator and its target luminance to
the target buffer. The engines lag the input by two rows, because row ``2n+1`` needs decimated chroma row ``n+1``,
which is only complete once row ``2n+3`` has arrived. The upsampler therefore holds three decimated rows, and the target
buffer holds two rows of targets plus a skew. The dispatcher joins the upsampled chroma and the target of each pixel,
forms the chroma offsets and gives the pixel to the next free engine context. Every pixel spends exactly ten step-loop
rounds in its engine, so results leave the engines in the order they entered and the packer needs no reorder buffer.

At a stripe end, ``s_axis_tlast`` releases the last two rows with the bottom chroma row replicated. They drain whether
or not another stripe follows, and the next stripe's first two rows fill the buffers meanwhile.

Arithmetic
----------

Every fixed-point step rounds half up and saturates. Below, ``round(x, n)`` is ``(x + 2^(n-1)) >>> n`` with an
arithmetic shift, which rounds half up for negative values too, and ``sat(x, a, b)`` clamps ``x`` to ``[a, b]``. Codes
are full range, so Y' is ``1023 E'`` and chroma is ``512 + 1023 C``. An input code ``c`` stands for ``c / 2^18`` of
full scale (10,000 cd/m2). The reference model ``model/css_model.py`` implements exactly these steps, and the tables
come from ``model/gen_tables.py``, which writes ``rtl/css_tables_pkg.sv``.

PQ inverse EOTF
~~~~~~~~~~~~~~~

The front end converts each component with a piecewise-linear table of eight segments per octave, indexed by the
position ``p`` of the input's leading one and the next three bits. For ``c > 0``, with ``n = c << (17 - p)``,
``m = n[16:14]`` and ``f = n[13:0]``::

    i = 8p + m                                                   (0 to 143)
    E = PQI_BASE[i] + ((PQI_DELTA[i] * f + 2^13) >> 14)          (1/32 code, 0 to 32736)

and ``E = 0`` for ``c = 0``. Segment ``(p, m)`` starts at ``s = (8 + m) 2^(p-3)`` and is ``2^(p-3)`` codes long. Its
base is ``32 * 1023 * PQinv(s / 2^18)`` rounded, and its delta the rounded value at the segment end less the base. One
segment per octave would be up to seven codes off near the top of each octave, and eight keep the table within the
figure given under `Widths and errors`_.

Matrix and target
~~~~~~~~~~~~~~~~~

With the coefficient registers of the interface page::

    Y'  = sat(round(M_YR Er + M_YG Eg + M_YB Eb, 19), 0, 1023)
    C4b = sat(round(M_UR Er + M_UG Eg + M_UB Eb, 17) + 2048, 0, 4095)      (quarter codes)
    C4r = sat(round(M_VR Er + M_VG Eg + M_VB Eb, 17) + 2048, 0, 4095)
    T   = sat(round(W_R R + W_G G + W_B B, 10), 0, 2^24 - 1)               (2^-24 of full scale)

The front end's Y' is not sent. It is the starting point that luma adjustment replaces, and the model uses it only to
report how far adjustment moves each pixel.

Decimation and upsampling
~~~~~~~~~~~~~~~~~~~~~~~~~

For each of Cb and Cr, with columns ``x`` from 0 to 31 and ``m`` from 0 to 15::

    Ch[r][m] = C4[r][2m-1] + 2 C4[r][2m] + C4[r][2m+1]          C4[r][-1] = C4[r][0]
    Cd[n][m] = sat(round(Ch[2n][m] + Ch[2n+1][m], 5), 0, 1023)

``Cd`` is the sent chroma. The upsampler rebuilds chroma for every pixel in eighths of a code, with the chroma row sited
between the two rows of its pair::

    row 2n:    V[m] = Cd[n-1][m] + 3 Cd[n][m]                      Cd[-1] = Cd[0]
    row 2n+1:  V[m] = 3 Cd[n][m] + Cd[n+1][m]                      Cd[H/2] = Cd[H/2 - 1]
    column 2m:   U = 2 V[m]
    column 2m+1: U = V[m] + V[m+1]                                 V[16] = V[15]

Offsets and bisection
~~~~~~~~~~~~~~~~~~~~~

The dispatcher turns the pixel's chroma into offsets on R', G' and B' in 1/32 code, with ``dB = Ub - 4096`` and
``dR = Ur - 4096``::

    offR = round(I_RV dR, 12) - 16
    offG = round(I_GU dB + I_GV dR, 12) - 16
    offB = round(I_BU dB, 12) - 16

The engine then decides the ten bits of Y', most significant first. For a candidate ``t``, each component is
``v = sat(32 t + off, 0, 32736)``, its linear value is read from the 128-segment EOTF table with ``i = v >> 8`` and
``f = v & 255``::

    L = EOTF_BASE[i] + ((EOTF_DELTA[i] * f + 128) >> 8)           (2^-24 of full scale)
    S = W_R Lr + W_G Lg + W_B Lb

and the candidate's bit is kept when ``S <= T * 2^16``. Bisection alone finds the largest code whose luminance does
not exceed the target. The offsets carry half a code less (the ``- 16`` above), so every candidate is judged half a code
lower and the result is the nearest code instead. Without this the output was on average 0.57 code darker than the
front end's rounded Y' on grey, and full-scale white came out as 1022.

``EOTF_BASE[i]`` is ``2^24 PQ(8i / 1023)`` rounded. The last segment would end above full scale, so its slope is set to
read exactly full scale at code 1023 (``v = 32736``). A clipped component then adds no light that a display cannot
show.

Widths and errors
~~~~~~~~~~~~~~~~~

``python3 model/test_model.py`` compares every step with floating point and reports the range of every intermediate
value. The widths below hold for any register contents, so the RTL stays bit-exact whatever software programs. The
errors are from the run of the model at this revision.

.. list-table::
   :header-rows: 1

   * - Value
     - Unit
     - Width
   * - PQ signal ``E``
     - 1/32 code
     - u15
   * - PQ inverse table base, delta
     - 1/32 code
     - u15, u9
   * - matrix sum
     - 2^-19 code
     - s33
   * - ``C4b``, ``C4r``
     - 1/4 code
     - u12
   * - target sum, ``T``
     - 2^-34, 2^-24 of full scale
     - u36, u24
   * - ``Ch``, ``Cd``, ``V``, ``U``
     - 1/16, 1, 1/4, 1/8 code
     - u14, u10, u12, u13
   * - offsets
     - 1/32 code
     - s18
   * - engine signal ``v`` before and after clipping
     - 1/32 code
     - s18, u15
   * - EOTF table base, delta
     - 2^-24 of full scale
     - u24, u21
   * - light ``L``
     - 2^-24 of full scale
     - u25
   * - weighted sum ``S``
     - 2^-40 of full scale
     - u42

The PQ signal carries five fraction bits, so its rounding adds at most 1/64 code to the table's own error. The target
keeps 24 bits because the darkest input step is ``2^-18`` of full scale and the weights need six more bits to keep it.
Light in the engine uses the same unit as the target, so the compare needs no scaling beyond ``2^16``.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst error
     - Where
   * - PQ inverse, all 2^18 inputs
     - 0.215 code
     - input 69456
   * - EOTF interpolation, all signals at or above 2^-18 of full scale
     - 0.325 code, 1.6% of light
     - code 52
   * - front end Y'
     - 0.667 code
     - includes the rounding to a code
   * - front end Cb, Cr
     - 0.226 code
     -
   * - bisection against a floating-point bisection on the same offsets
     - 1 code, mean 0.045
     - 4,096 pixels
   * - whole chain against floating-point chroma and bisection
     - 1 code, mean 0.140
     - 4,096 pixels, 3,521 exact

One segment per octave in the PQ inverse table would be up to 6.7 codes off, against 0.215 with eight.

Sizes and margins
-----------------

Size
~~~~

The specification plans about 46,000 cells on ASAP7 and 29,000 on IHP SG13G2, with three and two engines, and these
are the planned sizes. Sign-off's size check allows 1.5 times them, buffers and ties aside, which is 69,000 cells on
ASAP7 and 43,500 on IHP. The engine counts are the smallest that meet the throughput limits, since one engine fewer
would give 5.0 cycles per pixel on ASAP7 against 3.7 and 10 on IHP against 5.5 (see `Throughput`_), so they stay.

The RTL of release 1.5, synthesized with its inferred clock gates, gives 54,034 cells on ``css_asap7``, 54,440 on the
grade and 76,279 on ``css_ihp`` (run size-1). The check counts 53,980 on ``css_asap7`` and passes, at 1.17 times the
planned size. ``css_ihp`` is 2.6 times its planned size, and the 72,916 cells that the check counts miss its 43,500.
The miss stands in ``tb/pending``. Its causes are the radiation tolerance and the cell library, as the rest of this
section shows: three flops and a voter for every protected bit, and no adder or majority cell in SG13G2. No unit was
cut to reach the planned size, since every protected bit and adder is needed.

The table gives each unit's cells and area from the release 1.5 netlists. On ASAP7 it also counts the full adders and
majority gates (``FAx1``, ``MAJx2``), and on IHP the cells of the triplicated registers, which are the three copies,
the voter, the reload and the disagreement flag of every ``css_tmr_reg``. The shares are of the unit's own cells or
area. ``scripts/unit_sizes.py --write`` writes the table from the synthesis folders, and ``--check`` fails when it
differs from them.

.. Table written by scripts/unit_sizes.py from the synthesized netlists; do not edit by hand

.. list-table::
   :header-rows: 1

   * - Unit
     - ASAP7 cells
     - ASAP7 um2
     - ASAP7 full adders and majority gates
     - IHP cells
     - IHP um2
     - IHP triplicated registers and voters, cells
     - IHP triplicated registers and voters, um2
   * - input skid
     - 495
     - 95
     - 3 (1%)
     - 916
     - 22,490
     - 384 (42%)
     - 10,676 (47%)
   * - front end
     - 9,700
     - 1,359
     - 1,541 (16%)
     - 17,179
     - 218,396
     - 107 (1%)
     - 4,320 (2%)
   * - decimator
     - 1,169
     - 242
     - 62 (5%)
     - 1,712
     - 43,353
     - 97 (6%)
     - 3,514 (8%)
   * - upsampler
     - 2,533
     - 517
     - 60 (2%)
     - 3,999
     - 89,434
     - 263 (7%)
     - 6,940 (8%)
   * - target buffer
     - 3,053
     - 712
     - 0
     - 4,996
     - 133,266
     - 537 (11%)
     - 16,816 (13%)
   * - dispatcher
     - 3,597
     - 514
     - 397 (11%)
     - 5,745
     - 81,312
     - 134 (2%)
     - 3,166 (4%)
   * - engines, 3 and 2
     - 27,871
     - 3,942
     - 3,086 (11%)
     - 26,441
     - 343,678
     - 300 (1%)
     - 10,576 (3%)
   * - packer
     - 1,500
     - 272
     - 0
     - 2,441
     - 48,861
     - 368 (15%)
     - 10,868 (22%)
   * - registers
     - 1,259
     - 191
     - 0
     - 3,713
     - 70,648
     - 1,176 (32%)
     - 44,641 (63%)
   * - crossings
     - 1,454
     - 245
     - 0
     - 5,285
     - 131,459
     - 3,378 (64%)
     - 112,427 (86%)
   * - top level: region stages, upset count
     - 1,403
     - 172
     - 0
     - 3,852
     - 46,439
     - 119 (3%)
     - 3,429 (7%)
   * - all
     - 54,034
     - 8,260
     - 5,149 (10%)
     - 76,279
     - 1,229,336
     - 6,863 (9%)
     - 227,374 (18%)

.. End of the table written by scripts/unit_sizes.py

The engines are the largest part at both levels, about 9,290 cells each on ASAP7 and 13,220 on IHP, and the front
end comes next. On IHP two causes add to the cells that the same RTL takes on ASAP7.

The triplicated registers hold 6,863 cells, three flops for each of the 1,383 protected bits and 2,714 gates of
voters, reloads and disagreement flags. That is 9% of the cells but 18% of the area, because a flop is seven times
the area of a two-input gate. The crossings and the register file are mostly triplicated, since they hold the three
coefficient sets.

SG13G2 has no full adder, half adder or majority cell, so every adder bit that ASAP7 maps to one ``FAx1`` becomes a
few XOR and and-or gates. The front end shows the effect best, because its RTL is the same at both levels apart from
its protected bits. Outside its triplicated registers and buffers it takes 9,649 cells on ASAP7 and 16,574 on IHP,
1.72 times as many, while the target buffer, which holds no adder, takes 1.39 times as many (2,824 and 3,916). At
1.39 for the rest, each of the front end's 1,541 adder cells on ASAP7 stands for about 3.4 cells on IHP. Synthesis
also leaves 3,361 buffers in the IHP netlist, against 53 on ASAP7, which the size check leaves aside.
``scripts/unit_sizes.py --summary`` prints the figures of this comparison.

Step loop
~~~~~~~~~

A candidate code must reach the next candidate within the step loop's cycles, 8 on ASAP7 and 6 on IHP. The loop is a
ring of pipeline positions. Each position holds one pixel's code, step count and valid bit, so an engine holds as many
pixels as the ring has positions. Both kits share the first four positions. ASAP7 splits the weight products over two
positions to fit 941 ps, and its last position only carries the code.

A pixel's target and offsets (78 bits) stay constant for its ten steps, so they do not travel with the code. They are
written once into one of as many slots as the ring has positions, at the edge after the pixel enters, and a slot
counter that steps with the ring names the slot of every position: the pixel at position p sits in slot (counter - p)
modulo the ring's length, and an entering pixel takes the slot of the one that retires. The index stage reads its
offsets from a register at position 0, loaded with the input on accept and else from the next slot, and the compare
reads its target from a register loaded from the slot store one edge ahead. Neither path holds a slot multiplexer.
Only 161 bits of an ASAP7 engine's context load in every cycle, against 704 when the whole context rotated (147
against 528 on IHP, where the slot counter is triplicated).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Position
     - ASAP7 (8)
     - IHP SG13G2 (6)
   * - 0
     - entry, where a new pixel takes a free context
     - the same
   * - 1
     - candidate plus offset for each component, clip to 0 to 32736, table index and fraction
     - the same
   * - 2
     - EOTF base and delta lookups
     - the same
   * - 3
     - interpolation, summed as ``256 base + delta f + 128``
     - the same
   * - 4
     - weight products in thirds, at weight bits 5 and 10
     - three weight products, 16 by 25 bits
   * - 5
     - sum of the thirds
     - three-input add, compare with ``T << 16``, keep or clear the bit and set the next one
   * - 6
     - three-input add and compare
     -
   * - 7
     - code only
     -

The front end takes seven stages: leading one and normalization, the table lookups, the interpolation multiply split
at fraction bit 7, the matrix and target products split in two, two partial sums for each row, and the final sums
with saturation. Synthesized at full size, the ASAP7 netlist met 941 ps by 42.7 ps and the IHP netlist 5.714 ns by
1.12 ns, both in OpenSTA without wires at the slow corner. The placed figures are in ``runs/``.

Buffers
~~~~~~~

Every row buffer is built from flops and stays under the specification's 2,000 bits.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Contents
     - Bits
   * - decimator row
     - 16 horizontally filtered Cb and Cr pairs, 14 bits each
     - 448
   * - upsampler rows
     - three decimated rows of 16 Cb and Cr pairs, 10 bits each
     - 960
   * - target ring
     - 64 + k targets of 24 bits, k = 7 on ASAP7 and 6 on IHP
     - 1,704 and 1,680
   * - packer luma ring
     - 32 codes of 10 bits
     - 320

The packer reads chroma beats from the upsampler's rows instead of keeping a copy, and the input starts a new row pair
only while fewer than three rows wait to be sent.

Target skew
~~~~~~~~~~~

The target ring must let the input run far enough ahead for the chroma of the pixel that the dispatcher needs next.
Pixel ``(2n+1, x)`` needs decimated row ``n+1`` up to column ``x + 2``, which comes from input pixel ``(2n+3, x+2)``, so
the ring needs 64 + 3 entries before anything else. The chroma path from the input decision through the front end's
seven stages, the two decimator stages and the upsampler's row write, and back to the ring's free count, takes 12
cycles. During that loop the engines retire ``ENGINES / 10`` pixels per cycle, so::

    k = 3 + ceil(12 ENGINES / 10)

which is 7 on ASAP7 and 6 on IHP. With a front end of five stages (10 cycles, k = 6 and 5) a sweep of k on the workload
case kept the engines the bound from k = 5 on ASAP7 and k = 4 on IHP, one entry below the formula, and k = 3 did not
deadlock but sustained only 4.10 cycles per pixel on ASAP7. The design review's estimate of about 7 and 4 took the
latency over the cycles per pixel, which leaves out the column reach of odd rows.

Throughput
~~~~~~~~~~

One engine holds one context for each cycle of its step loop, and each pixel takes ten rounds of the loop, so an
engine retires 0.1 pixel per cycle whatever the loop length. Three engines on ASAP7 give 3.33 cycles per pixel, which
is 318.75 Mpixel/s at 1.0625 GHz, and two on IHP give 5.0 cycles, 35 Mpixel/s at 175 MHz. The front end takes one
pixel per cycle and the output port sends 0.375 beats per pixel, so the engines alone bound the rate. The
specification's limits are 3.7 and 5.5 cycles per output pixel, measured by the testbench's workload run.

The requirements also quote 354 Mpixel/s for three engines on ASAP7. That rate needs 3.0 cycles per pixel, which three
engines cannot give, so this plan quotes 318.75 Mpixel/s and holds the design to the binding 3.7 cycles per pixel.
Four engines would give 425 Mpixel/s. At 175 MHz and 5.5 cycles per pixel, 720p30 in 32-pixel stripes with 4-pixel
overlaps (46 stripes, 1,472 pixels per row) is just met, so the IHP margin is the 10% between 5.0 and 5.5.

Clocks and resets
-----------------

``clk`` clocks the whole datapath and the stream ports, and ``hclk`` the register file and the fabric side of the
crossings. The two are asynchronous, and only three kinds of signal cross between them: the request and acknowledge
levels of the two four-phase handshakes, the set-missing level, and the held data that a handshake guards (the
committed coefficients towards ``clk`` and the status snapshot towards ``hclk``). Each level enters a two-stage
synchronizer, and held data is only sampled while the synchronized request says it is stable. On IHP every level is
also filtered over four equal samples, so that a single upset in a synchronizer stage has no effect.

``rst_n`` is synchronized on both edges in ``css_reset_sync``. Its output first clears the flops behind
``s_axis_tready`` and ``m_axis_tvalid`` and one cycle later resets the rest of the compute domain, so the handshake
outputs only change at ``clk`` edges and the neighbours never see a level fall between edges. Registers use their
domain's reset synchronously, and datapath registers qualified by a valid bit have no reset. This suits ASAP7, whose
scan flops have no asynchronous reset. ``test_mode`` bypasses the synchronizer through one gate, so the tester controls
the reset directly.

The engines, the decimator's row buffer, the upsampler's rows and the target ring sit behind the kit's integrated clock
gate (``ICGx1_ASAP7_75t_R`` or ``sg13g2_slgcp_1``), wrapped as ``css_clock_gate``. An engine's clock runs while a
context is busy, a pixel arrives, a reset is applied or, on IHP, a triplicated register disagrees. The buffers are
clocked when they are written. ``test_mode`` opens every gate.

Reset lengths
~~~~~~~~~~~~~

The minimum length of ``rst_n`` is the longer of 4 ``clk`` cycles, for the compute domain's own reset steps, and
3 ``hclk`` cycles, so that the fabric side's synchronizers see the acknowledge drop. The resend length is how long
``rst_n`` must stay low for the resend of a valid committed set to be pending by the first ``hclk`` edge after the
release, so that a coefficient or ``CTRL`` write in the next cycle is refused. We count it edge by edge from the fall
of ``rst_n``, taking the worst phase at each crossing.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - ASAP7
     - IHP
     - Where
   * - The first ``clk`` edge that samples ``rst_n`` low, up to a whole cycle after the fall
     - 1 ``clk``
     - 1 ``clk``
     - ``css_reset_sync``
   * - Second synchronizer stage, port reset, core reset
     - 3 ``clk``
     - 3 ``clk``
     - ``css_reset_sync``
   * - First edge in reset of the compute handshake state, which sets the set-missing flag. On IHP its launch flop is
       reset to 1 at the same edge, so it adds nothing.
     - 1 ``clk``
     - 1 ``clk``
     - ``css_config_sync``
   * - The first ``hclk`` edge that samples the flag, up to a whole cycle later, and the second stage
     - 2 ``hclk``
     - 2 ``hclk``
     - ``css_sync``
   * - The four-sample filter (three samples and the level)
     - none
     - 4 ``hclk``
     - ``css_sync``
   * - A commit or resend that finishes as the reset arrives. The reset clears the acknowledge, which is seen low at
       the same edge as the flag, so the handshake ends one edge later and the resend starts one edge after that.
     - 1 ``hclk``
     - 1 ``hclk``
     - ``css_config_sync``
   * - One upset in the flag's synchronizer stages or its launch flop restarts the filter's four samples
     - none
     - 4 ``hclk``
     - ``css_sync``
   * - Resend length
     - 5 ``clk`` + 3 ``hclk``
     - 5 ``clk`` + 11 ``hclk``
     -

The resend starts at the ``hclk`` edge after the one at which the fabric side sees the flag, and an address phase
sampled at the second ``hclk`` edge after the release is refused only if that start edge is no later than the first
edge after the release. The sum above therefore ends at the edge that sees the flag, which must come before the release.
At the periods of the three levels the two figures are as follows. The bench holds ``rst_n`` a quarter ``clk`` cycle
longer than each.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - ``clk`` and ``hclk``
     - Minimum length
     - Resend length
   * - ``css_asap7``
     - 0.9412 and 2.5 ns
     - 7.50 ns
     - 12.21 ns
   * - ``css_asap7_1180``
     - 0.847 and 2.5 ns
     - 7.50 ns
     - 11.74 ns
   * - ``css_ihp``
     - 5.7143 and 13.3333 ns
     - 40.00 ns
     - 175.24 ns

Between the two lengths the outcome is set by the phase of both clocks. At the minimum length on ASAP7 the flag is
seen before the release when it is set early in its ``clk`` cycle and arrives early in an ``hclk`` cycle. On IHP the
flag is seen at least 4 ``clk`` and 5 ``hclk`` cycles after the fall (89.5 ns), far beyond the minimum of 40 ns, so
the write is always taken there. The bench sweeps the fall over 16 points of an ``hclk`` period at each length, and
the outcome at every point equals the one this count gives for that point's edges (``doc/verification.rst``,
Compute reset).

Radiation tolerance
-------------------

On IHP (``CONFIG_TMR = 1``) every register whose upset outlives the pixels in flight is a ``css_tmr_reg``: three
copies, a bitwise vote, and every copy reloads the vote each cycle, so a single upset is corrected in the next cycle.
This covers the staging, committed and shadow coefficient sets, the state of every control unit, the handshake
sources, the status snapshot, the row and column counters, the target ring's pointers, the compute reset synchronizer,
and the valid bit and step count of every engine context. It also covers every valid, occupancy, pointer and stripe
marker bit on the stream path from the input skid to the output skid (review case S3): ``s_axis_tready``, the input
skid's ``tuser`` and ``tlast`` bits, the load grant, the front end's valid and tag stages, the decimator's valid, end,
column and first flags, the upsampler's and the dispatcher's valid stages, the target ring's read delay, its pointer
copies and one-hot read select, and the packer's result valid, stripe count pulse, both skid valid flags and the
markers of both skid entries. Each corrected disagreement counts in ``UPSETS``, which stays zero in normal operation.
Five kinds of register are voted but count only while their contents are live: the committed copy while its valid flag
is set, the shadow set while a set is loaded, the held status snapshot while it is offered, the markers of an input
skid entry while it holds a beat, and the reset synchronizer's stages, which never count. Row buffers, the pixel data
on the stream path, the upsampler's column parity (which only picks the horizontal weights of one pixel) and the data
fields of engine contexts are single, because an upset there corrupts only the pixels that pass through it. This
follows the selective protection of the registers with feedback in *Partial TMR for Improving the Soft Error
Reliability of SRAM-Based FPGA Designs* and the finding of *Validation and Optimization of TMR Protections for
Circuits in Radiation Environments* (Sections II and III) that the coefficient registers are the sensitive ones while
a delay line is not.

Synthesis would merge the three copies, so the synthesis script keeps them and ``scripts/count_tmr.py`` counts three
flops for every protected bit in the synthesized and the placed netlists. On ASAP7 the wrapper is a plain register.

The specification gives no charge-sharing distance, so we keep the three copies of every protected bit at least
10 um apart, measured between the nearest points of their cells (review case S6). That is more than two cell rows of
3.78 um, and it puts at least three rows between two copies that sit in different rows. A step after detailed
placement moves copies that stand closer than 14 um, which leaves one row of margin for later legalization, and locks
them, so that repair after the clock tree cannot pull them back towards their voter. ``scripts/check_tmr_spacing.py``
holds the placed and the final layouts to 10 um.

Floorplan
---------

The block is a 5:1 strip between the colour pipeline to the north and the encoder's input buffer to the south. The
core is sized for 58% utilization from the synthesized netlist after the scan flops are swapped in.

::

    north: s_axis_* over the middle region
    +--------+-----------------------------+----------+----------+----------+
    | west   | middle                      | engine 0 | engine 1 | engine 2 |
    | regs   | input skid, front end,      |          |          | (ASAP7)  |
    | cross- | decimator, upsampler,       |          |          |          |
    | ings   | target ring, dispatcher,    |          |          |          |
    |        | packer                      |          |          |          |
    +--------+-----------------------------+----------+----------+----------+
    west: clk, rst_n, AHB, irq, test        south: m_axis_* under the middle region

The west region holds the register file, the crossings and the reset synchronizer, the middle region the stream
units, and each engine takes a full-height column to the east. Each region is sized from the area of its own cells
after the scan swap, at the same fill as the core, with channels between regions for the clock and repair buffers.
The coefficient buses leave the west region and reach the front end, the dispatcher and every engine through a
register stage in each region. The engines' weights pass the front end's stage in the middle region and then a chain
of stages, one for each engine, so no wire carries a coefficient across more than one region in a cycle.

Signals route on M1 to M7 on ASAP7 and on Metal1 to Metal5 on IHP. The ASAP7 grid continues through M7 to a mesh on
M8 and M9, since a grid that ends on M6 drops several percent, and the IHP grid runs on Metal1 and TopMetal1. The
clocks enter on the west edge and run east along the strip.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification limits the static IR drop to 2% per rail on ASAP7 and 3% on IHP. Sign-off judges it with sources
where the SoC's grid feeds the block, because a grid fed over every top strap shows only the drop below that layer
(0.57% on VDD in the first whole sign-off run). ``scripts/power_sources.py`` reads each rail's top straps from the
routed DEF, lays the SoC's feeds over them as described below and writes the feed points into the ``[power]`` table of
the level's sign-off configuration. With ``--check`` it fails when that table differs from what a DEF gives, and it
always fails when a feed over the grid finds no strap of its own net under it. ``make check-power-sources`` holds both
tables to the placed layouts, which carry the same grid, and shows the check failing on a copy without one strap.

On ASAP7 the block's grid ends in upright M9 straps, a VDD and VSS pair every 10.8 um, over horizontal M8 straps every
10.8 um for each rail, all 1.6 um wide. The SoC feeds it from flip-chip bumps over the block. We assume a fine-pitch
copper-pillar array at a 40 um pitch with 25 um pads, VDD and VSS alternating along rows and columns. A 25 um pad covers
at least two M9 straps of its own net, and each bump feeds those straps at points 1.6 um apart along the strap under
its pad. The pitch follows from the power density. The first whole sign-off run read 28.5 mW on 17,415 um2
(1.64 W/mm2), but the engines in the east 130 um of the strip draw about 2.6 W/mm2 (per-instance power of run ir-1).
At 0.7 V that is 0.21 mA for each um of the strip, and it flows along the strip in the five or six M8 straps of its
rail (0.05 or 0.042 ohm/um together, at 0.4 ohm per square). A part of the strip that reaches a distance L beyond the
last feed of its rail drops by about I R L^2 / 2. The drop below M9 takes 0.57%, which leaves 10 mV, so no cell should
lie more than about 43 um along the strip from a fed strap of its rail. The strip is only 59 um tall, so the array is
anchored across it with two bump rows 20 um above and below its centre line, a placement that the SoC must keep for
every instance. Each rail then has a bump every pitch along the strip, alternately in the two rows. Along the strip the
array is free, and the script takes the worst placement, the one that leaves some part of the core farthest from a feed
point of its rail. At 40 um that leaves about 40 um at the east end, and a 50 um pitch would leave 64 um.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - A rail's bumps along the strip
     - Farthest cell from a fed strap of its rail, along the strip
     - Estimated drop, with the 0.57% below M9
   * - 40 um
     - every 40 um
     - 39.5 um (VDD), 42.1 um (VSS)
     - 1.8%
   * - 50 um
     - every 50 um
     - 61.1 um (VDD), 63.7 um (VSS)
     - 3.4%

The grid first had an M9 pair every 21.6 um. Fed this way, the route-1 layout read 2.22% on VSS (run ir-1): the last
M9 pair stood 18 to 21 um inside the core's east edge, and in the worst placement the nearest VSS bump just missed the
last VSS strap, so the east end drew its VSS current along M8. With M9 at half its pitch every pad covers at least two
straps of its net and the last pair stands 7 to 10 um inside the core's edge. M9 carries no signals, so the change
costs no routing.

On IHP the block's grid ends in upright TopMetal1 straps 2.2 um wide, a pair every 50.4 um, and the SoC's grid crosses
them on TopMetal2. We assume SoC straps 10 um wide, with VDD and VSS alternating every 50 um, so each rail has a strap
every 100 um. The feed points are the crossings of each rail's TopMetal2 straps with the block's TopMetal1 straps of
the same rail, one point each. The placement across the strip is free, and the script again takes the worst one. Run
ir-1 read 104.9 mW on 2.61 mm2, or 40 mW/mm2, which at 1.2 V is about a hundredth of the current density of the ASAP7
engines. A TopMetal1 strap (0.021 ohm per square) then carries 1.7 uA for each um of its length, and even one fed only
at its two ends would drop by about 1 mV, so the TopMetal2 pitch is not critical for this block.

.. list-table::
   :header-rows: 1

   * - Level
     - Block straps
     - SoC feeds
     - Feed points, VDD and VSS
   * - ``css_asap7``
     - M9, 1.6 um, a pair every 10.8 um
     - bumps, 40 um pitch, 25 um pads
     - 180 and 192
   * - ``css_ihp``
     - TopMetal1, 2.2 um, a pair every 50.4 um
     - TopMetal2, 10 um wide, 100 um apart for each rail
     - 504 and 504

The whole sign-off runs of the final layouts (signoff-2, in ``runs/``) read these drops at the typical corner in the
functional mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst cell at
   * - ``css_asap7``
     - VDD
     - 0.94% (6.6 mV)
     - 2%
     - (285.7, 13.8) um, engine 2
   * - ``css_asap7``
     - VSS
     - 0.78% (5.4 mV)
     - 2%
     - (245.3, 16.2) um, engine 1
   * - ``css_ihp``
     - VDD
     - 0.070% (0.84 mV)
     - 3%
     - (3592.3, 250.0) um, engine 1
   * - ``css_ihp``
     - VSS
     - 0.080% (0.96 mV)
     - 3%
     - (3542.5, 253.0) um, engine 1


Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the west edge and clocks registers along the whole strip, 3.4 mm on IHP and 0.26 mm on ASAP7. Built as
one net by the tree builder, it took 11 to 13 levels on IHP and reached the registers between 1.93 and 2.28 ns at the
slow corner (route-3). With 5% derates, the part of a path's clock that launch and capture do not share costs about a
tenth of that part's delay, and two regions of that tree shared little more than its root.

The distribution is therefore built from the floorplan, in ``flow/scripts/clock_trunk.tcl`` ahead of the tree stage. A
trunk of large buffers runs from the west pin along the strip's centre line. Each region is cut into parts of at most
700 um on IHP and 80 um on ASAP7, and each part gets a tap buffer on the centre line, which drives a local tree over
that part's registers. Each clock gate hangs on the trunk itself, where placement put it beside the logic of its enable,
so that the tree behind it starts at the trunk as the parts' trees do. The tree builder then builds the local trees
under the taps and behind the gates, and ``hclk``'s tree from its own port, whose registers all lie in the west region.
Paths between two neighbouring parts share the trunk up to the earlier tap.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk buffer
     - Trunk layer
     - Tap buffer
     - Repeaters
     - Taps and gates
   * - ``css_asap7``
     - ``BUFx24_ASAP7_75t_R``
     - M5, twice the width and spacing
     - ``BUFx12_ASAP7_75t_R``
     - 2, at most 135 um apart
     - 5 taps, 6 gates
   * - ``css_ihp``
     - ``sg13g2_buf_16``
     - Metal5, twice the width and spacing
     - ``sg13g2_buf_8``
     - 2, at most 1,800 um apart
     - 6 taps, 5 gates

Trunk
^^^^^

A segment of length L between two repeaters, with the load C at its end, takes about t0 + Rb (c L + C) + r L (c L / 2 +
C), where t0 is the repeater's own delay, Rb its drive resistance, and r and c the wire's resistance and capacitance per
length. Its far end sees an edge of about 2.2 times the last two terms. A long line is fastest with segments of L =
sqrt(2 t0 / (r c)).

On IHP the trunk runs on Metal5 under a rule of twice the width and spacing, which the router keeps. We take the flow's
Metal5 values with the resistance halved, about 0.34 ohm/um and 0.09 fF/um. At the slow corner ``sg13g2_buf_16`` drives
with about 254 ohm (the slope of its delay table), takes 15.9 fF at its input, and has an own delay of 90 ps after a
sharp edge and 180 ps after one of 0.17 ns. With t0 = 135 ps the best segment is 3 mm long, so on Metal5 the buffer's
own delay outweighs the wire. The edge decides instead. One segment over the 3.4 mm, with the taps' and gates' inputs
(about 80 fF), takes about 490 ps with an edge of about 0.8 ns, which would slow every tap buffer behind it. Two
segments of 1.7 mm take about 260 ps each with edges of about 0.27 ns, and three take 200 ps each, so the repeaters
stand at most 1,800 um apart and the east end should see the clock about 0.55 ns after the pin. At global routing the
east taps saw it at 0.50 ns and the second repeater's input at 0.23 ns (run clock-3).

On ASAP7 the trunk runs on M5, the layer of the tree's clock wires, under the same rule: about 9.7 ohm/um and 0.17
fF/um. ``BUFx24_ASAP7_75t_R`` drives with about 282 ohm, takes 2.19 fF and has an own delay of about 38 ps at the slow
corner. The best segment is then 213 um. The taps span 262 um, so two segments of 131 um take about 74 ps each, and the
east end should see the clock about 160 ps after the pin. At global routing it saw it at 136 ps (clock-3).

Local trees
^^^^^^^^^^^

On IHP the Liberty fanout limit of 8 binds clock nets too, so a tree over N registers has at least log8 N levels: four
for the 1,000 to 2,700 registers of a part or a gate. At about 0.14 ns a level, with the tap buffer or the gate, a local
tree should take 0.6 to 0.7 ns. The parts' trees took 0.5 to 0.8 ns from the trunk to their registers, and the gates'
0.7 to 1.0 ns, since a gate stands at the edge of its registers (the target ring's gate about 1 mm from them). The ASAP7
local trees took 100 to 190 ps for the parts and 160 to 205 ps behind the gates (clock-3).

Balancing
^^^^^^^^^

Taps further east come later on the trunk, and the trees behind the gates are deeper than the parts' own, so at global
routing the registers of the taps and gates arrived between 0.88 and 1.46 ns on IHP and between 175 and 333 ps on ASAP7
(clock-3). Port budgets count from the mean arrival, and the port registers sit in the west and middle regions (the
stream skids, the packer and the crossings), where they must lie within 300 ps of the mean on IHP and 47 ps on ASAP7. An
engine's registers behind its gate also exchange data with its 49 free-running ones.
``flow/scripts/clock_tap_balance.tcl`` therefore puts delay buffers (``sg13g2_buf_4``, ``BUFx4_ASAP7_75t_R``) in front
of every tap or gate whose registers arrive more than 50 ps (IHP) or 20 ps (ASAP7) before those of the latest one. The
registers still share the trunk up to the earlier tap. The delay buffers and the local trees are the part that they do
not share.

The balancing runs just before global routing and times the trunk on a first global route of its own. From the placement
the trunk came out twice as slow (IHP's east end at 0.95 ns against 0.50), and in a trial that balanced there
(clock-trial-1) the padded west region came 0.8 ns after the engines at global routing. With 0.2 ns allowed on IHP
(clock-1), an engine's free-running registers were clocked 0.16 ns before its gated ones, and its weight paths missed by
0.49 ns in the flow. At 50 ps (clock-2) the worst of them read -0.07 ns.

.. list-table:: Arrival of each tap's registers, IHP, slow corner, global routing, run clock-3
   :header-rows: 1

   * - Tap or gate
     - Registers
     - Trunk at the tap
     - Registers before balancing
     - Delay buffers
     - Registers after
   * - west
     - 1,094
     - 0.19 ns
     - 0.92 ns
     - 4
     - 1.42 ns
   * - middle, part 0
     - 1,654
     - 0.22 ns
     - 0.88 ns
     - 4
     - 1.38 ns
   * - decimator gate
     - 448
     - 0.22 ns
     - 0.93 ns
     - 4
     - 1.43 ns
   * - target ring gate
     - 1,680
     - 0.22 ns
     - 1.26 ns
     - 1
     - 1.39 ns
   * - upsampler gate
     - 960
     - 0.22 ns
     - 1.14 ns
     - 2
     - 1.40 ns
   * - middle, part 1
     - 1,263
     - 0.43 ns
     - 1.10 ns
     - 2
     - 1.35 ns
   * - middle, part 2
     - 1,054
     - 0.48 ns
     - 1.25 ns
     - 1
     - 1.37 ns
   * - engine 0 gate
     - 1,068
     - 0.50 ns
     - 1.46 ns
     - 0
     - 1.46 ns
   * - engine 0
     - 49
     - 0.50 ns
     - 1.06 ns
     - 3
     - 1.43 ns
   * - engine 1 gate
     - 1,068
     - 0.51 ns
     - 1.41 ns
     - 0
     - 1.41 ns
   * - engine 1
     - 49
     - 0.50 ns
     - 1.00 ns
     - 3
     - 1.37 ns

Gates that synthesis infers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.3 synthesis puts a gate in front of banks of registers that share an enable (Power), so gates stand
on the trunk, behind the unit gates and on ``hclk``. Every gated net gets a tree of its own, built before the tree
above it and deepest first, so that the tree above counts the delay of the gate and its tree and balances that branch
against its other registers. An inferred gate on the root net joins its part like a register. On ASAP7 the trees are
held to RVT cells (``CLOCK_TREE_DONT_USE`` in the level's settings), and on the grade to RVT and LVT cells, since
the tree builder otherwise picks SLVT buffers for most leaves, which leaked 73 to 80 uW, three times the rest of a
level. With RVT alone the grade missed by 85 ps after routing, against 22 ps with the builder's own choice.

The tree builder places its buffers clear of the regions, whose groups they do not belong to. After the trees, each
clock buffer whose loads all lie in one region joins that region at the centre of its loads, except the first buffer
behind a clock gate in the same region, which stands beside the gate: placed at the centre of its own loads, it left
each inferred gate, the weakest driver of the tree, on 17 to 19 um of wire, and the gated registers late. On the
ASAP7 levels ``hclk`` then gets one root buffer (``CLOCK_PORT_ROOT_PORTS``) where the tree builder left more than one
load on its port, so that a timing model, which takes the minimum period at the clock pin's largest transition, sees
every branch behind the same cell (*Hand-off views*).

The deeper trees make the engines' taps the latest on IHP, so the west tap takes nine delay buffers (1.17 ns). The
compute reset leaves the reset synchronizer in the west region for every register of the die over a path of about
5.1 ns, and launched 0.24 ns after the engine registers that take it. The synchronizer's output flops
(``u_reset_sync.u_state``) therefore hang on the trunk ahead of the west tap's delay buffers, through one
``sg13g2_buf_4`` (``CLOCK_EARLY_REGISTERS``), and hold repair delays the short reset paths beside them. Its first
stages stay on the tap, because in scan shift they take ``rst_n`` as port registers, which must lie within 0.8 ns of
the mean arrival.

Against the stock tree
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: ``clk`` at the slow corner, from the flow's final report and sign-off (slack, clocks, electrical)
   :header-rows: 1

   * - Level and run
     - Insertion, flow
     - Mean arrival, sign-off
     - Port registers from the mean
     - Setup, sign-off
     - Hold, sign-off
   * - ``css_asap7``, stock tree, route-3 (signoff-2)
     - 266 to 342 ps
     - 303 ps
     - 7.3 ps
     - +17.8 ps
     - +8.7 ps
   * - ``css_asap7``, trunk, clock-3
     - 259 to 343 ps
     - 306 ps
     - 18.3 ps
     - +20.6 ps
     - +6.6 ps
   * - ``css_ihp``, stock tree, route-3 before the ECO (signoff-2)
     - 1.93 to 2.28 ns
     -
     -
     - -268.7 ps
     -
   * - ``css_ihp``, stock tree, route-3 after the ECO (signoff-3)
     - 1.93 to 2.28 ns
     - 2.15 ns
     - 40 ps
     - +34.8 ps
     - +62.2 ps
   * - ``css_ihp``, trunk, clock-3 before the ECO
     - 1.30 to 1.54 ns
     - 1.53 ns
     - 74 ps
     - -159.2 ps
     - +58.0 ps
   * - ``css_ihp``, trunk, clock-3 after the ECO
     - 1.30 to 1.54 ns
     - 1.53 ns
     - 75 ps
     - +31.7 ps
     - +58.0 ps

On IHP the trunk takes about 0.6 ns out of the insertion delay and 110 ps out of the worst setup miss before the ECO.
The two ECO rounds of ``make css_ihp-eco`` then resized 171 cells and added 8, against 27 resized and 13 added on
route-3, and sign-off reads +31.7 ps against +34.8 ps with the stock tree. The coefficient bus from the front end's
stage to engine 0, which missed by 269 ps with the stock tree, is no longer among the worst paths. These are now inside
a part or between two parts of the middle region, such as the upsampler's control state to its far source row (-159 ps
before the ECO), whose launch and capture share only the first trunk segment, since the delay buffers in front of each
tap are their own. The spread of arrivals is wider than the stock tree's (sign-off's ``clock_skew_ns`` of 228 ps
against 135 ps), because the padding stops within a buffer's delay of its aim. ``make targets TARGETS_CLOCKS=6_final``
reads 1.20 to 1.54 ns with 300 ps of skew, against 2.28 ns and 348 ps in route-3 after the ECO.

On ASAP7 the insertion stays about the same, because the trees behind the six clock gates set the latest tap at 333 ps
and every other tap is padded up to it. Setup gains 2.8 ps there and hold loses 2.1 ps. ``make targets
TARGETS_CLOCKS=6_final`` reads 384 ps of insertion and 107 ps of skew on the clock-3 layout (both edges, with derates),
against 347 and 79 ps in route-3.

CLOCK_TRUNK = 0 in a level's ``config.mk`` gives the stock tree back.

Scan
----

There are eight chains: chains 0 to 6 hold the compute domain's flops and chain 7 the fabric domain's, so no chain
crosses clocks and none needs a lockup latch. The flops are swapped for scan flops after the floorplan and stitched
by location after the first global placement, and no chain ends on a synchronizer's first stage. ``scan_en`` gets its
own buffer tree.

Power
-----

Power is measured by the sign-off power check on the final netlist with extracted wires, on the bench's workload
run (``test=workload``, the whole run) at the typical corner. ``make power-breakdown`` (scripts/power_breakdown.py)
sums its per-instance table by unit and register group, and reads the workload's activity for each register: the
share of the root clock's cycles that reach its clock pin, and the share of those clocked cycles in which its output
changes, that is, loads a new value. Cells that the layout added without a hierarchical name (repair, hold and port
buffers) count with the unit that most of their loads belong to. The clock distribution (tree buffers, trunk, taps,
tap-balancing pads and clock gates) stands on its own.

Release 1.2 (run power-1, on the layouts of closure-4):

=========================  ==========  ===============  =========
Figure                     css_asap7   css_asap7_1180   css_ihp
=========================  ==========  ===============  =========
power_mw                   28.49       32.81            108.26
clock network (mW)         5.26        6.70             22.56
sequential (mW)            14.69       16.55            68.15
combinational (mW)         8.53        9.56             17.55
leakage (mW)               0.025       0.048            0.019
workload (ns)              9965        8985             89962
energy (nJ)                283.9       294.8            9739
=========================  ==========  ===============  =========

=============================  ===========  ===============  ============
Unit (mW, share)               css_asap7    css_asap7_1180   css_ihp
=============================  ===========  ===============  ============
engines, together              15.54 (55%)  17.54 (53%)      36.87 (34%)
clock tree buffers             5.09 (18%)   6.48 (20%)       21.79 (20%)
front end                      2.65 (9%)    3.00 (9%)        11.43 (11%)
configuration crossing         0.38         0.41             8.62 (8%)
dispatcher                     1.20         1.36             5.28
target buffer                  0.96         1.04             5.04
packer                         0.66         0.73             3.99
register file                  0.16         0.16             2.90
input and upsampler            0.73         0.83             4.62
decimator                      0.30         0.33             1.54
=============================  ===========  ===============  ============

A register is clocked in 78% of the cycles on average (the unit gates rest only the row buffers and idle engines),
but on the workload its output changes in 17% of its clocked cycles on ASAP7 and 8% on IHP, because
a pixel enters only every 3.33 or 5 cycles and the coefficients change only at a commit. The three largest causes are
these.

- ASAP7, both levels: (1) the engines' bisection loop, busy in 97% of cycles, whose context ring copies each
  pixel's 78 bits of target and offsets from position to position in every cycle although only its 10-bit code
  changes (4.0 mW on ``css_asap7``, 4.5 mW on the grade); (2) the clock tree, 18 to 20%, which drives 11,880 clock
  pins; (3) registers clocked in every cycle whose bits change in under a fifth of them: 4,131 bits and 5.1 mW
  (5.7 mW on the grade), mostly the front end's pipeline, the dispatcher's queue and products, the packer's luma ring
  and the coefficient stages.
- IHP: (1) registers clocked in every cycle whose bits change in under 2% of them: 4,090 bits and 22.1 mW, of which
  the triplicated coefficient sets and status snapshots (which must reload their vote in every cycle) and the single
  coefficient stages (which reload from the shadow set as their only repair) are about 14 mW, and the front end's
  pipeline most of the rest; (2) the clock tree, 20%; (3) the engines' context ring, 11.2 mW for both engines.

The recovery follows these causes. Registers that hold their value in most clocked cycles get a load enable in the
RTL, and synthesis turns each enable of a bank into a clock gate: the front end's stages load only with a beat at
their input, the dispatcher's products, the upsampler's and decimator's output stages and
the target delay line only with a valid pixel, and on ASAP7 the coefficient stages only in the cycles after a load of
the shadow set. The engines keep each pixel's target and offsets in place (see Step loop) instead of rotating them
with the code. On IHP the coefficient stages keep their reload in every cycle (``COEFFICIENT_RELOAD`` in the product
package), and no triplicated register is gated, since each copy corrects an upset through its voter on every clock.
Registers that already had an enable (the dispatcher's queue, the packer's luma ring, the register file and the
ASAP7 shadow set) get a gate too. No synchronizer, handshake or reset synchronizer flop is gated. The input pixel and
the front end's target products load in every cycle, since gating them cost synthesis 49 ps on every path of the
clock.

A gate takes 8 to 64 register bits on ASAP7 and up to 8 on IHP, where the library's fan-out limit binds (244 and 729
gates for 7,291 and 5,491 bits). A gate's clock pin loads the clock like four or five flops on ASAP7 and about one on
IHP, so a bank of 8 that loads in a third of its cycles saves about three flops' clock energy on ASAP7. The clock
distribution builds a tree behind every gate (Clock distribution), of RVT cells on ``css_asap7``, of RVT and LVT
cells on the grade.

Release 1.3 (commit 7c8d9cb, run closure-6, the whole sign-off runs of ``make signoff``):

=========================  =================  =================  =================
Figure                     css_asap7          css_asap7_1180     css_ihp
=========================  =================  =================  =================
power_mw                   21.09 (-26.0%)     24.15 (-26.4%)     96.02 (-11.3%)
clock network (mW)         3.99               4.89               28.44
sequential (mW)            8.76               9.95               49.95
combinational (mW)         8.34               9.30               17.63
leakage (mW)               0.028              0.048              0.021
energy (nJ)                210.2 (-26.0%)     217.0 (-26.4%)     8638 (-11.3%)
setup, hold (ps)           +10.1, +8.3        +4.6, +10.0        +31.4, +73.6
=========================  =================  =================  =================

On ASAP7 the engines fell from 5.2 to 4.4 mW each and the clock tree from 5.09 to 3.73 mW. On IHP the registers gave
18.2 mW back, and the clock tree took 3.9 mW of it (25.66 mW against 21.79): each gate and the buffer behind it add
about 250 ps, and the tree builder balances the rest of each part to that delay with buffers that switch in every
cycle. Without that balance the IHP level drew 91.48 mW but missed setup at 219 endpoints (runs, attempt-2).

Leakage in ``make vt-report`` is 25.53 uW on ``css_asap7`` against 23.07 uW in release 1.2, a target that this
release misses, and 44.71 uW on the grade against 46.35 uW. The Vt recovery halves a batch that misses a margin down
to one cell, so that a miss excludes only the cells that caused it, and on the grade it recovers to the 5 ps margin of
the routed ECO that precedes it, so that the cells that the ECO sized up can return (runs, attempt-4). On
``css_asap7`` the recovery ends at its 10 ps margin, and the LVT and SLVT cells that stay are spread over the units
that the load enables and gates changed.

Speed grade css_asap7_1180
--------------------------

At 1.0625 GHz and the workload's 3.33 cycles per pixel, ``css_asap7`` gives 319 Mpixel/s. The specification's
354 Mpixel/s with three engines needs a compute clock of 1.18 GHz, and ``css_asap7_1180`` hardens the same RTL for it.
Its period is 847.0 ps, 0.4 ps under 1 / 1.18 GHz. The bench prints the workload's figure to two decimals, so a figure
printed as 3.33 can stand for up to 3.335 cycles per pixel, and 1000 / (0.847 x 3.335) is 354.02 Mpixel/s, where the
exact period of 1.18 GHz would give 353.8.

The grade is a drop-in for ``css_asap7``. It has the same die of 291.924 by 58.59 um, the same core of 5,206 sites by
209 rows, the same pins by name, layer, side and position, the same power grid and feed points, and the same clocks,
port budgets and exceptions. Only ``clk``'s period differs, and with it the bound on the crossings, which is the shorter
of the two clock periods. It has three engines and the eight-cycle step loop, and the RTL is that of release 1.0.

Budget
~~~~~~

The released netlist, timed at 847 ps on its own placement, misses by about 75 ps in every busy class of path, the
step loop included. Synthesized for 847 ps, the grade's netlist has 60,683 cells against 57,133 (6.2% more) and
8,563 um2 of cell area against 8,328 (2.8% more), with 10.8% of its cells in SLVT against 6.0%. Placed with pins of its
own it misses by 82 ps, mostly in the front end, the dispatcher and the decimator, while the loop's stages miss by
21 ps. With the pins where ``css_asap7`` has them, as the drop-in needs, it misses by 65 ps in the front end and by 5 ps
in the loop.

.. list-table:: Worst setup slack by class of path, slow corner, in ps (``scripts/path_classes.tcl``; classes within
   100 ps of failing). Placement: ideal clocks and wires from the placement. Routed: the propagated clock and
   sign-off's extraction.
   :header-rows: 1

   * - Class
     - ``css_asap7`` at 941.2 ps, placed (closure-1)
     - ``css_asap7`` at 847.0 ps, placed (closure-1)
     - ``css_asap7_1180``, placed, own pins (grade-place-1)
     - ``css_asap7_1180``, placed, pins of ``css_asap7`` (closure-3)
     - ``css_asap7_1180``, routed after Vt recovery (closure-3)
   * - Step loop, positions 0 to 3 and 6 to 7
     - +19.4
     - -74.8
     - -21.1
     - -5.0
     - +10.0
   * - Weight products, positions 4 and 5
     - +19.9
     - -74.3
     - -44.3
     - +4.5
     - +9.0
   * - Dispatcher into an engine
     - over 100
     - over 100
     - -10.0
     - +4.8
     - over 100
   * - Front end
     - +15.4
     - -78.8
     - -72.2
     - -65.2
     - +10.0
   * - Dispatcher
     - +24.4
     - -69.8
     - -81.7
     - -39.5
     - +6.7
   * - Decimator
     - +75.5
     - -18.7
     - -75.4
     - +41.2
     - +11.2
   * - Upsampler
     - +56.6
     - -37.6
     - +5.4
     - +63.9
     - +10.4
   * - Input ports
     - over 100
     - over 100
     - +99.0
     - +97.1
     - over 100

The last column is read from the final layout of ``make signoff`` at a1a483e (closure-3). There the script also reads
the output ports 180 ps short, because it reads the constraints without the built tree, so the outputs' budgets count
from the ideal edge while their registers are clocked about 290 ps later. The port budgets count from the clock's mean
arrival at the port registers, and sign-off's slack check, which reads them so, passed at every port. Every register
is a scan flop, so the scan multiplexer's cost is inside each figure. Shift runs at 100 MHz and is far from binding.

.. list-table:: Levers for the 94 ps
   :header-rows: 1
   :widths: 22 39 39

   * - Lever
     - What it can give
     - What the grade took (closure-3)
   * - Synthesis at the grade's period
     - Faster mapping of the adders and products, for cells and area
     - The loop from -74.8 to -21.1 ps at placement with pins of its own, and to -5.0 ps with those of
       ``css_asap7``, for 2.8% more area
   * - Vt, up to 25% SLVT by count
     - About a fifth of a cell's delay from LVT to SLVT, on the paths that need it
     - 8.3% SLVT and 20.0% LVT when routed, 2.7% and 13.2% after recovery
   * - Sizing after the tree
     - The repair on the propagated clock, with the cells that placement left small
     - -65.2 ps at placement to +2.7 ps after the tree and -0.3 ps routed, in the flow
   * - Placement of each engine's ring
     - Each engine's region keeps its loop within about 90 um
     - Unchanged from ``css_asap7``; the loop's worst path is inside one engine
   * - Useful skew inside the loop
     - Up to a few tens of ps between the loop's positions, traded against hold
     - Not used
   * - Clock spread
     - The spread between the earliest and latest register is paid only on paths between regions
     - Spread of 52.6 ps at the slow corner, set inside the engines' trees; the ten worst setup paths share 29 to
       37 ps of their clock

The loop's eight stages carry the shorter cycle as they stand. The grade's own synthesis and the repair after the tree
close every class, and the grade's whole sign-off run reads +6.9 ps of setup and +9.1 ps of hold on the final layout
(closure-3). No RTL change is needed, so the product package and the netlists of the two released levels are
unchanged.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline is the one that 58% starting utilization gave the released netlist. In it the grade's netlist starts at
59.5%, and each 1% of extra cell area adds about 0.6 points. The ceiling comes from trials that placed and routed the
grade's netlist in narrower cores (run grade-util-1). The placed density rose 2 points over the starting utilization,
and 4 to 5 points by global routing. No trial up to 90% overflowed at global routing or left a violation in detailed
routing. At 90% the repair ran out of room, and at 93% the placement could not be legalized.

.. list-table:: The grade's netlist in narrower cores of 209 rows (grade-util-1), flow's figures
   :header-rows: 1

   * - Starting utilization
     - Sites
     - Placed
     - At global routing
     - Detailed routing violations
     - Setup, slow
     - Hold, fast
   * - 59.5% (the outline)
     - 5,206
     - 62%
     - 64%
     - 0
     - +7.6 ps
     - +6.9 ps
   * - 63%
     - 4,915
     - 65%
     - 67%
     - 0
     - +12.0 ps
     - +9.4 ps
   * - 69%
     - 4,488
     - 71%
     - 73%
     - 0
     - +15.2 ps
     - +9.4 ps
   * - 75%
     - 4,129
     - 77%
     - 80%
     - 0
     - +12.2 ps
     - +8.9 ps
   * - 81%
     - 3,823
     - 83%
     - 86%
     - 0
     - +16.3 ps
     - +9.8 ps
   * - 87%
     - 3,559
     - 89%
     - 92%
     - 0
     - +11.3 ps
     - +10.0 ps
   * - 90%
     - 3,441
     - 92%
     - 95%
     - 0
     - -16.2 ps
     - -1.8 ps
   * - 93%
     - 3,330
     - not legal
     -
     -
     -
     -

The trials shrink the core's width with the same netlist, so the pins along the edges have more room than a grown
netlist would leave them. We therefore take one step of 3 points off the last trial that met timing. The ceiling is
84%, and ``scripts/check_floorplan.tcl`` holds the grade to it in place of the 58% target. The grade starts at 59.48%
and could grow by about 40% in cell area before it reached the ceiling.

Clock balance
~~~~~~~~~~~~~

On ``css_asap7`` the trees behind the six clock gates set the latest taps, and each other tap is padded in steps of a
whole delay buffer, about 30 ps at the slow corner, to within 20 ps of the latest. On the grade the window is 8 ps, the
delay buffers are ``BUFx4_ASAP7_75t_L``, and after the padding each padded tap tries every count of its buffers in the
RVT or the SLVT twin, which share the footprint, and keeps the one nearest the middle of the window. A twin moves a
buffer by about 10 ps, so the tap means end about 10 ps apart.

With the grade's own pins that took the spread from 40.7 to 34.0 ps at the slow corner and from 51.4 to 35.4 ps at the
fast one. With the pins of ``css_asap7``, as the drop-in needs, the registers of one engine spread over 32 to 33 ps
at the slow corner in engines 0 and 1, where the tree builder had left each tree within 1 to 3 ps. The trim then took
13 ps off the fast corner's spread and nothing off the slow corner's, and moved the insertion about 13 ps later.

.. list-table:: ``clk`` arrival at the registers, sign-off's extraction, in ps (``make clock-report``)
   :header-rows: 1

   * - Layout
     - Slow, earliest to latest
     - Slow spread
     - Fast, earliest to latest
     - Fast spread
     - Common clock of the ten worst setup paths
   * - ``css_asap7``, closure-3
     - 304.3 to 346.5
     - 42.2
     - 167.3 to 208.2
     - 40.9
     -
   * - ``css_asap7_1180``, own pins, released balance (grade-route-1)
     - 280.2 to 320.9
     - 40.7
     - 151.4 to 202.8
     - 51.4
     - 28.4 to 35.1
   * - ``css_asap7_1180``, own pins, trimmed (grade-vt-1)
     - 298.3 to 332.3
     - 34.0
     - 170.8 to 206.2
     - 35.4
     - 29.5 to 38.2
   * - ``css_asap7_1180``, pins of ``css_asap7``, released balance (grade-clock-1)
     - 282.8 to 335.7
     - 52.9
     - 154.1 to 215.6
     - 61.6
     - 28.5 to 45.8
   * - ``css_asap7_1180``, pins of ``css_asap7``, trimmed (closure-3, the final layout)
     - 295.7 to 348.3
     - 52.6
     - 171.5 to 220.3
     - 48.8
     - 29.3 to 37.3

By region at the slow corner in closure-3, the west region spreads over 1.9 ps, the middle region over 17.2 ps, and
engines 0, 1 and 2 over 31.7, 32.7 and 13.9 ps. The setup paths that bind lie inside one region, the dispatcher's and
the engines' own, so the spread between regions costs them little, and the common clock of the ten worst is 29 to 37
ps. Inside the engines the spread is not reduced, which stays open.

Status events and idle upsets (release 1.4)
-------------------------------------------

Release 1.3 raised ``IRQ_STATUS.FRAMING``, and on IHP ``IRQ_STATUS.UPSET``, only when a status snapshot's count was
greater than the fabric side's copy, which only ``hresetn`` cleared. After a compute reset the count starts from 0
again, so a case that left it at or below the old copy raised nothing, and the first copy after ``hresetn`` raised
nothing at all. On IHP the engine's clock gate opened on the registered upset flag, so an upset in an idle engine was
corrected an edge late and counted twice. *Powell-CSS interface* (Status counts) specifies the block as it is now.

The compute side keeps a pending flag for each count, set in the cycle in which the count rises (a saturated count
does not rise), cleared when the held snapshot loads it and by the compute reset. The held snapshot carries the two
flags as bits 64 and 65, and the fabric side sets the events from them at each copy, so the comparators and the bit
that marked the first copy after ``hresetn`` go. The flags cross with the snapshot, under the same handshake and
constraint. The fabric state keeps its width and bit names: the upset event takes bit 1, the released mark's place,
and the framing event stays at bit 3. On IHP each engine's upset flag flop moves to the engine's gated clock, and the
gate also opens on the unregistered disagreement of the engine's copies. The gate samples its enable about 0.9 ns
before the gated registers' edge, so an upset that lands in that window is corrected at the next edge, and with the
flag on the gated clock it is still flagged once. On ASAP7 the engine change is constant and leaves the netlist alone.

Release 1.4 made these changes as functional ECO 1 on the final layouts of release 1.3, with the RTL and bench
changes as patches in ``eco/`` and a sign-off configuration ``signoff/LEVEL_eco1.toml`` for each level, frozen
against release 1.3. Since release 1.5 the RTL holds the changes and every level is laid out anew, so the ECO's
scripts (``eco/transplant.py``, ``eco/eco1.mk``, ``flow/scripts/eco_functional.tcl``) and configurations are kept as
they ran at commit e00faf7 and are not part of the build or CI. *Releases* (Release 1.4) gives how the ECO was made
and its figures. Its test patch, ``eco/eco1_tests.patch``, still applies to the bench copy of every level.
