The lanes' clock trees
======================

With the reset trees of ``closure_08_reset_split.rst`` (run13), the clock
report at ss read clk's latest arrival over its limit:

.. code-block:: text

   clock       sinks    first     last    limit     skew    limit  verdict
   clk         23046    4.041    4.549    4.500    0.507    0.600  FAIL insertion

The latest register was in lane 0, whose gated tree the builder had grown 14
inverters deep (2.34 ns from the gate at the placement estimate). That tree
was already the latest clk tap before balancing (3.886 to 3.900 ns), so it
got no delay cell and set the limit alone. In run12, on the placement of the
old reset trees, the same tree had come out at 2.06 ns and was padded to the
target of the other taps, and clk then read 4.474 ns.

Cause
-----

Each lane's 9,393 registers are spread over the whole die. The builder's
leaves aim at 0.163 ns of slew at the registers, so a leaf of these sparse
registers drove about 20 of them, and a lane's tree needed 460 leaves under
10 to 14 levels of inverters. The tree's depth, and with it its insertion,
then followed small changes of the placement.

Moving lane 0's gate to the middle of its registers (the point whose
farthest register is nearest) was tried first, in run14. Lane 1's tree came
0.24 ns earlier, but lane 0's was no earlier (3.912 to 3.932 ns), since the
builder grows its levels over the registers' spread and not from the gate.
The move was dropped.

Fix
---

The builder now aims its leaves at 0.25 ns of slew (``-max_slew 0.25`` in
``tools/pnr.mk``), a third of the 0.75 ns limit. The tree step alone was run
on the placement of run14 (gates moved) with each option:

.. list-table:: Lane trees at the placement estimate, from the gate
   :header-rows: 1

   * - Builder's options
     - Lane 0: levels, latency
     - Lane 1: levels, latency
     - Slew at a register
   * - as before
     - 10 to 14, 2.37 ns
     - 8 to 12, 1.92 ns
     - 0.161 ns
   * - ``-max_slew 0.25``
     - 6, 1.83 ns
     - 6, 1.79 ns
     - 0.216 ns
   * - ``-distance_between_buffers 400``
     - 10 to 14, 2.50 ns
     - 10, 2.29 ns
     - 0.169 ns
   * - both
     - 8, 2.07 ns
     - 8, 1.92 ns
     - 0.225 ns

With the slew aim alone both lanes' trees lie 0.6 ns below the clk target
before balancing, and the balance step pads them to it with delay cells like
the other taps.

Results
-------

.. list-table:: Clock report at ss, sign-off's extraction with max RC (ns)
   :header-rows: 1

   * - Clock
     - run13: first / last / skew
     - run15: first / last / skew
     - Limits
   * - clk
     - 4.041 / 4.549 / 0.507
     - 4.109 / 4.474 / 0.364
     - 4.5, skew 0.6
   * - clk_h
     - 4.195 / 4.696 / 0.501
     - 4.121 / 4.526 / 0.405
     - 5.0, skew 0.6
   * - clk_q
     - 4.277 / 4.436 / 0.159
     - 4.252 / 4.383 / 0.131
     - 5.0, skew 0.6

In run15 the worst crossing pair read 0.384 ns at ss, and the ff corner
passed every limit. clk's latest arrival still leaves only 26 ps, since the
taps are padded to the same target as before. A clk target of 3.85 ns in
place of 3.97 (run16) left lane paths into clk registers short of setup
after each of the six ECO rounds (by 0.069 ns after the last, on the layout
tool's extraction), so the target stays. The figures of the
release layout are in ``signoff_05_release11.rst``.

The slew aim went too far. Sign-off's clocks check holds the registers'
clock pins to 150 ps at tt_025C_1v80, and full12 read 151.06 ps at 44 of
31,028 pins (worst ``u_parser/b_keep[0]``), in func and shift alike. The
builder's largest slew at a register had been 0.238 ns at ss at the
placement estimate (run15). Taking the routed tt slew as about 0.63 of that
figure, which these two numbers alone suggest, an aim near 0.21 ns would
keep the pins near 135 ps. That run was not made for release 1.1, and the
item stands in ``signoff/pending``.
