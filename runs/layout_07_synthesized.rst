Synthesized netlist
===================

The synthesized netlist with the hole map (98,668 cells, 40,501 registers, three
lanes) replaced the throw-away one. Its outline came out at 3131.68 by 3130.72 um,
with an L core of 7.909 mm2 at 56% utilization, and scan stitched 40,499 flops into
16 chains of 2,531 or 2,532.

Clock tree
----------

The first tree stage on it put clk_h over its limit.

.. code-block:: text

   clock tree: clk_h leaves 4.678 to 5.565 ns (slow), skew 0.887 of 0.60, insertion over 5.00

Four causes were found, one after the other:

* Dense groups. The hole map packs 796 clk_h registers into one 400 um square, and
  the builder took 2 ns below that tap. Groups of more than 200 sinks
  (``tap_max_sinks``) are now cut in halves across their longer side.
* A clock gate in a group. The hole map's scan gate (``u_hole_map/u_scan_gate``)
  sits on clk_h. In a group with registers the builder balanced the gate's own
  tree against them and hung the registers behind ten fan-out-1 inverters (5.53
  ns). A gate on a divided clock now has a tap of its own that drives it directly,
  and the builder grows the tree on the gate's output.
* Fan-out at the root. With 60 taps one root inverter drove 14 fan-out inverters
  (0.52 pF, 0.55 ns, 0.55 ns slew). The star now has as many levels of fan-out
  inverters as keep each to four loads.
* The gate's own delay. Even alone, the gate's tap stayed the latest (4.59 ns against
  4.41 ns for the next), and the balancing moved every tree up to it. The gate's
  line now starts at the first fan-out level, which takes the fan-out levels' 0.4
  ns off it.

.. list-table:: Tree stage, estimated, slow corner (ns)
   :header-rows: 1

   * - Step
     - clk
     - clk_h
     - clk_q
   * - rules of the throw-away netlist
     - 4.16 to 4.39
     - 4.68 to 5.57
     - 4.68 to 4.93
   * - groups of at most 200 sinks
     - 4.20 to 4.37
     - 4.67 to 5.87
     - 4.82 to 5.04
   * - gate as a group of its own, fan-out levels
     - 4.21 to 4.37
     - 4.42 to 4.74
     - 4.46 to 4.71
   * - gate's line from the first fan-out level
     - 4.20 to 4.35
     - 4.21 to 4.56
     - 4.24 to 4.50

Routed result
-------------

The last run took the netlist of 98,676 cells that synthesis wrote later (3132.14 by
3133.44 um, L core 7.918 mm2, 40,499 flops in 16 chains). Figures are at the slow
corner on the layout after the ECO stage, with its own extraction.

.. code-block:: text

   clock       sinks    first     last    limit     skew    limit  verdict
   clk         32734    4.090    4.466    4.500    0.376    0.600  ok
   clk_h        7028    4.226    4.684    5.000    0.458    0.600  ok
   clk_q         765    4.300    4.596    5.000    0.296    0.600  ok
   clk_h_out     4.434       434    4.226    4.667     -0.233    0.600  ok
   clk_q_out     4.720       521    4.303    4.596      0.418    0.600  ok
   clock report: PASS

.. list-table:: Crossing pairs (arrival of the capturing register less the launching one, ns)
   :header-rows: 1

   * - Launch
     - Capture
     - Pairs
     - Worst
   * - clk
     - clk_h
     - 6,808
     - 0.535
   * - clk_h
     - clk
     - 41,377
     - -0.570
   * - clk
     - clk_q
     - 72
     - 0.434
   * - clk_h
     - clk_q
     - 532
     - -0.366

The crossing report passes all 48,927 pairs. Before the gate's line moved to the
first fan-out level it failed 2,347 of them (worst -0.703 ns, translation cache to
lane 1), because every tree had been balanced up to the gate's tap.

.. list-table:: After the ECO stage, worst of both corners (ns)
   :header-rows: 1

   * - Mode
     - Setup WNS
     - TNS
     - Hold WNS
   * - func
     - 0.00
     - 0.00
     - +0.13
   * - shift
     - +0.17
     - 0.00
     - +0.03

The router ended with no violation, ``check_antennas`` found no fault, and the cell
area was 5,144,592 um2.

Global routing still overflows, by 172 tracks on the first routes and 201 after
repair, all against the adjusted capacity with free tracks in every gcell. With the
test and reset pins west of the clock pin (first run) the worst spot was beside the
translation cache's south-east corner (x 1100 to 1130, y 27 to 55, 46 tracks); with
every south pin east of the clock pin (last run) it moved to the hole map's
south-west corner (x 1697 to 1725) and the first spot stayed, so the pins are not
the whole cause. The rest lies at the notch's inner corner and in the west strip.

Open
----

* Global route overflow is not zero (201 tracks). The next step is to widen the
  south strip under the SRAMs, or to give the strips at the macros' south corners a
  blockage of their own, judged at global route.
* The margins are thin: clk's last register at 4.466 ns against 4.5, the worst
  crossing at 0.570 against 0.6, and shift hold at +0.03 ns. The lane trees came
  out up to 0.1 ns earlier after routing than estimated and the clk_h lines up to
  0.15 ns later; a second balancing pass on the extracted routes, before the ECO's
  timing repair, would take that up.
* Hold repair put in 2,131 buffers after the tree, 6,725 after global routing and
  1,194 in the ECO, most of them on scan paths between neighbouring flops. The
  margin of 0.1 ns over four scenes is worth a second look, since those buffers
  also crowd the routing.
* Not run: sign-off, and the fast corner's clock windows (the reports measure the
  slow corner only).
