Power and area breakdown of release 1.1
=======================================

Release 1.1 is the layout of run full15 (commit 6edae7d). Sign-off puts its power
at 354.44 mW at the tt corner with the workload's activity and its own extraction,
which is 284.44 mW of per-instance power and 5 mW for each of the 14 SRAMs. Its
cell area is 1.70712 mm2 without taps. Before recovering power and area we split
both by class and by unit, and ranked the candidate changes by what the tables say
each would save.

What was run
------------

* The clock walk and area classes of ``scripts/area_breakdown.tcl`` on
  ``build/pnr/5_eco.odb`` of full15, with its synthesized netlist and its
  ``flow/settings.tcl``, in the layout tool. ``scripts/clock_tree_table.tcl`` sources the
  area script and writes two tables: every tree cell and
  clocked cell with its domain, level and gate, and every cell with its area class
  and, for cells that layout added at the top, the nearest hierarchical load. The
  lane FIFO's read logic has no name after synthesis, so a cell counts as FIFO
  logic when all its inputs come from FIFO registers or FIFO logic.
* ``scripts/power_breakdown.py`` on sign-off's ``power/instances.tsv`` and
  ``power/clocks.log`` of full15, with those two tables, sign-off's
  ``activity/activity.tcl`` and the area script's hold table.

.. code-block:: none

   env AREA_SCRIPT=scripts/area_breakdown.tcl AREA_LAYOUT=$F/build/pnr/5_eco.odb \
     AREA_NETLIST=$F/build/synth/oswego_zcp.v AREA_SETTINGS=$F/flow/settings.tcl \
     AREA_REPORT=area_full15.txt AREA_TABLE=area_full15.tsv AREA_HOLD_TABLE=hold_full15.tsv \
     TREE_TABLE=tree_full15.tsv CELL_TABLE=cells_full15.tsv $LAYPNR -exit scripts/clock_tree_table.tcl
   python3 scripts/power_breakdown.py breakdown_full15.rst \
     --power $S/power/instances.tsv --clocks $S/power/clocks.log --tree tree_full15.tsv \
     --cells cells_full15.tsv --activity $S/activity/activity.tcl --hold hold_full15.tsv

``$F`` is full15's folder, ``$S`` its ``build/signoff/full`` and ``$LAYPNR`` the
layout tool of ``tools/pnr.mk``. The script stops
with exit 1 on a missing file, a line it cannot parse and an instance it cannot
class. It refused a copy of ``instances.tsv`` cut at 20 MB (``355792: 3 columns,
6 expected``), a row of four columns, a ``clocks.log`` without its closing line and
a tree table without ``u_parser`` (``register u_parser/at_first$_DFFE_PN1P_ is
reached by no clock walk``).

Power by class
--------------

.. csv-table:: full15, sign-off power at tt with the workload's activity (mW)
   :header: "Class", "Cells", "Internal", "Switching", "Leakage", "Total"

   "registers", 31028, 143.66, 2.24, 0.00, 145.89
   "of which clock pins (estimate)", "", 131.05, "", "", 131.05
   "clock tree, clk", 1520, 7.49, 44.02, 0.00, 51.51
   "clock tree, clk_h", 709, 2.73, 12.77, 0.00, 15.49
   "clock tree, clk_q", 72, 0.15, 0.69, 0.00, 0.84
   "logic", 46432, 2.60, 3.55, 0.00, 6.15
   "setup repair buffers", 11748, 1.78, 14.86, 0.00, 16.64
   "slew and fanout repair", 12331, 3.29, 11.32, 0.00, 14.61
   "hold buffers", 2241, 0.23, 0.08, 0.00, 0.31
   "port, antenna and divider buffers, reset trees", 2488, 0.23, 0.60, 0.00, 0.83
   "SRAMs (Liberty)", 14, 31.93, 0.10, 0.15, 32.18
   "table total", "", 194.07, 90.22, 0.15, 284.44
   "SRAM adder of sign-off", "", "", "", "", 70.00
   "sign-off total", "", "", "", "", 354.44

Registers and the clock tree take 213.7 mW, 60 % of the total, and almost all of it
is clock. A register's switching power is that of its Q net, and the power that
charges the register clock pins is the switching of the tree's leaf nets, so it
is counted in the tree. Leakage is under 0.2 mW at 25 C.

