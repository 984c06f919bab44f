Recovery 04: the gated clk trees
================================

full16b missed the clk insertion limit (4.756 ns against 4.5 at ss with max
RC) and the skew limit (0.824 ns against 0.6), and three setup ends. We
rebuilt the flow of 9e8baa9 on a new machine (make route and make eco at eight
threads) and it gave the same ECO result as full16b: setup -0.283 ns on the
layout tool's extraction, hold +0.081 ns, and six slew misses over both modes
on three pins of one reset net.

Where the time goes
-------------------

We timed every clk gate's branch at placement and again on the routes, read
with the ECO's extraction at max RC, and split the growth into the part above
the gate's clock pin, the gate, and the part below.

.. csv-table:: Growth from placement to routes, flow of 9e8baa9, mean per gate (ns)
   :header: "Gates", "Count", "Above the gate", "Gate", "Below the gate", "Latest leaf, routed"

   "lane 0 beat buffer", 192, 0.423, 0.031, 0.073, 4.585
   "lane 1 beat buffer", 192, 0.264, 0.024, 0.061, 4.293
   "lane 0, other", 10, 0.296, 0.020, 0.084, 4.414
   "parser", 15, 0.254, 0.011, 0.111, 4.465
   "register bank", 23, 0.256, 0.013, 0.038, 4.187

Most of the growth is above the gates, in the tree builder's tree from a root
buffer to the 444 gate pins. Its path to lane 0's beat buffer gates ran an
``inv_16`` into 0.40 pF (1,529 um routed, about 1,050 um estimated) at 0.54 ns
of slew, and the ``clkinv_8`` behind it took 0.65 ns. Below the gate, a
quarter entry's 36 registers, spread over up to 1 mm of lane 0, had a tree of
four levels and 1.15 ns.

Lane 1's final-word gate missed for another reason. A gate's clock pin
arrives about 2 ns before its registers, and that gate's enable starts at a
clk_h register (``write_ptr``) at 4.4 ns, so the delay cells behind the gate
were time taken from the enable. Before
the ECO, 99 ends missed setup (worst -0.409 ns).

What changed
------------

* The gates hang on a tap star from the trunk, like the divided clocks, and
  the tree builder grows the short trees from the star's taps to the gates.
  The root buffer that gathered them is taken out once the star stands
  (0.27 ns).
* A gate with up to 24 groups of registers (up to 12 registers within 150 um
  each) drives a ``clkbuf_16`` beside it and a ``clkbuf_8`` at each group.
  The lane gates and other large banks keep the builder's tree.
* The delay cells that balance a gated branch go ahead of the gate's clock
  pin rather than behind its output.
* The tree builder ignores the time behind its taps
  (``-no_insertion_delay``), since the balance step sets it.
* The clk target goes from 3.92 to 3.85 ns.

Trials
------

All trials ran at eight threads. The first two took the placement of the
9e8baa9 flow, the others their own from the same netlist. Routes were read
with sign-off's extraction at max RC, before any ECO.

.. csv-table::
   :header: "Trial", "Change", "clk first", "clk last", "Skew", "Setup ends short"

   "9e8baa9", "builder's tree to the gates, builder's trees below", "", 4.585, "", "99, worst -0.409"
   "t4", "star and flat gate trees, delay cells behind the gates", "", 4.555, "", ""
   "t5", "as t4, delay cells ahead of the gates", 3.892, 4.595, 0.703, "16, worst -0.264"
   "b9", "gates moved among their registers, taps of 24 gates without builder trees, trunk buffers by 400 um", 3.732, 4.680, 0.948, ""
   "b10", "as b9, up to 48 groups flat, three levels, root buffer out", 3.938, 4.718, 0.780, ""

In b10 the flat trees of the widest banks (parser decode and skid, ingress
entries, lane dispatch, over 1.6 mm) took 0.35 to 0.6 ns more below the gate
once routed than at placement, more than the builder's trees of t5. We kept
t5's structure and took the root buffer out, which moved the latest clk tap
before balancing from 3.869 to 3.639 ns at placement.

full17
------

full17 is ``make signoff THREADS=8`` on a clean checkout of 04993ed, the flow
above. Its routes before the ECO, read with sign-off's extraction:

.. code-block:: text

   clk         23046    3.863    4.555    4.500    0.692    0.600  FAIL insertion and skew
   clk first at g_lane[1].u_lane/cm_len[1]$_DFF_PN0_/CLK, last at g_lane[0].u_lane/u_fifo.entry[2993]$_DFF_P_/CLK

