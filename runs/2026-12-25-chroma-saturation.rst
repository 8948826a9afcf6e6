Chroma saturation: the fault, its tests and the mended RTL (saturation-tests-1)
===============================================================================

A decimated chroma sample whose rounded value is 1024 came out of every released level as 0 instead of 1023, and the
luma chosen with it was wrong too. The decimator averaged a column pair as ``11'((sum + 15'd16) >> 5)``. The cast
sizes the expression to the wider of 11 bits and its 15-bit operands, so the rounding addition ran in 15 bits, every
sum from 32752 to 32767 wrapped to 0 to 15, and the saturation arm on bit 10 could never be reached. *Verification*
had listed that arm among the points no run reaches. A full-scale red stripe with the reset BT.2020 set gives
``C4r`` = 4094 and ``Ch`` = 16376 in both rows, so the raw sum 32752 + 16 = 32768 must give 1023. Saturated reds and
blues came out with the opposite hue.

The mend computes the addition in 16 bits (``11'((16'(sum) + 16'd16) >> 5)``). A reading of every other rounding
and saturating step of ``rtl/`` found one more sum narrower than its operand and constant: the upsampler's count of
the columns that an odd row's pixel needs, ``6'((read_column + 5'd1) >> 1)``, wrapped at column 31 and asked for one
column instead of seventeen. Column 30 already waits for the whole following row, so no output changed, and it is
computed in 6 bits now too. The front end's interpolation, matrix and target sums, the dispatcher's offsets, the
engines' interpolation, weights and compare, and the upsampler's vertical and horizontal sums all size their sums to
what they hold.

Tests
-----

Two tests were written from the specification and added to the bench as ``eco/saturation_tests.patch``, applied
after functional ECO 1's test patch to the bench copy. Both run on the ``cases`` line of each level's design file.

- ``saturation`` commits the reset set unchanged and sends four two-row stripes of one colour each: R = 0x3FFFF,
  B = 0x3FFFF, R = 0x3FF00 (a raw 1024 too) and R = 0x3F000 (a raw 1023, which must not change). Every beat is held
  to worked values and to the reference model. The bench's reference already saturated, as the check of its own
  values before the stripes shows.
- ``chroma_random`` draws the six Cb and Cr coefficients over all 16 bits for six sets, BT.2020 and BT.709 rows
  alternating, sends a two-row and a four-row stripe of random pixels with each and compares with the reference.
  It fails unless the decimated chroma reaches both 0 and 1023. In this run it reached 1023 in 99 and 0 in 296 of 576
  samples.

The runs used ``scripts/bench_sources.py`` with a design file naming the patched bench, once on ``rtl/`` and once
with the decimator and upsampler of release 1.4 (commit e00faf7) in their place. ``make bench-saturation-fault``
repeats the failing half with the release 1.4 rounding put back by ``sed`` and passes only when every run fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - ``css_asap7``
     - ``css_ihp``
   * - Mended RTL, each test alone and on the ``cases`` line
     - pass
     - pass
   * - Release 1.4 decimator and upsampler
     - both fail (12 and 5 errors)
     - both fail (12 and 5 errors)
   * - Release 1.4 upsampler alone
     - pass
     -
   * - Release 1.4 decimator alone
     - both fail
     -
   * - ``make bench-saturation-fault``
     - both fail, as they must
     - both fail, as they must

Lines of the failing run at ``css_asap7`` (``css_ihp`` prints the same apart from times)::

   ERROR 490.333 ns [saturation] full-scale red: luma beat 0 reads Y' 0x25c 0x25c 0x25c 0x25c, expected Y' 0x10d 0x10d 0x10d 0x10d (beat 19725c9725c, expected 14350d4350d)
   ERROR 490.333 ns [saturation] full-scale red: chroma beat 16 reads Cb 0x171 Cr 0x000 Cb 0x171 Cr 0x000, expected Cb 0x171 Cr 0x3ff Cb 0x171 Cr 0x3ff (beat 20017100171, expected 2ffd71ffd71)
   ERROR 830.333 ns [saturation] full-scale blue: luma beat 0 reads Y' 0x27e 0x27e 0x27e 0x27e, expected Y' 0x03e 0x03e 0x03e 0x03e (beat 19fa7e9fa7e, expected 10f83e0f83e)
   ERROR 830.333 ns [saturation] full-scale blue: chroma beat 16 reads Cb 0x000 Cr 0x1d7 Cb 0x000 Cr 0x1d7, expected Cb 0x3ff Cr 0x1d7 Cb 0x3ff Cr 0x1d7 (beat 275c0075c00, expected 275fff75fff)
   ERROR 7214.305 ns [chroma_random] output stripe 1 (4 rows) matches no allowed set: set 0 beat 21 of 48: expected 2003ff00380 seen 20000000380

The whole bench with both patches passed all 12 runs at ``css_asap7`` and ``css_ihp`` on the mended RTL, and the
released ``cases`` test alone still passes on release 1.4, since none of its cases reaches the wrap. Gate-level
simulation, coverage and mutants of the mended RTL came with the whole sign-off runs (closure-7 and closure-8).

What was not run: the tests on the release 1.4 layouts' netlists, and the grade, which runs the RTL and bench of
``css_asap7`` at a shorter period.