The clock-pin share was taken from the flops whose D, Q, SCD, DE and SCE pins
toggle at less than a thousandth of their clock. Their internal power is the
clock pin's, and divided by their clock rate it gives an energy per cycle for
each master. That energy times each flop's own clock rate (gated clocks included)
is its clock-pin power. For every master the median and the least energy of its
quiet flops agree within 0.3 %:

.. csv-table:: Clock-pin energy and register internal power by master
   :header: "Master", "Flops", "fJ per cycle", "Internal (mW)", "Clock pins (mW)"

   sedfxtp_1, 22316, 49.3, 114.67, 103.18
   sdfrtp_1, 4669, 47.2, 12.80, 12.72
   sdfxtp_1, 2070, 39.8, 7.63, 7.36
   "sedfxtp_2, _4", 863, "49.1, 49.3", 4.62, 3.93
   "sdfrtp_2, _4", 745, 47.2, 2.59, 2.55
   "sdfxtp_2, _4", 348, 39.8, 1.29, 1.25
   "sdfstp_*, dfrtp_1", 17, "41.4 to 51.2", 0.06, 0.06

The two dfrtp_1 flops of the divider have no quiet sample, so the least energy of
the two stands in, which bounds them from above.

Clock tree
----------

The walk starts at the clk port and at the two mux outputs, and counts a cell's
level from its root, a clock gate being one level. Cells below a gate keep the
domain of the gate's input clock.

.. csv-table:: Clock tree by domain and level (mW)
   :header: "Domain", "Levels", "Cells", "Internal", "Switching", "Total"

   clk, "1 to 11 (trunk, roots, 3 gates, balance cells)", 66, 0.39, 3.15, 3.54
   clk, 12, 111, 0.45, 7.42, 7.87
   clk, 13, 593, 3.00, 16.07, 19.07
   clk, 14, 545, 2.60, 10.47, 13.07
   clk, "15 to 18", 205, 1.05, 6.91, 7.96
   clk_h, "0 to 5 (mux, taps, 1 gate)", 148, 0.63, 4.34, 4.97
   clk_h, "6 to 8", 225, 0.93, 3.69, 4.62
   clk_h, "9 to 11", 336, 1.17, 4.74, 5.91
   clk_q, "0 to 9", 72, 0.15, 0.69, 0.84

Every level is listed in ``breakdown_full15.rst``. Two gated subtrees stand out:
the cells below the two lane gates (1,193 cells) take 40.80 mW, and the ungated
part of clk takes 10.70 mW.

.. csv-table:: Clocked cells by domain and gate
   :header: "Domain", "Gate", "Cells", "Tree below the gate (mW)"

   clk, none, 3770, 10.70
   clk, "g_lane[0].u_lane/u_clock_gate", 9393, 20.39
   clk, "g_lane[1].u_lane/u_clock_gate", 9393, 20.41
   clk, "u_config/u_register_gate", 492, 0.00
   clk_h, none (with the 14 SRAMs), 6842, 15.49
   clk_h, "u_hole_map/u_scan_gate", 387, 0.00
   clk_q, none, 765, 0.84

The lane gates are open 90 % of the cycles in the workload (GCLK at 100.6 MHz).
Each lane gate clocks its 7,008 FIFO entries and 2,385 other lane registers.

Power by unit
-------------

Cells that layout added at the top (repair, hold and port buffers) are counted in
the unit of their nearest load. The tree above the units' own gates is a row of
its own.

