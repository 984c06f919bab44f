Recovery 05: slew on the gate trunks, and a clock balance on the routes
=====================================================================

full17 (``recovery_04_clock_tree.rst``) failed sign-off's electrical check
on 69 pins (worst 0.810 ns of slew at ss, limit 0.75) and its slack check on
lane 1's burst count (-0.028 ns), and missed the own clock report (clk 3.875
to 4.605 ns, skew 0.730) and crossing report (258 pairs over 0.6 ns) at ss.
This record covers the layout of the packed-array RTL (9c12a67) and the flow
changes of this pass. All layouts ran at eight threads. Slew, arrivals and
windows below are read with sign-off's extraction (``flow/extract_rc.tcl``)
at max RC, at ss, unless a line says otherwise.

Slew on the flat gate trees
---------------------------

Every flat gate tree's trunk on full17's final routes, with sign-off's ss
SPEF (probe in a scratch session, not part of the flow):

.. csv-table:: full17 trunks with the most slew at their output
   :header: "Trunk", "Gate", "Leaves", "Farthest leaf (um)", "Route (um)", "Slew at the trunk (ns)"

   "clk_gate_tree_426", "lane 0 page 1 number store", 8, 1908, 2093, 0.747
   "clk_gate_tree_427", "lane 0 page 0 number store", 8, 1910, 2091, 0.704
   "clk_gate_tree_230", "lane 0 page numbers", 8, 1894, 2054, 0.682
   "clk_gate_tree_231", "lane 0 hold", 24, 779, 1814, 0.778
   "clk_gate_tree_3", "parser slot 2", 23, 683, 1859, 0.752
   "clk_gate_tree_0", "parser write", 19, 879, 1643, 0.675

The leaves' input slew follows the trunk's route, about 0.36 ns a millimetre,
whatever the leaf count: the page number banks have only eight leaves, but
their registers lie up to 1.9 mm from the gate. The wire's capacitance was
0.184 fF/um on average over the 410 trunks longer than 200 um, as the
placement estimate assumes (met3 and met4), so the length, not the estimate,
sets the slew.

Change: where the shortest tree of straight wires joining the gate and its
leaf groups is longer than 1.3 mm (``gate_trunk_wire``), the leaf groups are
cut into branches (at most 12 leaves within 600 um), the trunk drives a
``clkbuf_16`` at the middle of each, and a branch more than 800 um away gets
a repeater halfway. A first form of the rule (half perimeter over 1 mm or
more than 12 leaves) brought the worst trunk to 0.575 ns in trial b14, but it
also cut the ingress entries' trees by leaf count, and their registers came
out last of clk at 4.649 ns, 0.2 ns after the rest; the rule is now by wire
length alone.

The clk reset tree's top
------------------------

full17's three reset misses were loads of the clk reset tree's top net
(``reset_c_499_out``, six loads, 2,028 um of route on met1 and met2). With
three parts below the top (``reset_top_fanout``), the top net in b14 ran
1,086 um, its output slew was 0.351 ns and its worst load 0.417 ns.

Clock balance on the routes
---------------------------

The tree stage balances on the placement estimate. On full17 a clk gate's
clock pin arrived 0.14 to 0.40 ns later on the routes than placement had
estimated and its registers 0.01 to 0.37 ns later again (flow's own
extraction). The latest clk register at sign-off (lane 0's FIFO entry 20,
quarter 2, 4.605 ns) stood behind two delay cells, 0.675 ns, that the balance
had put ahead of its gate because placement had it early.

