Area breakdown and hold repair
==============================

Synthesis gave 78,749 standard cells of 1.215 mm2 (the 14 SRAMs left out). The
routed layout of commit d7a3c87, signed off as full4, holds 171,854 standard cells
of 1.781 mm2, or 1.711 mm2 without the 55,629 tap cells, which is the cell area
that sign-off reports. We split that growth by the kind of cell and by the stage
that added it, and checked whether hold repair in a session with both corners
loaded pads paths that sign-off, one corner at a time, does not see failing.

What was run
------------

* ``scripts/area_breakdown.tcl`` on each stage database of full4, with the
  synthesized netlist. A cell whose name is in the netlist is logic, as
  synthesized, with a scan flop swapped in, or resized. The clock tree is every
  buffer, inverter and delay cell that a walk from the clk port and from the two
  clock mux outputs passes on its way to the clock pins. Hold buffers are found
  by name and by their delay-cell masters, the other repairs' buffers by name,
  and fill is left out of the totals. From each hold buffer the script follows
  the logic forward to the nearest endpoints and back to the nearest start
  points, and names each by the tree that clocks it.
* ``scripts/hold_corners.tcl`` on ``3_1_clock_tree``, before any hold repair, with
  wires estimated from placement. For each mode and corner it times hold in a
  session that loads that corner and mode alone, and in the flow's own session
  (``load_stage ... all``: both corners and both modes), and compares the
  endpoints under the repair's margin of 0.1 ns.
* Three trials from full4's databases in a scratch build folder, each with the
  d7a3c87 flow scripts changed in one place, and sign-off's slack check on each
  routed result. The committed flow was not changed.

