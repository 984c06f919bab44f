Closure 13: sign-off's port budgets and the crossing registers (full25, full26)
==============================================================================

CI of 7b54f48 ran the flow of d79e179 from a clean build. Its ECO ended at
-0.02 ns of setup (TNS -0.05) where full24, made from several resumed runs
(``closure_12``), had ended at -0.010, so the route check failed against the
``route_setup`` row. full24's sign-off had also failed slack on a path that the
ECO's own final report passed: ``s_axis_tvalid`` to
``u_ingress/s_axis_tready``, -0.0255 ns. This record traces that
disagreement, adds a layout stage after the ECO that counts the port budgets
as sign-off counts them, and covers full25: one ``make signoff THREADS=8`` of
fd7f48c from a clean clone. full25's own crossing report then led to a second
stage, ahead of the first, for the crossing registers; full26 is the layout of
a52df8a, full25's ECO database taken through the two stages at eight
threads (the stages before them have the same inputs in both commits). The
RTL, its function and its tests were not changed.

full26 meets all three clock targets of the requirements in the own reports
at both corners: clk's insertion (4.492 ns at ss against 4.5), clk's skew
(0.541 ns) and the crossing pairs (worst functional 0.596 ns at ss). Its
final report reads -0.010 ns of setup on lane 1's splitter to byte-shifter
and burst-count paths, and four ``scan_en`` nets stay over the coupling
ceiling. Sign-off's figures are in the last sections.

The port budgets
----------------

The clk ports' budgets count from the register whose clock arrival, midway
between early and late, lies nearest the mean of clk's registers
(``at_mean_arrival``, 'signoff help timing'). Sign-off picks that register at
each corner alone, on its extraction of the finished layout. On full24 it
picked ``g_lane[1].u_lane/u_fifo.entry[4434]`` at ss (3.8529:4.2585 ns,
midway 4.0557 against a mean of 4.0560). Read in scratch sessions on
full24's ``5_eco`` with its final SPEFs:

.. list-table::
   :header-rows: 1

   * - How the register was picked
     - Register
     - ``s_axis_tvalid`` to ``u_ingress/s_axis_tready`` at ss (ns)
   * - as the ECO picks it: when the database is loaded, before any SPEF, from the four scenes
     - (not printed)
     - +0.244
   * - the constraints read again after the SPEFs, from the four scenes
     - ``u_config/cfg_chunk_base[17]`` (midway 3.994 at ss)
     - +0.037
   * - setup from the register nearest the ss mean, hold from the one nearest the ff mean
     - ``g_lane[0].u_lane/u_fifo.entry[5292]`` (ss), ``entry[6329]`` (ff)
     - -0.030
   * - sign-off (slack check of full24)
     - ``g_lane[1].u_lane/u_fifo.entry[4434]``
     - -0.0255

The ECO reads the constraints once, as it loads the routed database, so its
pick comes before the extraction and before the clock passes move the
registers, and one register serves both corners of both modes. Its setup
repair therefore never saw this path miss. The data path itself is long:
the ``s_axis_*`` pins stand on the notch edge from y = 1677 to 2981 um in
group order, with ``s_axis_tvalid`` at 2981 um, while the ingress registers
sit near y = 1150 to 1300 um, and the ECO's buffers on the way take 2.3 ns.
The pin order was not changed (a floorplan change reruns every stage).

The stage
---------

``flow/eco_close.tcl`` (make stage ``eco_close``) copies the ECO's finished
layout and its state into ``build/pnr/close/`` and runs the ECO's last rounds
and finish there (``flow/eco.tcl`` with ``ECO_RESUME=last``: repair rounds on
sign-off's extraction, up to two runs, each with fill, metal holes and the
final report). After every extraction that the session reads, it sets each
clk port delay that counts from a register again: setup from the register
nearest the slow corner's mean, hold from the one nearest the fast corner's,
in each mode (366 port delays in func, 1,490 in shift). It stops if a port
has other than one setup and one hold delay on clk, before or after, or if a
value changes. The views, GDS, hand-off, route check, own reports and
coupling report read ``build/pnr/close/5_eco.*``. The ECO stage itself is
unchanged, so its database and log stay as before.