The clk window was 3.572 to 3.827 ns at placement after balancing, so the
trees grew 0.29 to 0.73 ns in routing, most of it (0.29 to 0.34 ns on the beat
buffer gates) above the gates, in the star's taps and the delay cells now
ahead of the gates. Lane 0's beat buffer is still the latest branch.

The ECO ran its six rounds. The first left 82 slew and capacitance misses and
setup at -0.512 ns (-0.698 ns for the 9e8baa9 flow), the last 12 misses and
-0.133 ns (-0.283 ns), with hold at +0.081 ns. Its final report on sign-off's
extraction lists these slew misses at ss:

.. code-block:: text

   reset_c_498/A                  0.75    0.81   -0.06 (VIOLATED)
   clk_gate_tree_426_leaf0/A      0.75    0.81   -0.06 (VIOLATED)
   reset_c_414/A                  0.75    0.80   -0.05 (VIOLATED)
   clk_gate_tree_231_leaf23/A     0.75    0.79   -0.04 (VIOLATED)

The two gate trees are the largest that were built flat, with 24 and more
than 8 groups. ``clk_gate_tree_231_trunk`` drives 24 leaf buffers over
1,814 um of route, 0.51 pF, at 0.78 ns of slew from its own output, so a
``clkbuf_16`` is too small for that many groups, and the repairs leave clock
cells alone.

Reset tree tops
---------------

The three slew misses were loads of one net, the top of the clk reset tree
(``reset_c_499_out``, six loads over 754 x 528 um, 2,069 um of route on met1
and met2 at double width). A reset tree net with several loads that spans
over 1 mm (four nets on this netlist) now takes the low rule at four times the
width. A first version applied it to every quiet net over 1 mm; repair copied
the rule onto its new buffers' nets, 99 nets carried it, and data pins in the
ingress and staging read up to 1.87 ns of slew before the ECO (0.86 ns
without the rule), so it was limited to the reset trees.

In full17 the four reset nets carried the wider rule and it did not mend the
slew. ``reset_c_499_out`` ran 2,028 um with 0.31 pF of wire, its
``buf_16`` driver's output read 0.58 ns, and the far loads 0.80 and 0.81 ns.
More width added capacitance as fast as it took resistance away.