Change: the ECO's first round reads every group's register window on
sign-off's extraction of the routes (the coupling check's SPEF), where a
group is a clk gate with the delay cells ahead of it, a leaf buffer of the
ungated clk registers, or a clk_h or clk_q tap. A group later than its aim
loses delay cells or has them made smaller, step by step, and a group earlier
than its aim gets one, while its latest register stays within the aim. The
aims are 4.05 to 4.40 ns for clk and 4.15 to 4.60 ns for clk_h and clk_q. In
a scratch session on full17's final routes with sign-off's extraction, the
clk part took clk from 3.863-4.558 ns to 3.936-4.477 ns (8 cells removed, 2
added). Trial e14 (b14's routes and the ECO with the clk part) read clk at
3.864 to 4.662 ns and clk_h at 4.184 to 4.878 ns after its ECO; clk's latest
were the ingress entries above, and clk_h's spread came from one SRAM whose
two clock pins hung on taps 0.69 ns apart, the later behind a delay cell of
0.529 ns. The clk_h and clk_q taps were added to the balance after that, and
a session on e14's routes took clk_h to 4.187-4.685 ns.

Two more ECO changes came out of e14:

* A clk_h reset branch (four loads within 852 um of straight tree) ran
  2,125 um on met1 and met2 round the congestion, and two loads read 1.08 ns
  of slew. A low-rule quiet net with several loads routed over 1,400 um and
  over twice its straight tree is now routed again on met3 and met4 with the
  wide rule, and the coupling rounds widen it there rather than lower it. On
  e14's final routes the rule picks that net alone.
* Lane 1's burst count (burst_vaddr to burst_rem) missed by 0.025 ns at the
  end of e14, and the useful-skew step moved no register: its guard (3.9 ns)
  lay below every clk register once the balance had run. The guard is now
  4.15 ns (``eco_clk_skew_latest``).

e14's ECO took 2,515 s, of which the four coupling rounds ahead of the timing
rounds took about 20 minutes.

full18
------

full18 is ``make signoff THREADS=8`` in a clean checkout of bad5887, the
layout of 9c12a67 with the branch rule at 1.3 mm and the reset top of three.
Its ECO stage was stopped once and the checkout moved to e005b5d (the ECO
changes above, which touch only ``flow/eco.tcl``), so the stages up to
routing were built from bad5887 and the ECO and sign-off from e005b5d; the
content stamps redid only the ECO. A second start of the ECO then read a SPEF
that the stopped run's extraction, still running, had written into at the
same time, and stopped on a syntax error; the third start ran through.

Before the ECO, read with sign-off's extraction:

.. code-block:: text

   clk         23046    3.814    4.640    4.500    0.826    0.600  FAIL insertion and skew
   clk_h        7243    4.205    4.889    5.000    0.683    0.600  FAIL skew
   clk first at g_lane[1].u_lane/page_ppn[90]$_DFF_P_/CLK, last at u_ingress/entry[120]$_DFF_P_/CLK

No trunk read more than 0.567 ns of slew. The ECO's balance found 608
groups, made one delay cell smaller and added three, split two long quiet
lines and lifted two detoured quiet nets (``reset_h_225_out``, 1,962 um for
855 um of straight tree, and ``net119630``, 1,821 um for 430 um). Its rounds
went from 54 slew and capacitance misses and -0.203 ns at round 0 to none
and -0.083 ns at round 5 on this session's extraction. After the ECO:

.. code-block:: text

   clk         23046    3.893    4.667    4.500    0.774    0.600  FAIL insertion and skew
   clk_h        7243    4.212    4.675    5.000    0.463    0.600  ok
   clk_q         765    4.320    4.529    5.000    0.210    0.600  ok

clk_h now meets its skew limit. clk's latest registers are still the ingress
entries. Their gate trees span the ingress and the parser, so the 1.3 mm rule
cut them into branches, and the farthest branch sits behind a repeater: the
trunk drives seven loads (0.37 pF, 0.622 ns), the repeater takes 0.672 ns
with 0.567 ns of slew at its input, and no delay cell stands ahead of the gate
that the balance could take out. On full17 the same trees, with one trunk
over 1,565 um of route, read 0.62 ns of slew, within the limit.

full18's sign-off run (two jobs) gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 3516 s
           fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   FAIL  slack        45 of 46 items passed, 3520 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   FAIL  clocks       14 of 16 items passed, 4291 s
           fail slew/func/tt_025C_1v80: 161.38 ps (at most 150), g_lane[1].u_lane/avail[2]$_DFFE_PN0P_/CLK; 10 of 31028 pins over
   PASS  mutants      2 of 2 items passed, 6938 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL oswego_zcp (not signed off): 26 passed; failed: slack, clocks, electrical

Setup is +0.020 ns (lane 1's burst count at ss) and hold +0.063 ns, and no
pin is over the slew limit, so the slack and electrical rows of
``signoff/pending`` are removed. The ten clock pins are the loads of two of
the useful-skew step's buffers (``clk_skew_1`` and ``clk_skew_3``,
``clkbuf_2`` with five registers each, 0.262 ns of slew at ss). With the
guard at 4.15 ns the step moved 35 registers behind 13 buffers, where it had
moved few before. The buffer is now a ``clkbuf_4`` (5712ec8).

.. csv-table:: full17 and full18
   :header: "Figure", "full17 (04993ed)", "full18 (9c12a67 RTL, e005b5d ECO)"

   "Sign-off checks passed", 25, 26
   "Setup at ss (ns)", -0.028, +0.020
   "Hold at ff (ns)", +0.050, +0.063
   "Pins over the slew limit", 69, 0
   "Clock-pin slew at tt (ps)", "", "161.38 (10 pins)"
   "power_mw", 239.06, 238.63
   "cell_area_um2", 1.5108e6, 1.5105e6
   "clk at ss (ns), own report", "3.875 to 4.605", "3.893 to 4.667"
   "clk_h at ss (ns), own report", "4.238 to 4.735", "4.212 to 4.675"
   "Crossing pairs over 0.6 ns at ss", 258, "1 (scan, 0.657)"
   "Quiet nets over 0.33, ss and ff", "2 and 3", "1 and 2"
   "Static drop, VDD and VSS", "0.66% and 0.63%", "0.66% and 0.63%"
   "ECO time (s)", 1786, 2789

The own checks after the sign-off run were run by name, since ``make
signoff`` stops at the failing sign-off run: the clock report fails at ss
(clk insertion and skew) and passes at ff, the crossing report fails at ss on
one scan pair (``u_config/cfg_pt_length[23]`` to the miss handler's
``candidate_vpn[0][8]``, worst functional pair 0.593 ns) and passes at ff,
the reset-assertion report passes at both corners, the scan-shift simulation
passes its 16 chains, the four-state check finds no unknown output, and the
coupling report fails with ``net121155`` (``scan_en``) at 0.344 of the supply
at ss and 0.370 at ff, 12 fF of it to a repeater net of the lane 0 page
store's gate tree. Every one of these checks refused its bad inputs. The
routing check passed at two jobs. Its peak memory was not logged in this run.

full19
------

full19 is the ECO of 5712ec8 (``clkbuf_4`` skew buffers) on full18's routes,
made with ``make eco gds views THREADS=8`` in a checkout of 5712ec8 that held
a copy of full18's stage results, so that the content stamps redid only the
ECO and what follows it. Its ECO took 2,821 s and made the same clock balance,
lifts and skew moves as full18's (35 registers behind 13 buffers). Only the
slack, electrical and clocks checks were run on it (``signoff run
--only slack,electrical,clocks``):

.. code-block:: text

   FAIL  electrical   19 of 21 items passed, 573 s
           fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   FAIL  slack        45 of 46 items passed, 575 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   PASS  clocks       16 of 16 items passed, 1244 s

The two failures are the pending rows that its checkout still held and that
are now removed. Setup is +0.0055 ns at ss (func), hold +0.0638 ns at ff
(shift), and no pin is over the slew limit. The own clock report at ss gives
clk 3.897 to 4.673 ns (skew 0.776), clk_h 4.225 to 4.690 ns and clk_q 4.324
to 4.538 ns. No whole sign-off, own crossing or coupling report and no
release run was made on full19.

Not done
--------

* No release run: neither full18 nor full19 has a whole SIGNOFF PASS.
  full19 is the first 1.2 layout with no failing item in slack, electrical
  and clocks, and its setup margin is thin (+0.0055 ns).
* clk's insertion (4.673 ns) and skew (0.776 ns) at ss still miss the own
  clock report, through the ingress entries' branched trees, and one scan
  crossing pair and the coupling of one ``scan_en`` net miss at ss.
* The ECO takes 46 to 47 minutes, which keeps CI over its 30-minute aim.
* The peak memory of full18's checks was not logged.