Both scripts run in the layout tool like the flow's steps. The area script reads
``AREA_LAYOUT`` (a stage's .odb), ``AREA_NETLIST``, ``AREA_REPORT`` and, if given,
``AREA_TABLE`` and ``AREA_HOLD_TABLE``. The hold script takes the flow's
environment (``LAYOUT_ENV`` in ``tools/pnr.mk``) with ``HOLD_SESSION`` (flow or
alone), ``HOLD_CORNER``, ``HOLD_MODE``, ``HOLD_REPORT`` and ``HOLD_ENDPOINTS``, and
``HOLD_COMPARE`` and ``HOLD_BUFFERS`` for the comparison. The area script stops
on a netlist that does not belong to the layout, and the hold script on an
unknown session. Each was seen to stop once.

Area by class
-------------

Stages go by their database (``1_3`` is ``1_3_scan_swap``, and so on). ``2_2``
only stitches the scan chains and ``4_3`` only adds fill.

Cells of each class:

.. csv-table::
   :header: "Class", "synthesis", "1_3", "2_1", "2_2", "2_3", "3_1", "3_2", "4_1", "4_2", "4_3", "5_eco"

   "logic, as synthesized", 78749, 47723, 41103, 41087, 39446, 39446, 38644, 38570, 38570, 38570, 38570
   "logic, scan flop swapped in", 0, 31026, 31026, 31026, 31026, 31026, 31026, 31026, 31026, 31026, 31026
   "logic, resized", 0, 0, 5544, 5544, 6692, 6692, 7494, 7432, 7432, 7432, 7432
   "port buffers", 0, 0, 0, 0, 219, 219, 219, 219, 219, 219, 219
   "clock tree", 0, 0, 0, 0, 0, 2858, 2858, 2858, 2858, 2858, 2858
   "hold buffers", 0, 0, 0, 0, 0, 0, 1887, 6766, 6766, 6766, 7421
   "setup repair, rebuffer", 0, 0, 25140, 25140, 24780, 24780, 25022, 25719, 25719, 25719, 25718
   "setup repair, rebuilt logic", 0, 0, 0, 0, 667, 667, 667, 987, 987, 987, 987
   "slew repair, load_slew", 0, 0, 0, 0, 1134, 1132, 1163, 1284, 1284, 1284, 1289
   "slew repair, max_cap", 0, 0, 0, 0, 232, 232, 235, 235, 235, 235, 235
   "fanout and wire repair", 0, 0, 0, 0, 175, 175, 175, 172, 172, 172, 172
   "tie cells split by repair", 0, 0, 0, 0, 52, 52, 52, 52, 52, 52, 52
   "antenna diodes", 0, 0, 0, 0, 0, 0, 0, 18, 98, 98, 98
   "antenna repeaters", 0, 0, 0, 0, 0, 0, 0, 96, 148, 148, 148
   "tap cells", 0, 55629, 55629, 55629, 55629, 55629, 55629, 55629, 55629, 55629, 55629
   "standard cells", 78749, 134378, 158442, 158426, 160052, 162908, 165071, 171063, 171195, 171195, 171854
   "fill (left out)", 0, 0, 0, 0, 0, 0, 0, 0, 0, 359481, 359274

Area of each class in um2:

.. csv-table::
   :header: "Class", "synthesis", "1_3", "2_1", "2_2", "2_3", "3_1", "3_2", "4_1", "4_2", "4_3", "5_eco", "5_eco (mm2)"

   "logic, as synthesized", 1214616, 327998, 275146, 275086, 263124, 263124, 257889, 257628, 257628, 257628, 257628, 0.2576
   "logic, scan flop swapped in", 0, 1080735, 1081244, 1081244, 1082601, 1082601, 1083329, 1083708, 1083708, 1083708, 1083704, 1.0837
   "logic, resized", 0, 0, 48783, 48783, 66849, 66849, 75525, 74678, 74678, 74678, 74678, 0.0747
   "port buffers", 0, 0, 0, 0, 1268, 1268, 1453, 1476, 1476, 1476, 1476, 0.0015
   "clock tree", 0, 0, 0, 0, 0, 54156, 54161, 54161, 54161, 54161, 54161, 0.0542
   "hold buffers", 0, 0, 0, 0, 0, 0, 13623, 36412, 36412, 36412, 39118, 0.0391
   "setup repair, rebuffer", 0, 0, 158776, 158776, 164172, 164172, 169994, 175167, 175167, 175167, 175170, 0.1752
   "setup repair, rebuilt logic", 0, 0, 0, 0, 4389, 4389, 4432, 6088, 6088, 6088, 6088, 0.0061
   "slew repair, load_slew", 0, 0, 0, 0, 12198, 12148, 13021, 14127, 14127, 14127, 14165, 0.0142
   "slew repair, max_cap", 0, 0, 0, 0, 2009, 2009, 2086, 2086, 2086, 2086, 2086, 0.0021
   "fanout and wire repair", 0, 0, 0, 0, 1320, 1320, 1334, 1310, 1310, 1310, 1312, 0.0013
   "tie cells split by repair", 0, 0, 0, 0, 195, 195, 195, 195, 195, 195, 195, 0.0002
   "antenna diodes", 0, 0, 0, 0, 0, 0, 0, 45, 245, 245, 245, 0.0002
   "antenna repeaters", 0, 0, 0, 0, 0, 0, 0, 988, 1326, 1326, 1326, 0.0013
   "tap cells", 0, 69603, 69603, 69603, 69603, 69603, 69603, 69603, 69603, 69603, 69603, 0.0696
   "standard cells", 1214616, 1478337, 1633553, 1633493, 1667728, 1721834, 1746644, 1777674, 1778212, 1778212, 1780957, 1.7810
   "fill (left out)", 0, 0, 0, 0, 0, 0, 0, 0, 0, 2355119, 2352374, 2.3524

The growth of 566,341 um2 from synthesis to ``5_eco`` comes from these classes:

.. csv-table::
   :header: "Source", "Stage", "um2", "Share"

   "scan flops swapped in (31,026)", "1_3", 197087, "35 %"
   "setup repair buffers, rebuffer", "2_1 (158,776), later stages", 175171, "31 %"
   "tap cells", "1_1", 69603, "12 %"
   "clock tree", "3_1", 54161, "10 %"
   "hold buffers", "3_2, 4_1, 5_eco", 39118, "7 %"
   "resized logic, net of the synthesized sizes", "2_1 onwards", 24885, "4 %"
   "slew, load, fanout and wire repair", "2_3 onwards", 17563, "3 %"
   "rebuilt logic", "2_3, 4_1", 6088, "1 %"
   "antenna diodes and repeaters, port buffers, ties", "2_3 onwards", 3243, "1 %"
   "synthesized cells removed by repair (1,721)", "2_1 onwards", -20577, "-4 %"

The clock walk reaches 23,051 clocked cells on clk with 1,929 tree cells, 7,230 on
clk_h with 842, and 765 on clk_q with 85. Two more buffers carry tree names
(``clk_divider_fanout``) but sit on the divider's data loads, and are counted
with the tree.

Hold buffers
------------

The final layout holds 7,421 hold buffers of 39,118 um2, 26 of them setup repair
buffers that hold repair resized into delay cells. In shift mode every tree
carries clk, so there the pair names the trees. Output ports are timed in both
modes.

.. csv-table::
   :header: "Launch", "Capture", "Mode", "3_2", "4_1", "5_eco", "Total", "um2"

   clk, clk, shift, 628, 2370, 353, 3351, 15200
   clk, clk, func, 86, 1368, 41, 1495, 6206
   clk_h, clk_h_out, both, 435, 462, 10, 907, 6510
   clk_h, clk, shift, 378, 303, 0, 681, 5418
   clk, clk_h, func, 134, 43, 99, 276, 1708
   clk, clk_h, shift, 62, 50, 77, 189, 990
   clk_h, clk_h, shift, 22, 63, 26, 111, 465
   clk_h, clk, func, 47, 50, 1, 98, 627
   clk_h, clk_h, func, 7, 66, 1, 74, 579
   clk_q, clk_h, shift, 20, 23, 1, 44, 245
   clk_q, clk, shift, 29, 11, 0, 40, 363
   clk, clk_q, func, 11, 13, 16, 40, 166
   mixed, mixed, , 9, 22, 1, 32, 213
   clk, clk, both, 3, 26, 1, 30, 136
   "other pairs", "", "", 16, 9, 28, 53, 292
   all, "", "", 1887, 4879, 655, 7421, 39118

Three in five buffers (4,437) sit on scan hops, from a flop's output to the next
flop's SCD, and clk to clk in functional mode comes next. Pairs with a divided
tree on one side take 1,638, and 907 stand on the AXI outputs, where the
forwarded clock captures.

Two corners in one session
--------------------------

At the fast corner the two sessions agree exactly. The flow's session keeps the
fast corner's own latency up to the divider, so the divided clocks show no slow
latency there.

.. csv-table:: Clock latency at the fast corner, rise, ns (both sessions alike)
   :header: "Clock", "Source latency", "Latency at the registers"

   clk, "0", "0.256 to 1.831"
   clk_h, "0.617 to 0.682", "1.463 to 1.792"
   clk_q, "0.613 to 0.678", "1.483 to 1.703"

In the flow's session the slow scene gives clk_h a source latency of 1.682 to
1.859 ns, its own. Functional hold at the fast corner on ``3_1_clock_tree`` is the
same in both sessions, endpoint for endpoint:

.. csv-table:: Functional mode, fast corner, endpoints under 0.1 ns of hold slack
   :header: "Launch", "Capture", "Under 0.1 ns", "Missed", "Worst (ns)", "Total (ns)"

   clk, clk, 813, 106, -0.044, -2.027
   clk, clk_h, 247, 8, -0.008, -0.033
   clk, clk_q, 10, 0, 0.080, 0
   clk_h, clk, 183, 13, -0.043, -0.260
   clk_h, clk_h, 29, 1, -0.016, -0.016
   clk_h, clk_h_out, 5, 0, 0.084, 0
   clk_h_out, clk_h, 1, 0, 0.092, 0
   clk_q, clk, 6, 1, -0.004, -0.004
   clk_q, clk_h, 27, 0, 0.006, 0
   clk_q, clk_q, 3, 0, 0.092, 0

So the divided clocks gave the flow no hold misses of their own on this layout.
Of the four modes and corners, the sessions differ only in shift mode at the slow
corner, and there only at ports:

.. csv-table:: Endpoints under 0.1 ns of hold slack on 3_1_clock_tree
   :header: "Mode, corner", "Alone", "Flow session", "Flow session only", "Alone only"

   "func, fast", "1,324 (129 missed)", "1,324 (129 missed)", 0, 0
   "func, slow", "1 (1 missed)", "1 (1 missed)", 0, 0
   "shift, fast", "1,754 (856 missed)", "1,754 (856 missed)", 0, 0
   "shift, slow", "330 (228 missed)", "473 (294 missed)", "266 (176 missed)", "123 (110 missed)"

The 207 endpoints that both sessions list have the same slack. The 266 seen only
by the flow are AXI outputs (worst -0.395 ns at ``m_axi_rd_arvalid``). Of the 123
seen only alone, 122 are stream inputs into ``u_ingress`` (worst -0.465 ns) and
one is a scan input. The cause
is the port budgets of the SDC, which are set against the register that lies
nearest the mean clock arrival. The flow reads both SDCs before it defines any
scene, with the fast library's delays in force, so its slow scenes keep the
register picked at the fast corner. Tracing ``set_input_delay`` showed it:

.. csv-table:: Reference pin of the port budgets
   :header: "Mode", "Flow session", "Alone, fast", "Alone, slow"

   func, "u_fifo.entry[1070] of lane 0", "u_fifo.entry[1070] of lane 0", "u_splitter.burst_len[0] of lane 0"
   shift, "u_fifo.entry[2137] of lane 0", "u_fifo.entry[2137] of lane 0", "u_hole_map/pk_ready"

At the slow corner in shift mode the clocks of the two registers arrive 0.7 ns
apart (4.39 and 3.66 ns, late), and the budgets of every port move with them. The
final layout holds 646 hold buffers (4,720 um2) in front of the 266 ends that only
the flow sees, and 33 in front of the 123 that it does not see. On full4,
sign-off found 1.418 ns of output hold slack in shift mode at the slow corner.

What is larger than its cause
-----------------------------

Hold padding. After global routing the repair found 265 endpoints under the
margin, all with positive slack, and put in 4,851 buffers on some 3,000
endpoints. The ECO stage found none under its margin and put in 654 buffers on some 600
endpoints. Both times the repair also padded endpoints that met the margin
narrowly, against coupling and variation, on top of the 0.1 and 0.05 ns that the
flow asks for. Sign-off then found every hold path 0.128 ns clear.

.. code-block:: none

   global route: Found 265 endpoints with hold violations.
                 final | 2586 | 4851 | 0 | +0.5% | 0.121 | 0.000
                 Inserted 4851 hold buffers.
   eco:          No hold violations found.
                 Inserted 654 hold buffers.

Buffers from timing-driven global placement. The placer's first repair, at an
overflow of 0.36 with ideal clocks, added 162,442 um2 (+11.65 %), and 25,140
rebuffer cells stood in ``2_1_global_place``. Synthesis left the buffering of 489
high-fanout nets to layout, which explains part of them:

.. csv-table:: Rebuffer cells in 2_1_global_place, by the loads of the net they buffer
   :header: "Net", "Nets", "Loads", "Buffers"

   scan_en, 1, "31,031", "2,784"
   "200 loads or more", 45, "21,211", "2,166"
   "32 to 199", 664, "57,010", "7,597"
   "8 to 31", 960, "15,067", "1,939"
   "under 8", "7,678", "15,507", "10,654"

The 10,654 buffers on nets of under eight loads (4,946 of them inverters) buffer
wires that were long only in the unfinished placement. The repair also started
the reset trees, with 657 cells behind the bypass muxes of the clk and clk_h
resets. With this repair off (trials below), the shift-mode recovery path from
por_n, which missed by 1.365 ns at sign-off, met with 1.1 ns to spare, so the
early reset buffering is the likely cause of that miss.

AXI outputs. 646 of the 907 hold buffers there answer misses that only the flow's
session sees (above).

The scan swap (0.197 mm2 for 31,026 flops), the taps and the clock tree are as
their causes need. The tree's size follows from the inverter list and the leaf
clusters chosen for insertion delay (``layout_01_tree_depth.rst``).

Trials
------

* Hold padding off. From full4's ``3_2_clock_repair``, global route, detailed
  route, fill and ECO ran with the repair's padding of ends that already meet the
  margin turned off. Global route then put in 134 hold buffers, the ECO none.
* Placement repair off. From full4's ``1_3_scan_swap``, global placement ran
  with ``-keep_resize_below_overflow 0``, so that it buffers and sizes nothing,
  and every later stage as committed. Detailed placement then built the trees
  (13,362 buffers from its design repair, 11,685 from its setup repair).
* Both, from the second trial's ``3_2_clock_repair`` on.

.. csv-table:: Final layouts, sign-off slack check
   :header: "", "full4", "Hold padding off", "Placement repair off", "Both"

   "standard cells (um2)", "1,780,957", "1,756,251", "1,736,845", "1,715,931"
   "cell area without taps (mm2)", 1.7114, 1.6866, 1.6672, 1.6463
   "hold buffers", "7,421", "2,041", "6,140", "1,755"
   "hold buffers (um2)", "39,118", "14,364", "31,979", "11,241"
   "rebuffer cells", "25,718", "25,727", "12,696", "12,696"
   "load_slew cells", "1,289", "1,292", "8,520", "8,521"
   "worst setup or recovery (ns)", -1.365, -1.355, 0.387, 0.335
   "recovery, shift, slow (ns)", -1.365, -1.355, 1.107, 1.042
   "worst hold (ns)", 0.128, 0.034, 0.078, 0.060

With both changes the layout is 65,026 um2 smaller (3.7 %), every slack item of
sign-off passes, and the pending row for the shift recovery path is left with
nothing to cover. The worst hold path of the hold trial is a stream input into
``u_ingress`` in shift mode at the fast corner, one of the ports whose budget the
flow's session sets differently.

Changes and result
------------------

Two of the three changes went into the flow (commits 6cd18e1 and 0641e22):

* ``flow/global_place.tcl`` runs ``global_placement`` with
  ``-keep_resize_below_overflow 0``, so detailed placement buffers and sizes on
  a finished placement.
* Hold repair at global route and in the ECO takes ``-hold_missed_only`` from
  ``tools/pnr.mk``, so it pads only ends under the margin.

Port budgets per corner were not tried, and the AXI output buffers that come
from them stay.

We ran ``scripts/area_breakdown.tcl`` on the stage databases of the layout of
the whole sign-off run (``signoff_03_closure.rst``, commit 4eb8616). That layout
also holds the reset trees of ``closure_02``, which are the class "other" below
(1,870 buffers and inverters). The synthesized netlist there has 78,438 cells
of 1.205 mm2.

.. csv-table:: Final layouts by class
   :header: "Class", "full4 cells", "full4 um2", "closure cells", "closure um2"

   "logic, as synthesized", 38570, 257628, 38511, 257727
   "logic, scan flop swapped in", 31026, 1083704, 31026, 1077828
   "logic, resized", 7432, 74678, 7507, 72756
   "port buffers", 219, 1476, 234, 1583
   "clock tree", 2858, 54161, 2509, 54972
   "hold buffers", 7421, 39118, 2485, 15753
   "setup repair, rebuffer", 25718, 175170, 13760, 95298
   "setup repair, rebuilt logic", 987, 6088, 1192, 7611
   "slew repair, load_slew", 1289, 14165, 8149, 64080
   "slew repair, max_cap and fanout", 407, 3398, 248, 2110
   "antenna diodes and repeaters", 246, 1571, 264, 1503
   "reset trees (other)", 0, 0, 1870, 34547
   "tap cells", 55629, 69603, 55629, 69603
   "standard cells", 171854, 1780957, 163436, 1755564

Without taps, the cell area falls from 1.711 to 1.686 mm2, though the reset
trees add 0.035 mm2. Hold buffers fall from 7,421 to 2,485 (39,118 to
15,753 um2), and setup rebuffering from 175,170 to 95,298 um2, of which detailed
placement's slew repair takes back about 50,000 um2 as ``load_slew`` cells.

.. csv-table:: Hold buffers of the closure layout by clock pair (largest)
   :header: "Launch", "Capture", "Mode", "Buffers", "um2"

   clk, clk, shift, 1013, 5105
   clk_h, clk, shift, 553, 5233
   clk, clk, func, 424, 2126
   clk, clk_h, func, 136, 1015
   clk, clk_h, shift, 61, 287
   clk_h, clk_h, func, 53, 402
   clk_h, clk_h, shift, 50, 212
   clk, clk_h, both, 49, 424
   clk_h, clk_h_out, both, 29, 165

The AXI-output pair (clk_h to clk_h_out) fell from 907 buffers to 29, since the
repair no longer pads ends that meet the margin. Scan hops (shift) still take
most of the rest.

Not checked
-----------

* Only the slack check of sign-off ran on the trials. Electrical rules, routing,
  DRC, LVS, antennas and the equivalence of the trial layouts are unchecked, and
  none of them is kept. The closure layout has the whole sign-off run.
* The session comparison and the stage-by-stage table were not repeated on the
  closure layout.
* The comparison of sessions ran on ``3_1_clock_tree`` at placement estimates. The
  hold misses that routed wires add later were not split by session.
* A hold buffer's clock pair comes from the nearest registers, through any logic.
  32 buffers reach registers of two trees and are listed as mixed.