A further trial, b12, dropped the wider rule, built flat trees only for gates
with up to 8 groups, and cut the reset trees' top fan-out from 6 to 3. Its
clk window before the ECO was 3.853 to 4.653 ns, with the ingress entries (now
under the builder's tree) latest, and the ECO's first round left setup at
-1.402 ns with 54 slew and capacitance misses. It was stopped there, and the
flow stays as in 04993ed.

Whole sign-off of full17
------------------------

``make signoff`` gave SIGNOFF FAIL, with 25 checks passed, rtl failed, and
slack and electrical open on their ``signoff/pending`` rows:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 296 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   OPEN  electrical   17 of 19 items passed, 3559 s
           fail slew/func/ss_100C_1v60: 69 pins over; worst reset_c_498/A 0.8102 ns (at most 0.75), clk_gate_tree_426_leaf0/A 0.8057 ns
   OPEN  slack        44 of 45 items passed, 3562 s
           fail setup/func/ss_100C_1v60: -0.028328 ns, g_lane[1].u_lane/u_splitter.burst_vaddr[15]$_DFFE_PP_/Q to g_lane[1].u_lane/burst_rem[8]$_DFFE_PN0P_/D; 4 of 69241 endpoints miss
   SIGNOFF FAIL oswego_zcp (not signed off): 25 passed; failed: rtl; open: slack, electrical

Every other check passed, the first whole pass of a 1.2 layout through them:
design, size, structure, equiv, placement, coverage, crossings, lvs, drc,
antenna, grid, macros, bench, parasitics, corners, power, exceptions, clocks,
constrained, sdc, ir, routing, gatesim, mutants and goals. The lock check was
not applicable in the clean checkout, which has no locked copy beside it.

The rtl failure is new in 1.2. The check's reader elaborates the register
arrays that sit behind clock gates (among them the parser's packet store and
slot arrays, eleven in all) as Yosys memories with a write port for each
gated clock, and has no model for them. The same cells stop the mutant draw's
equivalence step (``recovery_02_gating.rst``). The arrays have to be written
as plain registers in the RTL; that was not done in this pass.

The routing check ran with nothing large beside it at two jobs. The peak
memory of each check, sampled every 5 s by ``scripts/peak_memory.py``:

.. csv-table::
   :header: "Check", "Process", "Peak (GB)"

   "routing", "openroad", 25.87
   "drc", "klayout", 6.10
   "timing", "openroad", 4.98
   "lvs", "magic", 4.98
   "activity", "cc1plus", 4.06
   "gatesim", "cc1plus", 3.09
   "power", "openroad", 2.10

Figures of full17 from the sign-off run: ``power_mw`` 239.06 (229.8 for
full16; the gate trees and the delay cells ahead of the gates add clock
power), ``cell_area_um2`` 1.5108e6, setup -0.028 ns, hold +0.050 ns, IR drop
0.66% on VDD and 0.63% on VSS, wire length 7.006e6 um. Both goals pass.

The own checks, run by name after the failing sign-off on its extraction:

.. csv-table::
   :header: "Check", "ss, max RC", "ff, min RC"

   "clock report", "FAIL: clk 3.875 to 4.605 ns, skew 0.730 (clk_h 0.497, clk_q 0.197)", "pass: clk 1.480 to 1.748 ns"
   "crossing report", "FAIL: clk to clk_h 0.638 ns, clk_h to clk -0.615 ns, 258 of 7,603 pairs over 0.6", "pass"
   "reset-assertion report", "pass", "pass"
   "coupling report", "FAIL: 2 scan_en nets over 0.33, worst 0.334", "FAIL: 3 scan_en nets over 0.33, worst 0.387"

Against full16b, clk's insertion fell from 4.756 to 4.605 ns and its skew
from 0.824 to 0.730 ns, setup from -0.175 to -0.028 ns, and the quiet nets
over 0.33 from four and five to two and three, with no reset net among them.
The crossing report now fails at ss. The clk target of 3.85 ns put the early
lane registers (``u_lane_phase``) up to 0.64 ns before the staging word's
clk_h registers, as the target trials of ``recovery_02_gating.rst`` had shown
at placement for targets under 3.92 ns.

Gated arrays in the RTL
-----------------------

Ten unpacked arrays load element by element under gates of their own: the
ingress entries, the parser's seven slot arrays and its packet store, and the
lanes' translated page numbers. The rtl check's reader elaborated each as a
memory with a write port for each gated clock. They are now packed arrays,
as the beat buffer's entries already were, with the same registers and
reads. On the synthesized netlist of that RTL (75,741 cells against 75,727),
``signoff run --only rtl`` passed all its items and failed only on the
pending row that no longer had a miss under it, which was then removed:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 343 s
           fail pending/run: nothing fails under the pending row oswego_zcp:rtl:run: remove the row

The lock, design, bench, coverage and mutant checks passed on it (commit
9c12a67). With the memories gone, the draw's prover works again: it proved
survivors 9, 19, 103 and 109 of the earlier draw equivalent, as the scratch
proofs of ``recovery_02_gating.rst`` had, and drew others in their place.
The draws now catch 27 of 30 over all modules and 19 of 20 in control logic.
The survivors are 2 and 25 as before, and two new ones, whose reasons were
worked out later (31 is a bench miss, 111 is equivalent; see the table in
``recovery_02_gating.rst``):

.. code-block:: text

   survivor 31 (all): rtl/zcp_lane.sv:1211: u_clock_reset.u_reset_h.u_bypass.rst_n stuck at 1 in 'hs_valid <= 1'b0;', in the logic of g_lane[0].u_lane.hs_valid
   survivor 111 (control): rtl/zcp_lane.sv:222: '!abandon' stuck at 1, in the logic of g_lane[0].u_lane.fifo_push

No layout of this RTL was made, so full17's figures are those of 04993ed.

Not done
--------

* No release run: the layout is not signed off.
* The clk trees still grow 0.3 to 0.7 ns from the placement estimate to
  sign-off's extraction, unevenly, and the balance step works on the
  estimate. Balancing on an estimate that forecasts the extraction, or a
  second balance on the routed database, was not tried.
* No layout or whole sign-off of the RTL with packed arrays.
* ``runs/signoff.csv`` keeps release 1.1's figures. full17's ``--record``
  wrote its own into the checkout it ran in, and they were not taken over,
  since full17 is not signed off.
