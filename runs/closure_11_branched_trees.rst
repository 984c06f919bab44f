Closure 11: the branched gate trees and clk's insertion, skew and crossings
===========================================================================

full20, the layout of the repaired RTL, missed three clock targets at ss on
sign-off's extraction with the max RC rules: clk's insertion (4.907 ns against
4.5), clk's skew (1.228 ns against 0.6) and the arrival difference of 296
functional clk to clk_h register pairs (worst 0.624 ns against 0.6). This
record gives the cause and the trials made on full20's placement. None of them
was kept: the best met clk's skew but not its insertion, and lost setup, so
full20 stays the layout of record and the three misses stand in
``signoff/pending``. The RTL, its function and its tests were not changed. The
trials' flow is ``runs/closure_11_full21.patch`` (below); the ECO faults that
they found are mended in the committed flow (b06e113).

Cause
-----

Each clk gate with more than 12 registers drives a tree of its own
(``build_gate_tree`` in ``flow/common.tcl``). Where its leaves spread further
than one trunk net serves, they are cut into branches, and in full20 a branch
more than 800 um from the gate hung on the shared trunk net behind a repeater
halfway. 47 of the 435 gate trees are branched, 45 of them with a repeater,
almost all quarter entries of lane 1's beat buffer (``g_slice[1]``). Their
registers lie in two groups: one beside the gate near (1800, 1550) um and one
0.8 to 1.1 mm to the north, near (1700, 2400) um.

The latest clk register of full20 (``g_lane[1].u_lane/u_fifo.entry[5154]``,
4.907 ns) shows the path, read pin by pin in a timing session on full20's
database with its ECO SPEF at ss (arrival, slew and net at each pin):

.. list-table:: Clock path to full20's latest clk register at ss, max RC (ns)
   :header-rows: 1

   * - Pin
     - Arrival
     - Net
   * - gate ``g_entry[35].g_slice[1]`` CLK
     - 2.451
     - builder's leaf, 13 gates
   * - trunk buffer input
     - 2.839
     - 21 um
   * - repeater input
     - 3.513
     - shared trunk: 1,134 um, four loads, 0.291 pF, 567 ohm, 0.505 ns of slew
   * - branch buffer input
     - 4.106
     - 541 um
   * - leaf buffer input
     - 4.546
     - 387 um
   * - register
     - 4.907
     - 126 um

The near branches of the same tree reached their registers at 4.28 to 4.42
ns, so the tree alone spread 0.63 ns, more than the whole skew limit. The
branched gates had no delay cell ahead of them (gate at 2.45 ns, against about
2.9 ns for the padded flat trees), so the ECO's balance, which only cuts delay
cells ahead of a late gate, had nothing to take out. The earliest clk registers
(3.678 ns) were the near branches of other branched trees (lane 0's hold
gate, the ingress entries).

The crossing pairs over the limit all ran from lane phase registers
(``u_lane_phase.q[155]`` and ``q[452]`` of each lane, on an ungated clk leaf
at 4.02 ns) into the write master's queue (clk_h at 4.62 to 4.64 ns), whose
clk_h tap had no delay cell left to cut.

Trials
------

Each trial ran the tree stage on full20's placement (the placement is
unchanged by these changes) and, where it says so, routed, with sign-off's
extraction of ``4_3_fill.def`` (``flow/extract_rc.tcl``) before the ECO.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - Far branch on a trunk buffer of its own beside the gate, no repeater;
       delay cells ahead of each tree's early branches at the placement
       estimate; the branched gates grouped on taps of their own
     - Placement estimate: clk 3.590 to 3.997 ns (full20's tree stage:
       3.373 to 4.137). Routed, before the ECO: clk 3.942 to 4.760 ns; the
       far lines ran up to 1.55 times their length between buffers, and the
       far registers came 0.3 to 0.5 ns after the near ones (tree 59: far
       line of 1,606 um for 1,096 um, 0.385 pF, 764 ohm, 0.686 ns of slew at
       the branch), where the estimate had them within 0.13 ns
   * - B
     - A, with the far lines at double width and spacing, and clkbuf_4 and
       clkbuf_2 among the delay cells
     - Straight far lines were faster (tree 59: 0.529 ns of slew), but more
       lines detoured (up to 1.72 times), and one branch input read
       0.902 ns of slew against the 0.75 limit. Global route overflow rose
       from 2,033 to 3,201 tracks. Dropped before the ECO
   * - C (full21)
     - A with a repeater halfway on each far line, no wider rule; each square
       of branched gates on a tap of its own; the ECO balance below
     - Global route overflow 84 tracks (973 in full20). Routed, before the
       ECO: clk 3.988 to 4.864 ns; the branched gates at about 2.47 ns

