Sign-off and release 1.1
========================

This record covers the runs of release 1.1: the mutant draw and the bench
runs that answer its survivors, the whole sign-off run full8 that failed, and
the sign-off and release runs of the 1.1 layout. The clock and coupling work
behind the layout is in ``closure_06_corners.rst`` and
``closure_07_coupling.rst``.

Mutants
-------

Release 1.0 met both bars of the draw with no margin: 26 of 30 over all
modules and 17 of 20 in control logic, with survivors 0, 2, 23 and 29 over all
modules and 92, 97 and 105 in control.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - New check
   * - 92, 97, 105 (``zcp_xlate_cache.sv`` line 442, ``entry_prefetched``)
     - which entries are marked as read ahead, and so which page-table reads
       follow a hit
     - ``doc/interface.rst`` specifies the read-ahead exactly (which read follows
       a miss, a read in flight and the first use of a page read ahead, three
       order rules, the queue of four, replacement, faults and invalidation).
       The model predicts every read of each run, and the bench fails on a read
       it did not predict, a predicted read never issued, or a read ahead of the
       read that leads to it. A ``corners`` section puts read-ahead pages into
       the sets and ways that the three mutants change.
   * - 0 (``zcp_staging.sv`` line 166, ``owner_lane``)
     - a staging slot that lane 1 freed unused is never returned
     - ``doc/interface.rst`` states the ingress capacity with the write master
       stalled (182 beats for its traffic, with the buffers that hold them).
       ``corners`` makes lane 1 give back slots 0 to 14 unused and then requires
       exactly 182 beats, and 181 is seen with any of those slots lost.
   * - 29 (``zcp_lane.sv`` line 1087, ``hs_valid``)
     - a clk_h reset does not clear a lane's final word that waits for the hole
       map
     - ``corners`` sweeps ``pcie_rst_n`` over every phase of a lane 0 packet, good
       and with the bad flag (179 pulses), including the wait of its final word
       for a stalled write master, each followed by a fence on events and on the
       packet's page. The block must write and report nothing of the cut packet
       after the release.

The sweep does not kill survivor 29. Four of its pulses fall while lane 0's
final word waits, and each time the hole map takes the word at the next clk_h
edge, during its own reset, so ``hs_valid`` clears with or without the
mutation. The word would have to wait longer for the mutation to show, which
needs the hole map to hold the lane's previous final word. A held word waits
only for the round robin or for room in the four-word event queue. That
queue drains one word each clk_q cycle, since the event port never refuses a
word and the hole map drops words while clk_q is in reset, and a lane needs at
least 17 clk to raise its next final word. No input reaches that state.

Survivors 2 and 23 were worked through with scratch cases and hand-made
copies of each mutation, whose port traces equal the design's cycle by cycle
in all twelve runs:

* 2 (``zcp_parser.sv`` line 491, ``!plan_stale`` in ``class_host``) acts
  only in the cycle after a bind or retire decision while ``host_down`` is
  high. The design makes the same host-drop decision one cycle later, with the
  same drop count and the same HOST_RESET event. A scratch case that reached
  that cycle showed one difference at the ports: ``s_axis_tready`` high one
  cycle earlier, with no beat, write, read or event changed. The specification
  does not fix that cycle.
* 23 (``zcp_lane.sv`` line 218, ``beat_accept && bt_last`` in
  ``bad_received``) sits in the dispatch branch, where the term is always 0:
  the parser puts a dispatched packet's first beat on the lane port at least
  one cycle after ``dsp_valid``, so a beat taken in the dispatch cycle belongs
  to an older packet, and an idle lane takes such beats only while it sinks a
  packet cut by a reset, which zeroes the expression either way.

These three stay listed as survivors. The draw with the new bench caught 27 of
30 over all modules and 20 of 20 in control logic (``--only
bench,coverage,mutants``). The two bench changes were written apart and first
clashed in ``corners``: the sweep remapped twelve page-table entries that the
read-ahead section uses, and ``pt.hex`` keeps only the last mapping of an
entry, so 24,619 byte errors followed. The sweep's pages moved clear of them.

Run full8
---------

``make signoff THREADS=8`` from a clean checkout of 3615748:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1103 s
           error rules: openroad exited with -9: ... see build/signoff/full/routing/tile37-1.log
   FAIL  electrical   17 of 19 items passed, 639 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst g_lane[0].u_lane/cm_ppn[22]$_DFFE_PN0P_/RESET_B 0.7753 ns (at most 0.75)
   SIGNOFF FAIL oswego_zcp (not signed off): 27 passed; failed: routing, electrical