Trial on full24's layout (4 threads, 28 minutes): the first round read
-0.027 ns and moved ``u_ingress/s_axis_tready`` behind a skew buffer; setup
then read -0.010 ns on lane 1's ``burst_rem[9]`` for the rest of the stage,
where setup repair took each of its edits back as worse in full timing. In a
one-corner session of the finished layout, as sign-off times it, the port
path read +0.21 ns.

Trials that were dropped, each on full24's layout:

- ``burst_vaddr[18]`` (sedfxtp_1) as sedfxtp_2 or sedfxtp_4, and the full
  adders of the path one size up, each swapped in a scratch session on the
  old extraction without routing: the path read -0.117 and -0.466 ns for the
  flop and down to -0.80 ns for the adders. Not routed and extracted, so
  these figures only show that no swap was worth a layout run.
- ``repair_timing -recover_power 100 -setup_margin 0.05`` on the close
  stage's result: no cell changed.
- The 11 gate-tree leaves (clkbuf_8) of the clk registers later than
  4.47 ns made clkbuf_16, legalized, routed and extracted: clk's latest
  register moved from 4.519 to 4.531 ns, since the larger leaves loaded their
  branch buffers.

full25
------

``make signoff THREADS=8`` of fd7f48c in a clean clone. Synthesis to
``4_3_fill`` as before; the ECO stage (5,700 s) is the flow of d79e179 and
ended exactly as CI's run of 7b54f48 did.

.. list-table:: ECO stage, setup and hold on its own terms (ns, ss and ff, four scenes)
   :header-rows: 1

   * - Step
     - Figures
   * - timing rounds 0 to 5
     - setup -1.254, -0.817, -0.183, -0.278, -0.159, -0.155 (as in full24)
   * - clock passes 0 to 4
     - 7, 40, 20, 1 and 0 cells new or resized; clk 3.730 to 4.729 after pass 0, 3.953 to 4.491 after pass 3
   * - last rounds 0 to 2
     - setup -0.024, -0.025, -0.003; hold -0.009, +0.075, +0.080
   * - first run again (the finish read -0.003 < margin 0.02)
     - setup -0.003, -0.004, -0.021: its round 1 put two registers behind skew buffers and made setup worse
   * - second run again
     - final report: WNS -0.02, TNS -0.05, hold +0.08, no slew or capacitance miss, 0 router violations
   * - eco_close (about 30 minutes)
     - first round on the new picks: setup -0.016, hold +0.011 (140 ends under the hold margin of 0.08, the worst ``m_axi_wr_wdata[63]``); 3 registers behind 2 skew buffers, 137 hold buffers, 27 cells resized. Then -0.020, -0.012; second run -0.012, -0.011, -0.011. Final report: WNS -0.01 (-0.011), TNS -0.02, hold +0.08, no slew or capacitance miss, 0 router violations, design area 4,489,901 um2

The hold ends of the close stage's first round are outputs on
``clk_h_out``, which no new pick touches. One-corner sessions at ff read
``m_axi_wr_wdata[63]`` at +0.12 ns on the ECO's layout and the close
stage's worst ``m_axi_wr`` output at +0.19 ns afterwards. The four-scene
session of the close stage read it at +0.011, the corner mix of a divided
clock's latency that 'signoff help closing' names; the ECO's own four-scene
session had read the same layout's hold at +0.080. The 137 hold buffers are
therefore not needed by sign-off's view and cost area; the cause of the
sessions' difference was not traced.

Setup in a one-corner ss session of the final layout: WNS -0.011 ns on
``g_lane[1].u_lane/burst_rem[9]`` (from ``u_splitter.burst_vaddr[18]``),
``u_byte_shifter.pass_this[20]`` at -0.01, ``pass_last`` and
``pass_this[14]`` at 0.00, TNS -0.02; the port path reads +0.20 ns.

The own reports on full25
-------------------------