Trial flow
----------

``runs/closure_11_full21.patch`` is the output of ``git diff`` of ``flow/``
between commit b06e113 and the flow that made full21 (trial C). It applies to
b06e113 with ``git apply runs/closure_11_full21.patch``; it is kept outside the
build and CI. It holds:

- ``build_gate_tree``: a branch further than ``gate_branch_reach`` from the
  trunk gets a trunk buffer of its own beside the gate and a repeater halfway,
  so the near branches no longer hang on a long shared trunk.
- ``flow/clock_tree.tcl`` and ``build_tap_star``: the gates of branched trees
  are grouped apart on the gate star, each square of them on a tap of its own;
  ``balance_branches`` puts delay cells ahead of each branched tree's early
  branches at the placement estimate.
- ``flow/eco.tcl``, clock balance on the routes: each branch of a branched
  tree is a group of its own, judged after its gate's step; a branched gate
  still over the aim once every delay cell ahead of it is cut moves its clock
  pin two inverters up the builder's tree (``lift_point``); every arrival is
  read before the first edit, since the timer reads an edited net without its
  parasitics.
- ``flow/settings.tcl``: clkbuf_4 and clkbuf_2 join the delay cells; the ECO
  aims clk at 4.10 to 4.32 ns (4.05 to 4.40 in full20) and the divided clocks
  at 4.55 ns at most (4.60).

full21
------

