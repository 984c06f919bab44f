Clock gating of the enable banks
================================

Release 1.1 clocked 23,179 registers with a data enable on every cycle, and
the lane beat buffers alone held 14,016 of them (``recovery_01_breakdown.rst``).
We put the banks that load under an enable behind clock gates, so that they
are clocked only when they load and synthesis maps plain scan flops in place
of enable flops. The structure is in ``doc/plan.rst`` (Clock gating), and the
review of it in ``doc/design_review.rst`` (G1 to G13).

What was run
------------

* The bench (all twelve runs) after each RTL change, and the four-state check.
* Synthesis and the layout flow to the clock tree, in a scratch build, for
  each structure, and the flow through the ECO for the first 1.2 layout, with
  sign-off's slack and electrical checks (``--only slack,electrical``) and
  ``make clock-report`` on it.
* ``make signoff THREADS=8`` from a clean checkout of 5d72a3c (run full16),
  stopped after the ECO when sign-off's slack and electrical checks failed on
  its layout. The ECO of 62ea1e7 was then run on the same routes in that
  checkout (full16b), with sign-off's slack and electrical checks, its power
  check on full16, and the clock and coupling reports on the ECO's SPEFs.

Steps and what each showed
--------------------------

* **Beat buffer, one gate per entry.** Each of the 96 entries got a gate on
  clk beside the lane's gate. An assertion checks in every bench run that a
  push only comes while the lane's gate is open, which is what makes the
  entries load exactly as before.
* **Other clk banks.** 60 more gates in the lanes, parser, register bank and
  ingress, each with the bank's former load condition as its enable, and an
  assertion for each gate that stands beside a unit's own gate.
* **clk_h banks, taken out again.** With gates on the write master's queue,
  write data and skid and on the staging word, the clk_h taps of those gates
  came out at 4.6 to 4.9 ns at placement, where the other clk_h leaves end at
  4.36, and clk_h skew read 0.896 ns and the clk to clk_h pairs 1.151 ns
  (limit 0.6). Their trees of 134 to 296 registers below a gate on a line of
  its own from the divided root are the deepest of clk_h. They stay ungated.
* **Lane record and page-address gates, taken out again.** After global
  routing their enables missed setup by up to 0.21 ns at the gates' early
  clock pins (2.07 to 2.90 ns, where the registers' pins lie at 3.74 to
  4.01 ns), for 13 and 19 bits each.
* **Reset bypass mux.** With the new logic, synthesis folded the clk_h
  reset's test bypass into an ``a222oi`` cell shared with logic that reads the
  reset, and the reset-tree script found no mux behind the synchronizer. The
  bypass is now a kept cell (``zcp_reset_mux``).
