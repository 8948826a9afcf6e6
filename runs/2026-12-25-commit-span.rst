Idle commit span (commit-span-1)
================================

The interface gave an idle commit as "about 10 ``hclk`` cycles on ASAP7 and 25 on IHP" with no defined span. We
traced the handshake edge by edge in the RTL and measured it in a scratch copy of the bench, with a test that is not
kept: after power-up with a set loaded and the input idle, it writes the staging registers, writes ``CTRL.COMMIT``
and reads ``CTRL`` back to back, with the ``clk`` edge moved to 128 phases of an ``hclk`` cycle.

The span runs from the start of the write's data phase to the end of the data phase of the first read that returns
0. The fabric side raises its request 2 ``hclk`` cycles in, the compute side loads and acknowledges one ``clk``
cycle after the request's transfer (its grant is registered), three more transfers follow, and the read takes 2
cycles. That sums to 10 ``hclk`` + 7 ``clk`` on ASAP7 and 20 ``hclk`` + 17 ``clk`` on IHP, where each transfer adds a
launch flop and the four-sample filter.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Bound
     - Measured, 128 phases
     - Pending falls after
   * - ``css_asap7``
     - 12 (31.6 ns)
     - 11 to 12
     - 9 or 10 ``hclk``
   * - ``css_asap7_1180``
     - 12 (30.9 ns)
     - 11 to 12
     - 9 or 10 ``hclk``
   * - ``css_ihp``
     - 27 (363.8 ns)
     - 26
     - 24 ``hclk``

On IHP the edges fall so that every phase gives 26; the plain sum allows 27. An upset in a synchronizer or launch
flop can add up to 4 ``hclk`` cycles there, which the run did not try. The run used the RTL of commit 71f9d42.
