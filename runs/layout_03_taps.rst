Trunk, taps and balancing
=========================

With inverters in the builder's list the lane trees reached their registers in
time, but clk_h did not: it pays for the divider (flop 0.8 ns, mux 0.45 ns) and
still has to cross the die, from the west edge's AXI registers to the hole map in
the south-east. This run built the top of each clock ourselves and left the builder
the local trees. Netlist: the full-size throw-away one.

Structure
---------

* Trunk: clkinv_16 from the clk pin to the clock root, one inverter at each end,
  at most 1,400 um apart (``tree_spacing`` 700). Longer gaps between inverters
  were faster than short ones: 0.2 ns for 700 to 900 um, where 350 um gaps cost
  0.16 ns each and twice as many cells.
* clk_h: its sinks are grouped by 400 um squares (``tap_pitch``), and small
  squares are joined to their nearest neighbour. Levels of fan-out inverters at
  the mux, four to a cell, start one line per group, and each line runs straight
  to an inverter tap at its group, with as many inverters on the way as keep the
  polarity. The builder grows one tree per tap. The synthesized netlist later
  needed two more rules (``layout_07_synthesized.rst``): groups of more than 200
  sinks are halved, and a clock gate on clk_h is a group of its own.
* clk_q (711 registers at the south edge) and the ungated clk registers get one
  tree each from the builder; each lane gate's output gets one.
* Balancing: the windows are measured at the slow corner, and delay cells
  (clkdlybuf4s50_2, s25_2, s18_2 and clkbuf_8) go in behind each tap until its
  window's centre is within 0.15 ns of the latest centre at the start, or of 0.1 ns
  below its clock's insertion limit, whichever is earlier.

.. code-block:: text

   clock tree: trunk of 2 inverters, with 9 divider, mux and gate pins and the branch of 657 clk registers at the root
   clock tree: 34 taps
   clock tree: clk_h_out hangs on clknet_0_clk_h_tap_17 through sky130_fd_sc_hd__clkinv_8, near the register behind m_axi_wr_wvalid

What we learned on the way
--------------------------

* A balanced binary tree of inverters over the clk_h groups was slower than the
  builder (up to 8.5 ns), because each node sat at its group's centre and the paths
  zig-zagged. Straight lines from the root are shorter.
* The mux, driving 17 line starts directly, took 0.64 ns and gave the next cells a
  0.66 ns slew. Fan-out inverters fixed that.
* The delay cells first chosen (clkdlybuf4s50_1 and s25_1, clkbuf_2) have slow
  output edges and took two to three times their table delay in front of an
  inverter; the _2 variants and clkbuf_8 behave. The target is fixed at the first
  round, or an overshoot on the latest tap drags every tree later.
* The forwarded clocks were 0.6 ns late when their port buffer hung on a leaf net.
  The port now hangs on the net one cell above the leaf, through an inverter where
  that cell inverts.

Results
-------

Measured by ``scripts/clock_report.tcl`` and ``scripts/crossing_report.tcl`` at
the slow corner on the routed and extracted layout after the ECO stage.

.. list-table:: Clock windows (ns)
   :header-rows: 1

   * - Clock
     - Sinks
     - First
     - Last
     - Skew
     - Limit
   * - clk
     - 32,352
     - 3.905
     - 4.419
     - 0.513
     - 4.5
   * - clk_h
     - 1,523
     - 4.164
     - 4.688
     - 0.524
     - 5.0
   * - clk_q
     - 711
     - 4.379
     - 4.511
     - 0.132
     - 5.0

.. list-table:: Crossings and forwarded clocks (ns, limit 0.6)
   :header-rows: 1

   * - Check
     - Worst
   * - clk to clk_h pairs (7,177)
     - 0.553
   * - clk_h to clk pairs (6,330)
     - -0.536
   * - clk to clk_q pairs (5,770)
     - 0.360
   * - clk_h_out pin against its 424 launching registers
     - 0.188
   * - clk_q_out pin against its 33 launching registers
     - 0.154

Both reports pass. The estimate at the tree stage put clk at 4.19 to 4.37 ns and
clk_h at 4.28 to 4.61 ns; after routing, clk spread further (lane trees' skew
grew from 0.03 to about 0.3 ns), and the worst crossing came out at 0.553, with
little to spare. The clock_report's own estimate from placement (met3 wires) reads
about 0.3 ns later than the routed extraction.

Open
----

* The crossing margin is 47 ps. The latest clk_h taps (north-west corner of the
  SRAM column, 2.6 mm of line from the root) set the target for everything.
* Hold at the fast corner is repaired, not balanced: the divider scales 3.1 times
  from fast to slow, the inverters about 2.2 times.