* **One gate per entry missed the insertion limit.** On the first 1.2 layout
  (ECO on sign-off's extraction, ss with max RC) the clock report read:

  .. code-block:: text

     clk         23046    4.054    4.809    4.500    0.755    0.600  FAIL insertion and skew
     clk first at g_lane[1].u_lane/xl_req_vpn[14]$_DFF_PN0_/CLK, last at g_lane[1].u_lane/u_fifo.entry[6624]$_DFF_P_/CLK

  The entry's 146 registers lie across the whole width of the read mux, each
  with the same bit of the other entries, and the tree builder gave the gate
  a tree of six levels and 32 buffers (1.75 ns below the gate). Cluster
  sizes and spans of the tree builder did not help: a span of 120 um made
  the latest tap 4.33 ns at placement and 250 um 4.26, against 4.07. One
  gate per quarter entry (36 or 37 registers, 384 gates) gives trees of two
  to four levels, and at placement the clk taps before balancing lie between
  2.9 and 3.96 ns.
* **Balance target.** The clk taps are balanced to 3.92 ns in place of 3.97
  at placement. Lower targets pulled clk away from clk_h: 3.88 ns gave
  0.681 ns between clk and clk_h pairs at placement and 3.80 gave 0.760,
  against 0.589 at 3.97.
* **Long quiet lines.** The first 1.2 layout also failed sign-off's electrical
  check on one reset line (``reset_c_44/A`` 0.9207 ns, limit 0.75), which ran
  1.92 mm on met1 and met2 between two buffers 0.59 mm apart, and setup by
  0.056 ns on lane 1's burst count. The ECO now splits every low-rule quiet
  net longer than 1.4 mm with a buffer halfway (five nets on that layout).

Placement repair
----------------

The setup repair at placement of release 1.1 was large (25,140 buffers
counted in ``closure_05_area.rst``). Global placement keeps no
repair of its own (``Total timing-driven delta area: 0.00``). The buffers
come from the design-rule and setup repairs of detailed placement, on nets
that synthesis leaves unbuffered. The largest was the beat buffer's push
enable, one net per lane into 7,008 enable pins. With the gates it drives 192
gate pins, and the repairs at detailed placement shrank:

.. csv-table::
   :header: "Repair at detailed placement", "full15", "1.2 (full16)"

   "slew, fanout and capacitance misses found", "5,290 / 1,082 / 2,320", "4,194 / 906 / 1,974"
   "design-rule buffers inserted", "13,548 in 6,505 nets", "10,839 in 5,319 nets"
   "setup repair: buffers inserted, removed", "11,189, 4,566", "8,024, 3,437"
   "setup endpoints failing before repair", 862, 790
   "design area after detailed placement (um2, macros included)", "4,516,057", "4,298,777"

Of the remaining fan-out misses, 472 nets broke only the flow's fan-out limit
of 24, which is set for the whole design so that ``scan_en`` gets a tree; that
limit was kept. Setup repair's ``-few_cells`` left 152 endpoints failing at
-1.48 ns and was not used; recovering power with ``-recover_power 100`` after
it saved 5,400 um2 at placement and took the slack from 0.85 to 0.17 ns, and
was not used either.

Results
-------

Power and area are sign-off's figures of full16 (``--only power,size,goals``,
tt corner, the workload's activity, SRAMs at their typical Liberty power plus
5 mW each) and the ECO's design area less macros and taps. Timing, slew,
clock and coupling are those of full16b, on sign-off's extraction.

.. csv-table::
   :header: "Figure", "release 1.1 (full15)", "1.2 layout (full16, full16b)", "Limit or goal"

   "power_mw", 354.44, 229.8, "at most 290"
   "sequential power, mW", 145.89, 55.26, ""
   "clock network power, mW", 67.84, 39.62, ""
   "combinational power, mW", 38.53, 32.75, ""
   "SRAMs, mW (Liberty plus 70)", 102.18, 102.18, ""
   "cell area, um2 (no taps)", "1,707,122", "1,511,505", "at most 1.54e6"
   "enable flops in synthesis", "23,179", "6,018", ""
   "clock gates", 4, 445, ""
   "setup, ns (ss)", "+0.074", "-0.175 (3 ends, one a gate)", "0"
   "hold, ns", "+0.057", "+0.057", "0"
   "slew over 0.75 ns", 0, "3 pins, worst 0.812", "0"
   "clk insertion at ss, max RC", 4.445, 4.756, 4.5
   "clk skew at ss", 0.473, 0.824, 0.6
   "clk insertion at ff, min RC", 1.666, 1.819, 4.5
   "clk_h insertion at ss", 4.662, 4.625, 5.0
   "quiet nets over 0.33 (ss, ff)", "0, 0", "4, 5 (worst 0.444)", "0"

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.17478 ns (at least 0), g_lane[1].u_lane/u_splitter.burst_vaddr[28]$_DFFE_PP_/Q to g_lane[1].u_lane/burst_rem[7]$_DFFE_PN0P_/D; 3 of 69241 endpoints miss
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst reset_c_498/A 0.8123 ns (at most 0.75), reset_c_414/A 0.8016 ns (at most 0.75)
   clk         23046    3.932    4.756    4.500    0.824    0.600  FAIL insertion and skew