``make clock-report crossing-report coupling-report reset-report`` on
``build/pnr/close/5_eco`` with its final SPEFs (sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Report
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
   * - clk first, last, skew (ns)
     - 3.951, 4.491, 0.540 (pass)
     - 1.508, 1.718, 0.211
   * - clk_h first, last, skew (ns)
     - 4.336, 4.667, 0.331
     - 1.613, 1.784, 0.170
   * - clk_q first, last, skew (ns)
     - 4.387, 4.489, 0.103
     - 1.629, 1.700, 0.071
   * - forwarded clocks, difference to their registers (ns)
     - clk_h_out 0.203, clk_q_out 0.303
     - clk_h_out 0.109, clk_q_out 0.130
   * - crossing pairs over 0.6 ns
     - 44 of 6,958 functional pairs (FAIL), worst -0.608 ns: ``u_xlate_cache/lookup_valid`` (clk_h 4.596) into ``g_lane[1].u_lane/xl_req_valid`` (clk 3.988); scan worst 0.556
     - none
   * - reset assertion (func and shift)
     - pass
     - pass
   * - coupling on the quiet nets
     - 4 ``scan_en`` nets over 0.33, worst 0.441 on ``net157527`` (pending row)
     - 4 over, worst 0.453 on ``net157527`` (pending row)

The crossing pairs: ``xl_req_valid`` hangs on the earliest leaf of lane 1's
unit gate, whose clock comes through two delay cells ahead of the gate
(``clk_gate_pad_234`` and ``clk_gate_pad_644``, clkbuf_8), and the
translation cache's lookup registers on clk_h tap 21, behind a
clkdlybuf4s18_2 (0.54 ns). The clock passes hold clk_h's taps at most 4.55
ns and clk's gates at 4.05 ns or later by the whole gate's window, so a few
early leaves under a gate stay where they are; the pairs stand 8 ps over
after the last rounds. The 44 pairs end in five clk registers:
``xl_req_valid``, ``xl_open``, ``page_xl_ptr[0]``, ``page_xl_ptr[1]`` and
``hs_valid`` of lane 1 (3.988 to 4.012 ns), launched from the translation
cache's lookup registers and ``u_hole_map/hs_ready[1]`` on clk_h (4.59 to
4.62 ns).

The crossing registers
----------------------