full21 is ``make eco THREADS=8`` of that flow in a clone of b3a5846 with the
patch's files, from full20's synthesized netlist (the floorplan and placement
came out as full20's). Its own reports at ss, on sign-off's extraction with
the max RC rules, before any sign-off run:

.. list-table:: full20 and full21 at ss (own reports and the ECO's last report)
   :header-rows: 1

   * - Figure
     - full20
     - full21
     - Limit
   * - clk first and last register, skew (ns)
     - 3.678, 4.907, 1.228
     - 4.073, 4.634, 0.561
     - insertion 4.5, skew 0.6
   * - clk_h first and last, skew (ns)
     - 4.266, 4.678, 0.412
     - 4.333, 4.899, 0.566
     - 5.0, 0.6
   * - clk to clk_h pairs over 0.6 ns, worst
     - 296, 0.624
     - 240, 0.632
     - none
   * - clk_h to clk pairs over, worst
     - none, -0.467
     - 21, -0.716
     - none
   * - Setup WNS and TNS, hold, func at ss and ff (ECO's report)
     - 0.000, 0.00, +0.07
     - -0.35, -0.42, +0.07
     - no negative slack
   * - Slew over the limit (ECO's final report)
     - none
     - 15 pins: the trunk output and the 14 leaf inputs of
       ``clk_gate_tree_0``, 0.77 to 0.80 ns
     - 0.75 ns
   * - Global route overflow, tracks
     - 973
     - 84
     - (the router closed both)
   * - Design area (um2)
     - 4,474,957
     - 4,487,832
     -

By the clock balance's own arithmetic on the extraction before its rounds
(the step run alone on the routed database, in a session of its own), it
would have left clk at 4.06 to 4.40 ns and clk_h at 4.62 ns at most; the
rounds then moved clk's latest register 0.23 ns later and clk_h's 0.28 ns.
The timing rounds did not converge: setup read -1.252, -1.117, -0.559,
-1.104, -0.446 and -0.452 ns after rounds 0 to 5, with 2,276 and 2,787 cells
new or resized in rounds 0 and 3 (full20: -0.843 after round 0, then -0.065
from round 2 on). The last miss is a path from ``u_ingress/read_pointer`` to
``u_parser/rec_hit_id_bad`` whose net crosses to the parser through eight
repair buffers (2.1 ns of them, against 1.5 ns on full20's route of the same
net). full21 was not signed off.

ECO variants on full21's routes
-------------------------------

Two more ECOs ran on full21's ``4_3_fill`` database, each as the ECO step
alone (``flow/eco.tcl`` in a session of its own, not through ``make``):

- **E1**: the ECO of b06e113 (full20's clock balance, no branch groups and no
  lift) with full20's aims (clk 4.05 to 4.40 ns, divided clocks at most
  4.60), at eight threads. Setup read -1.330, -0.280, -0.369, -0.295 and
  -0.327 ns after rounds 0 to 4, with four slew misses left; it was stopped
  in round 5, with no reports.
- **E2 (full22)**: full21's ECO with full20's aims, at six threads. Setup read
  -1.322, -0.847, -0.036, -0.082, -0.015 and +0.021 ns after rounds 0 to 5,
  with no slew or capacitance miss from round 3 on in the rounds' own
  extraction; the ECO's final report, on sign-off's extraction, reads WNS
  0.00 and hold +0.07 ns, and lists the same 15 pins of ``clk_gate_tree_0``
  as full21 over the slew limit (0.77 to 0.80 ns).

.. list-table:: full22, own reports on sign-off's extraction
   :header-rows: 1

   * - Report
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
   * - clk first, last, skew (ns)
     - 4.031, 4.650, 0.619 (FAIL insertion and skew)
     - 1.540, 1.755, 0.215
   * - clk_h first, last, skew (ns)
     - 4.339, 4.912, 0.573
     - 1.612, 1.872, 0.260
   * - clk_q first, last, skew (ns)
     - 4.377, 4.480, 0.102
     - 1.624, 1.693, 0.069
   * - crossing pairs over 0.6 ns
     - 408 functional (worst 0.844), 11 scan; clk to clk_h and six clk_h to clk
     - none

full22's latest clk_h register, ``u_write_master/queue_last[2][12]``, read
4.818 ns before the ECO and 4.912 ns after it. The clock balance made the
clkbuf_4 delay cell ahead of its tap's first builder inverter smaller, into a
clkbuf_2, counting on the clkbuf_2's delay elsewhere; ahead of that
clkinv_16 the clkbuf_2 gave 0.353 ns of slew, and the register came later
instead of earlier. The same kind of step is the likely cause of the other
drifts between the balance's own arithmetic and the final reports (not
checked register by register).

- **E3 (full23)**: E2, with the delay cells made smaller only into
  clkdlybuf4s50_2, clkdlybuf4s25_2, clkdlybuf4s18_2 or clkbuf_8 (the variable
  ``eco_swap_cells`` in the ECO's settings), at eight threads. Setup read
  -1.254, -0.817, -0.183, -0.278, -0.159 and -0.155 ns after rounds 0 to 5,
  with four slew misses left; the final report, on sign-off's extraction,
  reads WNS -0.02, TNS -0.06 and hold +0.06 ns, with ``load_slew161214/A`` at
  1.24 ns of slew and the same 15 pins of ``clk_gate_tree_0`` as full21 at
  0.77 to 0.80 ns (limit 0.75).

.. list-table:: full23, own reports on sign-off's extraction
   :header-rows: 1

   * - Report
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
   * - clk first, last, skew (ns)
     - 4.037, 4.725, 0.687 (FAIL insertion and skew)
     - 1.526, 1.792, 0.267
   * - clk_h first, last, skew (ns)
     - 4.335, 4.676, 0.341
     - 1.613, 1.784, 0.171
   * - clk_q first, last, skew (ns)
     - 4.385, 4.490, 0.105
     - 1.629, 1.698, 0.069
   * - crossing pairs over 0.6 ns
     - none (worst functional 0.595, scan 0.549)
     - none

- **E4**: E3, with one more pass after the timing rounds that balances the
  clocks again on sign-off's extraction of the rounds' result and repairs
  nothing after it. Rounds 0 to 5 repeated E3's figures; the last pass
  stopped in the clock balance with a script fault ('invalid command name
  "NULL"', ``flow/eco.tcl`` line 895 of that variant) and left no layout.
  Not traced.

Sign-off of full22
------------------

full22's layout (its ECO's ``5_eco.def``, with its GDS and views made by the
flow's own steps run alone) went through ``signoff run
signoff/oswego_zcp.toml -j 2 --record`` in the trial's checkout, to see how
the new structure fares beyond the own reports. Results as logged:

- Passed: lock, design, size, structure, equiv (6 of 6), crossings, antenna,
  placement, lvs (11 of 11), drc (3 of 3), coverage, bench (15 of 15), power,
  grid, macros, parasitics, corners, ir, rtl (7 of 7), exceptions, clocks
  (clock-pin slew at tt), constrained, sdc and gatesim (24 of 24).
- Failed: electrical, 15 pins over the slew limit in each mode at ss, the
  leaves of ``clk_gate_tree_0`` (worst 0.785 ns against 0.75); slack, one
  endpoint, setup func ss -0.072 ns from the port ``s_axis_tvalid`` to
  ``u_ingress/s_axis_tready``.
- Not finished: the routing, mutants and goals checks were still running
  when the run was stopped after about two hours, at the end of this work;
  they gave no result.

full22 therefore does not pass sign-off either.

Result
------

None of the trials meets all three targets with the sign-off checks held,
so none was kept and full20 stays the layout of record:

.. list-table:: The three targets and slack at ss, by layout
   :header-rows: 1

   * - Layout
     - clk insertion (4.5)
     - clk skew (0.6)
     - Crossing pairs over 0.6 ns
     - Setup (ECO's report)
     - Slew misses
   * - full20 (of record)
     - 4.907
     - 1.228
     - 296
     - met
     - none
   * - full21
     - 4.634
     - 0.561
     - 261
     - -0.35
     - 15
   * - full22
     - 4.650
     - 0.619
     - 419
     - met
     - 15
   * - full23
     - 4.725
     - 0.687
     - 0
     - -0.02
     - 16

What the trials show:

- The new tree structure takes the intra-tree spread of the branched trees
  from 0.6 ns to within the ECO's reach, and the ECO's branch groups and lift
  bring each tree's branches together on the routes; clk's skew fell to 0.56
  to 0.69 ns in every trial.
- What each ECO's own balance predicted (clk within 4.06 to 4.40 ns) moved by
  0.25 to 0.3 ns during its timing rounds. In full22 one cause is seen: a
  delay cell made smaller into a weak buffer ahead of a large inverter.
  full23 bars that and meets the crossing report, but its clk still ends at
  4.725 ns, so the swaps are not the only cause; the rounds' repairs of
  1,700 to 3,300 cells reroute clock nets too. Not traced further.
- The timing rounds converge or not by small differences (full22 met setup,
  full21 and full23 did not, on the same routes); the repairs' long buffer
  chains between the ingress and the parser (``u_ingress/read_pointer`` to
  ``u_parser/rec_hit_id_bad``) are the worst paths.

- In all three, ``clk_gate_tree_0`` (a flat gate tree whose trunk drives 14
  leaves) reads 0.77 to 0.80 ns of slew at its leaves on sign-off's
  extraction, where full20 has no slew miss. Not traced.

Next steps that these point to: a second clock balance after the last timing
round, on its extraction, so that no repair follows it (E4 tried this and
stopped on a script fault); and removing the repairs' buffer chains on the ingress to
parser nets before the rounds repair them again.