Both goals are met with room: power falls by 125 mW, most of it from the beat
buffer entries, which are now clocked only when written, and area by
0.196 mm2. The layout is not signed off, and these stay open:

* **clk insertion and skew.** The latest clk registers are quarter-entry
  banks of the beat buffers, at 4.756 ns where their taps stood at 3.96 ns at
  placement. Their trees grow by 0.8 ns in routing, against 0.45 to 0.55 ns
  for the other taps. We did not find why in the time we had; the routes of
  these small trees in the dense beat buffer area are the first place to look.
* **Setup on lane 1's burst count.** The path through four full adders of
  ``burst_rem`` keeps missing after the ECO (-0.056, -0.280 and -0.175 ns on
  three layouts). The launching register's leaf arrives up to 0.39 ns after
  the capturing one's, inside the lane's own gated tree. The ECO's useful-skew
  step moved 119 registers behind 33 clock buffers and brought the miss from
  -0.280 to -0.175 ns. A pipelined or restructured burst count, which the
  locked bench would have to accept with its cycle counts, was not tried.
* **A gate enable.** The third setup miss of full16b is lane 1's final-word
  gate (-0.059 ns), whose enable includes ``rst_h_n`` and so carries the
  clk_h reset tree to a gate pin that arrives before the leaves (review
  finding G3).
* **Slew on reset lines.** Long reset lines on met1 and met2 under the low
  coupling rule read up to 0.812 ns at ss. Splitting single-load lines longer
  than 1.4 mm mended the first one, and the ones left have several loads.
* **Coupling.** Four quiet nets at ss and five at ff stay over 0.33 after the
  ECO (worst 0.444 on ``net159646``), where release 1.1 met the bound.
* **Layout time.** Detailed routing took 300 s and the ECO 1,698 s at eight
  threads, against 70 s and 1,080 s for full15, mostly from the quiet-net
  rules, and CI on a clean clone of 95b8d29 passed its 16 steps in 2,728 s,
  over its 30-minute aim (1,433 s for release 1.1's flow).

Mutants
-------

CI's sign-off function checks on a clean clone of 95b8d29 (lock, design,
bench, coverage, mutants) passed. The draw over all modules left survivors 2,
9, 19 and 25 (26 of 30 caught, the limit is 26) and the draw in control logic
survivors 103 and 109 (18 of 20):

.. code-block:: text

   survivor 2 (all): rtl/zcp_parser.sv:492: '!plan_stale' stuck at 1 in '!plan_stale && !rec_write'
   survivor 9 (all): rtl/zcp_event_port.sv:156: u_event_port.g_timer[4].g_context.running stuck at 1
   survivor 19 (all): rtl/zcp_phase_reg.sv:16: bit 53 of a constant inverted in 'q <= '0;'
   survivor 25 (all): rtl/zcp_lane.sv:233: 'beat_accept && bt_last' stuck at 0 in 'beat_accept && bt_last && bt_bad'
   survivor 103 (control): rtl/zcp_parser.sv:846: u_parser.route_mark is never reset
   survivor 109 (control): rtl/zcp_parser.sv:571: '!rw_valid && !cfg_busy' stuck at 1

The bench is held as it was at release 1.1, so no test was added for them.
All six change logic that release 1.1 already had, and none lies in a gate's
enable, the reset bypass mux or an assertion. The draw is a sample, so the
gating logic is not shown to be covered by it.