.. csv-table:: Power by unit (mW)
   :header: "Unit", "Registers", "Clock tree", "Logic", "Layout cells", "SRAMs", "Total"

   "g_lane[1].u_lane/u_fifo", 38.86, 0, 1.43, 4.95, 0, 45.24
   "g_lane[0].u_lane/u_fifo", 38.89, 0, 1.59, 3.67, 0, 44.15
   "u_staging", 4.33, 0, 2.41, 4.67, 17.34, 28.75
   "g_lane[0].u_lane, rest", 12.92, 0.04, 2.27, 2.51, 0, 17.74
   "u_xlate_cache", 7.84, 0, 0.23, 0.20, 8.62, 16.89
   "g_lane[1].u_lane, rest", 12.88, 0.05, 2.14, 1.52, 0, 16.60
   "u_parser", 13.55, 0, 1.74, 0.91, 0, 16.20
   "u_hole_map", 5.36, 0, 0.16, 0.41, 6.22, 12.15
   "u_write_master", 6.41, 0, 0.30, 1.22, 0, 7.93
   "u_ingress", 2.23, 0, 2.07, 3.45, 0, 7.75
   "u_config", 1.52, 0, 0, 0, 0, 1.52
   "u_event_port", 0.96, 0, 0, 0, 0, 0.96
   "u_clock_reset", 0.16, 0.02, 0.15, 0.03, 0, 0.36
   "top level", 0, 0, 0, 0.50, 0, 0.50
   "clock trees", 0, 67.72, 0, 0, 0, 67.72

The two lane FIFOs take 89.4 mW in their own cells and most of the 40.8 mW of the
lane subtrees, so about a third of the chip's power clocks the beat buffers.

Area
----

.. csv-table:: Area by class, 5_eco of full15 (um2)
   :header: "Class", "Cells", "Area"

   "logic, as synthesized", 38110, 256476
   "logic, scan flop swapped in", 31026, 1078417
   "logic, resized", 8280, 83167
   "clock tree", 2297, 47427
   "hold buffers", 2241, 12676
   "setup repair, rebuffer", 10884, 87650
   "setup repair, rebuilt logic", 864, 4838
   "slew repair, load_slew", 12033, 101406
   "slew repair, max_cap, fanout and wire", 298, 2567
   "port buffers", 717, 3332
   "reset trees", 1500, 27481
   "antenna diodes and repeaters, ties", 319, 1684
   "tap cells", 55629, 69603
   "standard cells", 164198, 1776725
   "standard cells without taps", 108569, 1707122

Without taps the sum is 1,707,122 um2, which is sign-off's 1.70712e6 to the last
digit. Fill (2,356,605 um2) and the SRAMs (2,857,628 um2) are left out of both.
The clock-tree class holds the two divider fanout buffers as well, which sign-off
does not group with the clocks.

.. csv-table:: Flop masters
   :header: "Master", "Flops", "Lane FIFO entries", "um2 each", "um2", "mW"

   sedfxtp_1, 22316, 13923, 36.28, 809732, 115.93
   sedfxtp_2, 431, 87, 37.54, 16178, 2.54
   sedfxtp_4, 432, 6, 40.04, 17297, 2.64
   sdfrtp_1, 4669, 0, 31.28, 146046, 12.87
   sdfrtp_2, 597, 0, 32.53, 19421, 2.10
   sdfrtp_4, 148, 0, 35.03, 5185, 0.55
   sdfxtp_1, 2070, 0, 26.28, 54390, 7.86
   sdfxtp_2, 317, 0, 27.53, 8726, 1.26
   sdfxtp_4, 31, 0, 30.03, 931, 0.09
   sdfstp_1, 13, 0, 33.78, 439, 0.04
   "sdfstp_2, sdfstp_4", 2, 0, "35.03, 37.54", 73, 0.01
   dfrtp_1, 2, 0, 25.02, 50, 0.02
   all, 31028, 14016, "", 1078468, 145.89

Flops are 63 % of the cell area without taps, and the 14,016 FIFO entries alone
are 30 %.

