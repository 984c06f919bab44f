Clock tree depth
================

The tree builder gave insertion delays of 6.2 to 6.6 ns on earlier runs, against
limits of 4.5 ns on clk and 5.0 ns on clk_h and clk_q. We looked for the cause on
the full-size throw-away netlist (82.8k cells, 34,560 registers on clk, 1,523 clock
pins on clk_h with the 28 SRAM pins, 711 on clk_q), placed with the committed flow.

What was run
------------

The builder was run on the placed design in three ways: once on all clocks with the
committed settings (clkbuf_8 and clkbuf_16, clusters of 40), and on single nets
with other cell lists, each try undone before the next.

The builder saw 34,590 sinks on clk and built a tree of 30 levels, with latencies of
7.66 to 8.43 ns before any wire was routed. It reached the clock gates and the
divider 3.9 ns before the last register, and said that it joined far-apart cells in
twos to fours because the tree was deep.

Diagnosis
---------

Three things added up.

* Cell choice. clkbuf_8 and clkbuf_16 are two-stage cells with 0.25 to 0.28 ns of
  their own at the slow corner, against 0.09 ns for clkinv_16. A lane's gated
  net (7,882 flops spread over the whole die) took 9 levels and 3.5 ns with the
  buffers, and 8 levels and 2.0 ns with inverters (table below).
* Topology. Each lane's flops are spread over the whole L, as are the clk_h pins
  (a 30 um strip of AXI registers along the west edge, the SRAM column and the hole
  map). The builder joins clusters in twos, and its paths wander: a clk_h path from
  the mux at (1322, 1346) went west to x = 590, down the west edge and back east
  to a register at (632, 481), 14 levels and 4.4 ns for 1,523 pins.
* Balancing. Built in one call, the clk tree balanced its five clock gates and the
  divider like registers, and padded the short branches to 30 levels. The divided
  nets got no tree at all in that call.

.. list-table:: One lane's gated net, 7,882 sinks, estimated at the slow corner
   :header-rows: 1

   * - Cells
     - Levels
     - Latency (ns)
   * - clkbuf_8, clkbuf_16
     - 9
     - 3.49 to 3.54
   * - clkbuf_16
     - 11
     - 3.72 to 3.78
   * - builder's own choice (inverters)
     - 8
     - 1.97 to 1.99
   * - clkinv_8, clkinv_16, inv_12, inv_16
     - 8
     - 1.98 to 2.12

Fix
---

* Inverters only in the builder's list (``cts_buffers``) and clkinv_16 as the root
  cell.
* Clock wires are estimated on met3 and met4, the layers they are routed on
  (``clock_wire_layers``), rather than on met3 alone.
* The builder is given small nets only: the ungated clk registers, each gate's
  output, one net per clk_h tap and the clk_q mux. The top of each clock is our
  own (see ``layout_03_taps.rst``).

Before the tree stage was rebuilt, the all-in-one build gave leaf windows of 8.39
to 8.59 ns (clk), 16.9 to 17.2 ns (clk_h) and 13.7 ns (clk_q). After it, the lane
trees under their gates took 2.4 to 3.0 ns, and the clock reached every lane
register by 3.3 to 3.9 ns before any balancing.