The routing check's tool was killed (signal 9) while two layout runs and a
probe ran beside the sign-off run on the same machine, so its verdict says
nothing of the layout. That check was not run again on full8's layout.
Since then nothing runs beside a whole sign-off run.

The slew miss sat on ``reset_c_7_out``, a branch of the clk reset tree whose
buffer drove three leaf buffers beside it and one reset pin 1.2 mm away. The
reset-tree step hung a lone pin on its branch whatever the distance. It now
gives a lone pin farther than half a branch's reach a leaf buffer of its
own. The ECO had read 0.61 ns on that pin, because its extraction differed
from sign-off's (``closure_06_corners.rst``).

full8 also gave setup +0.106 ns and hold +0.0023 ns. Its layout was measured
with the own reports on sign-off's extraction: clk's latest arrival was
4.537 ns, over the 4.5 ns limit, and seven quiet nets were over the coupling
ceiling. Both led to the changes of dfa6176.

Run full9
---------

``make signoff THREADS=8`` from a clean checkout of ced9edd, whose ECO
routed the quiet nets over the ceiling again after its timing rounds:

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 8 pins over; worst 0.8114 ns (at most 0.75)

All eight pins hung on ``scan_en`` nets that the last coupling pass had
routed again with wider spacing, and no slew repair followed it. The run was
stopped there, and its other checks were not read. 7745c61 dropped that
pass, and the ECO now measures the quiet nets between its rounds
(``closure_07_coupling.rst``).

Run full10, a clean checkout of 7745c61, was cut off in its ECO when its
session ended, and gave no result.

Run full11
----------

``make signoff THREADS=8`` from a clean checkout of ab6b929 was stopped as
its sign-off run started, because its ECO log showed one ``scan_en`` net in
the channel between the translation SRAMs over the coupling ceiling after
the last round (``net123158``, 0.409 at ss with the widest rule,
``closure_07_coupling.rst``). ebd46ae moves such a net to met1 and met2.

Run full12, release 1.1
-----------------------