.. csv-table:: Standard-cell area by unit (um2, taps left out)
   :header: "Unit", "Registers", "Logic", "Setup repair", "Slew repair", "Hold", "Clock tree", "Reset trees", "Other", "Total"

   "g_lane[0].u_lane/u_fifo", 254940, 43891, 14603, 14027, 734, 0, 45, 30, 328270
   "g_lane[1].u_lane/u_fifo", 254917, 44725, 11869, 16425, 196, 0, 45, 41, 328219
   "u_xlate_cache", 95889, 60987, 9136, 13556, 2480, 0, 6106, 464, 188618
   "g_lane[0].u_lane, rest", 83202, 41505, 15745, 13293, 2856, 50, 2082, 64, 158797
   "g_lane[1].u_lane, rest", 82881, 41217, 12747, 11834, 1345, 60, 2310, 45, 152439
   "u_hole_map", 75245, 39214, 3128, 7010, 738, 23, 10260, 11, 135629
   "u_parser", 74680, 18255, 3308, 5877, 412, 0, 708, 75, 103315
   "u_write_master", 67717, 14732, 4524, 6462, 905, 0, 898, 128, 95366
   "u_staging", 28579, 11078, 11074, 6360, 1199, 0, 133, 101, 58524
   "clock trees", 0, 0, 0, 0, 0, 47342, 0, 0, 47342
   "u_event_port", 23583, 13084, 990, 2021, 374, 0, 871, 4, 40926
   "u_config", 24729, 8965, 856, 2013, 364, 34, 3849, 11, 40820
   "u_ingress", 10825, 1510, 2461, 2581, 205, 0, 155, 1061, 18799
   "top level", 0, 83, 1431, 1478, 826, 0, 0, 2741, 6559
   "u_clock_reset", 1280, 415, 616, 1037, 41, 39, 20, 51, 3500

Candidates
----------

.. csv-table:: Candidate changes, ranked by power
   :header: "", "Change", "Saves (mW)", "Saves (um2)"

   a, "gate each lane FIFO entry, entries become sdfxtp", "about 99", "about 138,000"
   b, "gate the other enable banks per unit", "about 30", "about 90,000"
   e, "clock tree, apart from (a)", "10.4 at most", "47,427 at most"
   c, "setup repair buffers at placement", "1.8 at most", "92,489 at most"
   d, "shift-mode hold buffers", 0.22, "8,690"

(a) The 14,016 entries spend 69.5 mW on their clock pins today, and behind a gate
each entry clocks only on the cycles it is written. With the entries' DE activity as
the write rate, their clock pins fall to 0.53 mW. The 96 new gates cost 27.5 fJ a
cycle each on the ungated clock (the closed gate of ``u_config``), 0.30 mW in all.
The lane subtrees' 40.8 mW is split by sinks, so 30.4 mW belongs to the entries and
falls with their clock rate. This gives 68.9 + 30.2 - 0.3, about 99 mW. Each entry
loses 10.01 um2 going from sedfxtp to sdfxtp (140,295 um2), and 96 sdlclkp_4 add
2,162 um2. The D pins' internal power (about 4 mW a lane) and the read logic are
taken as unchanged, and so is the tree's area.

(b) The other 9,163 enable flops were grouped into banks by the activity of their
DE pin, and banks of eight or more were gated. A gated bank clocks with the duty of
its enable, at the sdfxtp energy, plus one closed gate. This saves 30.1 mW
(u_parser 7.1, each lane's rest 7.0, u_write_master 3.4, u_xlate_cache 3.0, the
others under 1 each). The 9,145 flops in such banks give 91,538 um2, less at least
60 gates (1,351 um2). Two enables with the same activity are taken as one bank, so
the gate count is a lower bound. The leaf nets that the gated banks no longer
toggle are not counted, so the saving is conservative.

(c) The setup repair buffers (rebuffer and rebuilt logic) carry 16.6 mW, but 14.9
mW of it is the switching of the nets they drive, whose loads stay when a buffer
goes. Their internal power, 1.8 mW, bounds the saving, and their area, 92,489 um2,
bounds the area. How many of them placement could do without needs a trial.

(d) 1,555 hold buffers sit on scan hops and are needed only in shift. They toggle
with the flops' outputs in functional mode, 0.22 mW, and take 8,690 um2.

(e) The tree's own internal power is 10.4 mW. The 57.5 mW of switching charges
the register clock pins and the leaf wires, which only gating removes, so resizing
or removing tree cells saves at most the internal power. Change (a) already takes
30.4 mW of the tree.

Not checked
-----------

* None of the candidates was built or signed off. Their savings come from the
  activity of the current workload, and change (a) and (b) change hold and setup
  around the new gates.
* The split of the lane subtrees between the FIFO entries and the rest is by sink
  count, not by the cells below each.
* A cell joins the lane FIFO only when all its inputs are FIFO cells, so the write
  enables (about 100 cells a lane) stay in the lane's rest.