A scratch trial on full25's final layout (4 threads) put the five, by leaf,
behind three clkbuf_4 skew buffers, legalized them with every other cell
locked, routed the six nets (no router violation) and extracted with
sign-off's extractor. The five moved to 4.263 to 4.306 ns; the crossing
report passed at both corners (worst functional pair 0.595 ns at ss, into
lane 1's ``dropping``); one-corner sessions read setup -0.01 ns and TNS
-0.02 at ss as before, hold +0.08 ns at ff in func, and 0.21 ns or more into
the five in shift at ff. The paths out of the five had 1.13 to 3.80 ns of
setup slack and the paths into them 0.32 to 0.40 ns of hold slack before the
move. A first form of the trial also moved ``u_hole_map/hs_ready[1]``, which
is a clk_h launch register, not a capture: it was stopped before routing.

``flow/eco_cross.tcl`` (make stage ``eco_cross``, between the ECO and
``eco_close``) makes that edit on the ECO's finished layout: it names the
five registers, stops if one is missing, not on clk alone, has less than
0.35 ns of setup slack out or 0.15 ns of hold slack in (both modes), routes
the new nets with the quiet nets' rules as the ECO leaves them, repairs
antennas, fills and saves ``5_eco_cross``. The names come from full25's
report; on a layout whose ECO differs they have to be read again. The last
rounds of ``eco_close`` start from that layout.

full26
------

``make build/pnr/final.def THREADS=8`` of the a52df8a flow on a copy of
full25's build (stamps and databases up to ``5_eco``), with full25's
sign-off running beside it: ``eco_cross`` 153 s, ``eco_close`` 2,632 s.

- eco_cross: the five at 3.988 to 4.013 ns before, with 1.13 to 3.80 ns of
  setup out and 0.32 to 0.40 ns of hold in; three buffers, six nets routed
  again.
- eco_close: first round on the new picks setup -0.016, hold +0.011
  (``m_axi_wr`` outputs again), three registers behind two skew buffers; then
  -0.013 and -0.006, finished at -0.006; the second run read -0.013, -0.010
  and -0.010 and its finish -0.010. The second run thus ended worse than the
  first, whose layout is not kept. Final report: WNS -0.01 (-0.010), TNS
  -0.02, hold +0.08 ns, no slew or capacitance miss, 0 router violations,
  design area 4,489,924 um2.
- One-corner session at ss: WNS -0.01 ns on
  ``g_lane[1].u_lane/u_byte_shifter.pass_this[20]`` and ``burst_rem[9]``,
  ``pass_last`` at 0.00, TNS -0.02; ``s_axis_tvalid`` to
  ``u_ingress/s_axis_tready`` +0.24 ns.

``make views``, then ``make clock-report crossing-report reset-report
coupling-report scan-sim xcheck`` on ``build/pnr/close/5_eco`` with its final
SPEFs:

.. list-table::
   :header-rows: 1

   * - Report
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
   * - clk first, last, skew (ns)
     - 3.950, 4.492, 0.541 (pass)
     - 1.508, 1.718, 0.211 (pass)
   * - clk_h first, last, skew (ns)
     - 4.336, 4.668, 0.332
     - 1.613, 1.784, 0.171
   * - clk_q first, last, skew (ns)
     - 4.387, 4.490, 0.104
     - 1.629, 1.700, 0.071
   * - forwarded clocks, difference to their registers (ns)
     - clk_h_out 0.204, clk_q_out 0.303
     - clk_h_out 0.109, clk_q_out 0.130
   * - crossing pairs over 0.6 ns
     - none (pass); worst functional 0.596, scan 0.557
     - none (pass); worst functional 0.216, scan 0.204
   * - reset assertion (func and shift)
     - pass
     - pass
   * - coupling on the quiet nets
     - 4 ``scan_en`` nets over 0.33, worst 0.441 on ``net157527`` (pending row)
     - 4 over, worst 0.453 on ``net157527`` (pending row)
   * - scan shift (16 chains) and four-state check
     - pass
     -

Sign-off
--------

full25, ``signoff run`` of ``make signoff`` (two jobs), 6,103 s: **SIGNOFF
FAIL**, 26 checks passed; failed: routing; open: slack and goals.

- routing: ERROR, 5 of 6 items: the router of one tile exited with -9, and
  the kernel log shows it killed for memory at 23 GB, while full26's
  ``eco_close`` stage (eight threads) ran beside the sign-off. The check was
  not run again on full25.
- slack: 44 of 45 items; setup/func/ss -0.010381 ns from
  ``g_lane[1].u_lane/u_splitter.burst_vaddr[18]`` to ``burst_rem[9]``, 3 of
  69,473 endpoints, 0.02122 ns in all (``pass_this[20]`` -0.0075,
  ``pass_last`` -0.0034), open on its pending row. The port path from
  ``s_axis_tvalid`` that failed full24 meets. Hold: +0.080 ns (func and
  shift at ff); setup in shift +0.525 ns at ss.
- goals: cell area 1.5627e6 um2 against at most 1.54e6 (pending row); power
  239.68 mW against 290.
- Passed: lock, design, size, structure, equiv (6 of 6), crossings, antenna,
  grid, lvs (11 of 11), drc (3 of 3), placement, power, coverage, rtl (6 of
  6), bench (15 of 15), ir (0.651%, 11.7 mV), parasitics, electrical (19 of
  19), corners, macros, exceptions, clocks (16 of 16, clock-pin slew
  138.66 ps at tt), constrained, sdc, gatesim (24 of 24), mutants (28 of 30
  over all modules, 19 of 20 in control logic; survivors 23, 26 and 111 as
  before).

full26, ``signoff run --only routing,slack,clocks,electrical,crossings,antenna
-j 2`` with its own output folder, after full25's run had ended, 2,236 s:
SIGNOFF PARTIAL, 5 passed, slack open.

- routing 6 of 6, antenna 1 of 1, clocks 16 of 16 (clock-pin slew 138.66 ps
  at tt), electrical 19 of 19, crossings 4 of 4: pass.
- slack: 44 of 45 items; setup/func/ss -0.008903 ns from
  ``burst_vaddr[18]`` to ``u_byte_shifter.pass_this[20]``, 3 of 69,473
  endpoints, 0.01817 ns in all, open on its pending row; hold +0.080 ns
  (func and shift at ff); setup in shift +0.524 ns at ss.
- Not run on full26: the other checks, DRC and LVS among them. The layout
  differs from full25's, which passed them, by three skew buffers, the last
  rounds' repairs and their routes.
