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

Pending: the model test's figures.

Sizes and margins
-----------------

Pending: buffer sizes, the target-buffer skew and the step-loop split, from the RTL.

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
