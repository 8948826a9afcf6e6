Size check at the specification's planned sizes (size-1)
========================================================

The locked limits now give the specification's planned sizes, about 46,000 cells on ASAP7 and 29,000 on IHP SG13G2,
where they had given twice those. Sign-off's size check allows 1.5 times the planned size, buffers and ties aside,
so the ceilings fell from 138,000 and 87,000 cells to 69,000 and 43,500.

``signoff run signoff/NAME.toml --only size`` ran at all six configurations. The release levels were synthesized
from the RTL of release 1.5 (commit 71f9d42, the same netlists as closure-7), the ECO configurations from release
1.4's patched copy at commit e00faf7 with the new limits files, since those are the netlists that they judge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14 22

   * - Configuration
     - Synthesized cells
     - Counted by the check
     - Ceiling
     - Result
   * - ``css_asap7``
     - 54,034
     - 53,980
     - 69,000
     - pass
   * - ``css_asap7_1180``
     - 54,440
     - 54,376
     - 69,000
     - pass
   * - ``css_ihp``
     - 76,279
     - 72,916
     - 43,500
     - open (``tb/pending``)
   * - ``css_asap7_eco1``
     - 54,209
     - 54,167
     - 69,000
     - pass
   * - ``css_asap7_1180_eco1``
     - 54,373
     - 54,309
     - 69,000
     - pass
   * - ``css_ihp_eco1``
     - 76,243
     - 73,047
     - 43,500
     - open (``tb/pending``)

The IHP netlist is 2.6 times its planned size. Three flops and a voter stand for every protected bit, and SG13G2
has no adder or majority cell (*Powell-CSS design plan*, Size). The check's line for ``css_ihp``::

   OPEN  size         1 of 2 items passed, 16 s
           fail cells: 72916 cells (at most 43500), buffers and ties aside; 29000 planned [open: ...]

The release 1.3 netlist, synthesized again at commit e00faf7, holds 52,246 cells on ``css_asap7``, as closure-6
recorded. The RTL of functional ECO 1 alone already took synthesis to 54,209, with 3,600 more cells in the engines
and 1,900 fewer in the upsampler, although neither unit's ASAP7 logic changed: flat synthesis maps the whole
netlist anew.