``make signoff THREADS=8`` from a clean checkout of ebd46ae, with eight
sign-off jobs (the Makefile's default then):

.. code-block:: text

   ERROR routing      5 of 6 items passed, 986 s
           error rules: openroad exited with -9: ... see build/signoff/full/routing/tile37-1.log
   FAIL  electrical   17 of 19 items passed, 502 s
           fail slew/func/ss_100C_1v60: 12 pins over; worst load_slew121118/A 0.8455 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed, 886 s
           fail slew/func/tt_025C_1v80: 151.06 ps (at most 150), u_parser/b_keep[0]$_DFFE_PP_/CLK; 44 of 31028 pins over
   SIGNOFF FAIL oswego_zcp (not signed off): 26 passed; failed: routing, clocks, electrical

.. list-table:: full12, sign-off's figures
   :header-rows: 1

   * - Figure
     - full7 (release 1.0)
     - full12
   * - setup slack (func, ss)
     - +0.088 ns
     - +0.157 ns
   * - hold slack (func, ff)
     - +0.048 ns
     - +0.065 ns
   * - recovery (func, ss) and removal (func, ff)
     - +1.784 and +0.098 ns
     - +2.373 and +0.114 ns
   * - cell area
     - 1.6926e6 um2
     - 1.6503e6 um2
   * - power at tt
     - 353.1 mW
     - 342.9 mW
   * - static IR drop
     - 1.20%
     - 1.15% (20.7 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - mutants, all modules and control
     - 26 of 30, 17 of 20
     - 27 of 30, 20 of 20

Routing
~~~~~~~

The check's tool was killed for memory (the kernel's log shows an
``openroad`` process at 25 GB) while other checks ran beside it. The check
loads the whole layout once for each strip of the die, in two tilings. A run
of that check alone with one job was stopped by hand in its second tiling,
and its verdict says nothing. In the release run, at three jobs, it ran to
its end and passed 6 of 6 items, with the note that nets with a non-default
rule were held to the LEF's spacing. ``make signoff`` now runs three checks
at a time.

Clocks and electrical
~~~~~~~~~~~~~~~~~~~~~

The clock-pin slew at tt and clk's lateness at ss in the own clock report
come from the tree builder's slew aim (``closure_09_lane_trees.rst``). The
12 slow pins hang on ``net121101``, a ``scan_en`` net that the ECO's
coupling repair gave the widest rule before its timing rounds. The ECO lifts
the test nets' case for a slew repair in its first round only, with 20% of
margin on its own extraction, which read spaced quiet nets up to 57% lower
than sign-off's on full8. Which of the two let this net through was not
traced. Repairing the test trees in every round
(full13, the flow of 4dbe574) left setup at -1.059 ns on the layout tool's
extraction after six rounds, with 689 buffers added in round 4, so full13
was stopped in its ECO and the change was taken back.

Own checks
~~~~~~~~~~

Run by name on full12's layout, since ``make signoff`` stops at the
command's failure:

.. list-table:: Own checks, full12
   :header-rows: 1

   * - Check
     - ss_100C_1v60, max RC
     - ff_n40C_1v95, min RC
   * - clock report
     - FAIL: clk 4.666 ns (limit 4.5), skew 0.654 ns (limit 0.6); clk_h 4.579 and clk_q 4.475 ns pass
     - PASS: clk 1.755, clk_h 1.736, clk_q 1.672 ns, skew at most 0.248 ns
   * - crossing report
     - PASS: worst functional pair 0.502 ns, lane 0's gate +1.515 ns of setup
     - PASS: worst functional pair 0.205 ns, lane 0's gate +1.302 ns of hold
   * - reset-assertion report
     - PASS in func; shift reported, not judged
     - PASS in func; shift reported, not judged
   * - coupling report, sign-off's extraction
     - PASS: worst 0.269 of 3,780 nets
     - PASS: worst 0.290
   * - scan shift simulation
     - PASS: 16 chains of 1,939 to 1,940 flops, no error
     -
   * - four-state check
     - PASS: no control output unknown after reset
     -

Each check also refused its bad input: the tight clock limits (clock and
crossing reports), the min SPEF at ss and a SPEF without or against its
rules file, both broken scan netlists, the unreset top of the four-state
check, the asynchronous clock groups of the reset-assertion report, and a
ceiling of 0.01 and a SPEF without coupling for the coupling report.

Release run
~~~~~~~~~~~

``signoff run signoff/oswego_zcp.toml --release -j 3`` on full12's layout,
with the sources of ebd46ae:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2261 s
   FAIL  electrical   17 of 19 items passed, 620 s
   FAIL  clocks       14 of 16 items passed, 1490 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL oswego_zcp (not signed off): 28 passed; failed: clocks, electrical

The clocks and electrical items are those of full12, and every figure of
full12's record matched. Release 1.1 is therefore not signed off. Its
misses stand in ``signoff/pending`` with their figures.

``make handoff`` refused the layout, since it copies the clock report only
where that report passed, so no hand-off views of 1.1 were written and
``make forwarded-clocks`` was not run. ``make picture`` drew
``runs/placed.png`` and ``runs/routed.png`` from full12's layout.

Run full14, after the release
-----------------------------

``make signoff THREADS=8`` from a clean checkout of bfa6ede, whose flow adds
a 0.21 ns leaf slew aim for the tree builder and 40% of slew margin on the
test trees to that of 1.1, with three sign-off jobs:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1336 s
   FAIL  drc          3 of 4 items passed, 1577 s
           fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1492.15, 1297.68) in oswego_zcp
   PASS  clocks       16 of 16 items passed, 1861 s
   PASS  routing      6 of 6 items passed, 2429 s
   SIGNOFF FAIL oswego_zcp (not signed off): 28 passed; failed: drc

Setup read +0.079 ns, hold +0.057 ns, power 354.4 mW, static drop 1.21% and
the clock-pin slew at tt 137 ps. The own clock report passed at both corners
(clk 3.972 to 4.445 ns at ss, skew 0.473 ns), and the crossing report too
(worst pair 0.512 ns at ss, 0.205 ns at ff). The coupling report on
sign-off's extraction read ``net121194`` (``scan_en``) at 0.317 at ss and
0.334 at ff, over the 0.33 ceiling; the ECO had read it at 0.338 at ff after
its last round and had no round left. The reset trees read 3.693, 3.911 and
1.019 ns. The met3 hole and that net were not traced further, no release run
was made, and both stand in ``signoff/pending``. The reset-assertion, scan
and four-state checks were not run on full14. ``runs/signoff.csv`` keeps
full12's record, that of the release.