On release 1.1 the sign-off command's prover marked 9, 19 and 103 equivalent
and drew others in their place. On the 1.2 RTL its run notes that survivors
were not tried for equivalence, because the proof netlist holds Yosys memory
cells (``$mem_v2``) that it has no model for. The gated register arrays (the
parser's ``pk_store`` and two slot arrays among them) now come out of
elaboration as memories with one write port per gated clock, eleven in all.
So three equivalent mutants count as misses in 1.2, and the draws sit at
26 of 30 (limit 26) and 18 of 20.

We settled each survivor outside the sign-off command, in scratch runs that
are not part of the project's checks:

.. csv-table::
   :header: "Survivor", "Equivalent", "How it was settled", "Why the bench cannot see it"

   "2 (all)", "no", "miter of the parser and its mutant in sby: ``in_ready`` differs 4 clk edges after reset", "The packet is dropped one cycle early only when the host reset rises on the clk_h edge right after a BIND or RETIRE, with the header still in decode. It shows at the pins as ``s_axis_tready`` one cycle sooner, with both ingress entries full. The nearest reset edge in the bench comes 245 cycles after a bind."
   "9 (all)", "yes", "Yosys equiv_make, equiv_simple and equiv_induct on the event port (839 of 839 cells), with a mutant forced the other way failing", "The forced value is used only when ``running`` is already 1."
   "19 (all)", "yes", "k-induction in sby on the phase register with the hole map as reader", "Bit 53 (``pk_op[1]``) differs only while ``pk_valid`` is 0, and the hole map reads ``pk_op`` only under ``pk_valid && pk_ready``."
   "25 (all)", "not proved", "reading of the parser and lane code, and a count of dispatch-cycle last beats over the twelve bench runs (none in lane 1)", "The mutant acts only on a last beat with the bad flag in lane 1's dispatch cycle while the lane is not sinking. By our reading the parser holds a packet's first beat one cycle behind the dispatch, so no such beat arrives."
   "103 (control)", "yes", "k-induction in sby on the parser with its register bank, with a cover that reaches ``follow_push``", "``route_mark`` is read only on follow beats, and every follow beat comes after a decision, which loads it."
   "109 (control)", "yes", "the same sby proof as 103", "A write beat enters decode only with ``rw_valid`` and ``cfg_busy`` both 0, and neither can rise while it waits."
   "31 (all, 9c12a67)", "no", "simulator probes over the twelve bench runs and extra seeds, and ``corners`` with lane 0's ``hs_ready`` forced low at four reset steps: the mutant fails on the two bad-flag steps (unexpected DROP events for packets 2594 and 2610) and passes on the two others", "The clear matters only when lane 0's final word still waits for the hole map as the host reset arrives, which needs the hole map to hold an earlier lane 0 word (two final words one clk_h apart, or a drop blocked by a full event queue). In the bench no lane 0 final word ever waits for ``hs_ready``, and at the 4 of 181 PCIe resets where ``hs_valid`` was high ``hs_ready`` was high too. That ordinary traffic can reach the case is reasoning only."
   "111 (control, 9c12a67)", "yes", "k-induction in sby on two copies of the beat buffer, one allowed extra pushes only during a flush (223 s), with a control where the extra push may come without a flush failing at step 2; the bench passes with 22 such pushes in ``corners``", "``abandon`` implies ``finish`` and ``fifo_flush``, and the flush branch of the pointers wins over the push, so only the uncounted entry at the old write pointer is written, which is never read before it is written again."

Survivor 2 needs a bench case that releases ``pcie_rst_n`` so that the host
reset reaches the parser on the clk_h edge after a frame-start BIND, with the
ingress backlogged, and compares ``s_axis_tready`` cycle by cycle. The locked
bench cannot take it in this release. Survivor 31 needs a case that holds
lane 0's final word for the hole map (a drop with the event queue full) when
``pcie_rst_n`` falls, and the same holds for it. Survivor 25 has no formal
proof.

Not checked
-----------

* full16b's layout had no whole sign-off run: no DRC, LVS, antenna, routing,
  crossing, equivalence, gate-level or mutant check. Power and area were
  measured on full16, the layout before the last ECO change, which moved only
  the ECO's cells.
* The crossing, reset-assertion, scan-shift and four-state checks were not run
  on either 1.2 layout.
