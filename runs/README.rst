Runs
====

These notes record the runs of the layout flow that decided something: what was run,
what the reports said, and what changed because of it. The flow itself is described
by the Makefile, ``tools/pnr.mk`` and ``flow/``. Pictures of the latest run on the
synthesized netlist are ``placed.png`` (cell density after detailed placement) and
``routed.png`` (the clock wiring), drawn from full24 and full26 by ``flow/picture.tcl``.

Records
-------

* ``trial_synthesis.rst``: lane count against cell count.
* ``layout_01_tree_depth.rst``: why the tree builder's trees were 18 to 30 levels
  deep, and the cell list and net sizes that cut them.
* ``layout_02_divider_branch.rst``: why padding clk also delayed clk_h, and the
  divider's place on the trunk.
* ``layout_03_taps.rst``: trunk, clk_h taps and balancing, with the routed clock
  and crossing reports.
* ``layout_04_congestion.rst``: global route overflow, from 1,923 tracks down.
* ``layout_05_modes.rst``: shift mode in the repairs.
* ``layout_06_handoff.rst``: the ECO, GDS and views stages and the files they leave.
* ``layout_07_synthesized.rst``: the synthesized netlist: dense groups, a gate on clk_h,
  fan-out at the root, and the results that ``placed.png`` and ``routed.png`` show.
* ``signoff_01_first_runs.rst``: the whole sign-off runs full1 and full2 and what
  followed from them.
* ``signoff_02_final.rst``: the layout of full4 and its whole sign-off run.
* ``layout_08_signoff_faults.rst``: the faults that sign-off found on the routed layout
  (antennas, slew on the test nets, clock-pin slew at the root, inputs with no buffer,
  npc.2 beside ``and2_0``) and the flow's changes for them.
* ``closure_01_rtl_reading.rst``: the sign-off reader and the staging buffer's
  slot offer, the minimal cases, and the RTL rewrite.
* ``closure_02_reset_trees.rst``: the reset trees built by script, and the
  shift recovery miss of full4.
* ``closure_03_reset_assertion.rst``: timing of the clear arcs across reset
  domains, and the synchronous clears that close it.
* ``closure_04_slew.rst``: slew after antenna repair, and the ECO in rounds.
* ``closure_05_area.rst``: the area from synthesis to the routed layout, by
  class and stage, and the hold repair.
* ``signoff_03_closure.rst``: the whole sign-off run after these changes.
* ``signoff_04_release.rst``: port buffers, the ECO on the kit's RC rules, the
  mutant draw and the bench runs that answer it, a lane fault after a clk_h
  reset, and the sign-off and release runs.
* ``closure_06_corners.rst``: the clock, crossing and reset-assertion reports
  at both signed-off corners, sign-off's extraction in the ECO, and clk's
  insertion at ss.
* ``closure_07_coupling.rst``: coupling on the reset, ``scan_en`` and
  ``test_mode`` nets, its bound, the spacing rules and the ECO's repair.
* ``closure_08_reset_split.rst``: the clk reset tree's path across the SRAM
  column, and the cut at the widest gap.
* ``closure_09_lane_trees.rst``: the depth of the lanes' gated clock trees and
  the tree builder's slew aim.
* ``signoff_05_release11.rst``: the mutant draw of release 1.1 and its
  survivors, and the whole sign-off and release runs of 1.1.
* ``closure_10_holes_low_layers.rst``: full14's met3 hole and its fill in the
  ECO, and the low-layer rule for a ``scan_en`` net over the coupling ceiling.
* ``signoff_06_release11.rst``: full15, its sign-off and release runs, and the
  figures of release 1.1.
* ``recovery_01_breakdown.rst``: power and area of release 1.1 by class and
  unit, and the candidate recoveries ranked by what each saves.
* ``recovery_02_gating.rst``: the clock gates of the enable banks, the
  structures tried and dropped, the placement repair, and the 1.2 layouts.
* ``recovery_03_quiet_routes.rst``: routing rules for the quiet nets from the
  first route, the trials, and the repair's own coupling warning.
* ``recovery_04_clock_tree.rst``: where the gated clk trees lose their time,
  the star and flat gate trees, delay cells ahead of the gates, and the whole
  sign-off run of full17.
* ``recovery_05_routed_balance.rst``: slew on long gate trunks and the reset
  tops, the clock balance on the routes in the ECO, detoured quiet nets, and
  the whole sign-off run of full18.
* ``repair_01_frames_and_reads.rst``: five faults at the ports and their
  fixes, the directed runs that show them, three checks made strict, the
  mutant survivors of the repaired RTL, and full20, its ECO stops and its
  sign-off.
* ``closure_11_branched_trees.rst``: why full20's branched gate trees miss
  clk's insertion and skew, the trials of a new tree structure and ECO
  balance on full20's placement (full21), and why they were not kept. The
  trials' flow is ``closure_11_full21.patch``, applied to b06e113.
* ``closure_12_last_clock_passes.rst``: the clock passes and repair rounds
  after the ECO's timing rounds, the faults found in them, how full24 was
  made, its own reports and its sign-off.
* ``closure_13_port_budgets.rst``: why the ECO's final report and sign-off
  disagreed on the clk port paths, the last rounds on sign-off's port budgets,
  the skew buffers of the crossing registers, full25 (with its sign-off) and
  full26, and the trials that were dropped.

Summary
-------

Figures are at the slow corner for setup and the worst of both corners for hold,
after the last stage reached. Overflow is that of global routing after repair, in
tracks. DRC counts the router's violations. Area is the design area that the flow reports, the 14 macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - committed flow, one tree call (``layout_01``)
     - throw-away
     - clock tree
     - not kept
     - not kept
     - not kept
     - -
     - -
     - -
   * - taps and balancing, first route (``layout_03``)
     - throw-away
     - fill
     - 0.00
     - 0.00
     - -0.67
     - 1,923
     - 0
     - 4,815,928
   * - floorplan changes, density 0.55 (``layout_04``)
     - throw-away
     - fill
     - 0.00
     - 0.00
     - -0.72
     - 481
     - 0
     - not kept
   * - whole flow, functional repair (``layout_04``)
     - throw-away
     - views
     - 0.00
     - 0.00
     - +0.15
     - 25
     - 0
     - 4,832,504
   * - whole flow, four scenes (``layout_05``)
     - throw-away
     - views
     - 0.00
     - 0.00
     - +0.11
     - 44
     - 0
     - 4,809,670

   * - synthesized netlist, first complete run (``layout_07``)
     - synthesized, 98,668 cells
     - views
     - 0.00
     - 0.00
     - +0.14
     - 148
     - 0
     - 5,125,804
   * - synthesized netlist, gate's line from the root (``layout_07``)
     - synthesized, 98,676 cells
     - views
     - 0.00
     - 0.00
     - +0.13
     - 201
     - 0
     - 5,144,592
   * - sign-off's LEF view of the diode (``layout_08``)
     - synthesized, 78,348 cells
     - views
     - 0.00
     - 0.00
     - -0.42
     - 80
     - 0
     - 4,580,643
   * - test nets repaired with their case lifted (``layout_08``)
     - synthesized, 78,811 cells
     - views
     - 0.00
     - 0.00
     - +0.11
     - 846
     - 0
     - 4,599,280
   * - input buffers, gate branch at the clock root (``layout_08``)
     - synthesized, 78,599 cells
     - views
     - 0.00
     - 0.00
     - +0.11
     - 101
     - 0
     - 4,589,731
   * - ``and2_0`` padded as ``conb_1`` (``layout_08``)
     - synthesized, 78,599 cells
     - views
     - 0.00
     - 0.00
     - +0.14
     - 94
     - 0
     - 4,583,698
   * - layout of full4, scan fix of the reset synchronizers (``signoff_02_final``)
     - synthesized, 78,763 cells, two lanes
     - views
     - -1.10 (shift recovery of por_n; func +0.14)
     - -7.65
     - +0.14
     - 201
     - 0
     - 4,638,584
   * - ECO with scenes defined twice (``signoff_04``, run full6)
     - synthesized, 78,091 cells, two lanes
     - views
     - 0.00
     - 0.00
     - +0.05
     - 249
     - 0
     - 4,637,874
   * - ECO with one SPEF for each scene (``signoff_04``, run full7, release 1.0)
     - synthesized, 78,091 cells, two lanes
     - views
     - 0.00
     - 0.00
     - +0.05
     - 249
     - 0
     - 4,619,835
   * - ECO measuring the quiet nets between rounds, median reset cuts (``closure_07``, run12)
     - synthesized, 78,091 cells, two lanes
     - ECO
     - 0.00
     - 0.00
     - +0.06
     - 6,096
     - 0
     - 4,601,046
   * - reset trees cut at the widest gap (``closure_08``, run13)
     - synthesized, 78,091 cells, two lanes
     - ECO
     - 0.00
     - 0.00
     - +0.06
     - 808
     - 0
     - 4,603,995
   * - tree builder's slew aim 0.25 ns (``closure_09``, run15)
     - synthesized, 78,091 cells, two lanes
     - ECO
     - 0.00
     - 0.00
     - +0.06
     - 722
     - 0
     - 4,593,176
   * - test trees held in timing repair, clk target 3.85 ns (``closure_07``, run16)
     - synthesized, 78,091 cells, two lanes
     - ECO
     - 0.00
     - 0.00
     - +0.05
     - 930
     - 0
     - 4,587,661
   * - full11, ``make signoff`` of ab6b929, stopped as sign-off began (``signoff_05``)
     - synthesized, 78,091 cells, two lanes
     - ECO
     - +0.021 (ECO's last round)
     - 0.00
     - +0.080
     - 1,139
     - 0
     - not kept
   * - full12, ``make signoff`` of ebd46ae, release 1.1 (``signoff_05``)
     - synthesized, 78,091 cells, two lanes
     - sign-off
     - +0.157 (sign-off)
     - 0.00
     - +0.065 (sign-off)
     - 1,139
     - 0 (sign-off's routing check passed in the release run)
     - 4,577,528
   * - full14, ``make signoff`` of bfa6ede, 0.21 ns leaf slew and 40% test-net margin (``signoff_05``)
     - synthesized, 78,091 cells, two lanes
     - sign-off
     - +0.079 (sign-off)
     - 0.00
     - +0.057 (sign-off)
     - 1,333
     - 0 (router); sign-off's DRC one m3.7 hole
     - 4,634,348
   * - full15, ``make signoff`` of 6edae7d, metal holes filled, low-layer coupling rule (``closure_10``, ``signoff_06``), release 1.1
     - synthesized, 78,091 cells, two lanes
     - sign-off
     - +0.074 (sign-off)
     - 0.00
     - +0.057 (sign-off)
     - 1,333
     - 0 (sign-off's routing check passed in the release run)
     - 4,634,353
   * - full13, test trees repaired in every ECO round, 0.21 ns leaf slew (``signoff_05``)
     - synthesized, 78,091 cells, two lanes
     - ECO, stopped
     - -1.10
     - -3.86
     - +0.07
     - 755
     - 0
     - 4,598,883
   * - full16, ``make signoff`` of 5d72a3c, clock gates (``recovery_02``), stopped after the ECO
     - synthesized, 75,741 cells, two lanes, 445 clock gates
     - sign-off slack and electrical
     - -0.280 (sign-off)
     - n/a
     - +0.063 (sign-off)
     - not read
     - 0 (router)
     - 4,438,736
   * - full16b, the ECO of 62ea1e7 on full16's routes (``recovery_02``)
     - the same
     - sign-off slack and electrical
     - -0.175 (sign-off)
     - n/a
     - +0.057 (sign-off)
     - not read
     - 0 (router)
     - 4,438,928
   * - full17, ``make signoff`` of 04993ed, gated trees built flat (``recovery_04``)
     - synthesized, 75,727 cells, two lanes, 445 clock gates
     - whole sign-off (SIGNOFF FAIL)
     - -0.028 (sign-off)
     - -0.074 (sign-off)
     - +0.050 (sign-off)
     - 2,108
     - 0 (router)
     - 4,438,002
   * - full18, ``make signoff`` of the RTL of 9c12a67, routes of bad5887, ECO of e005b5d (``recovery_05``)
     - synthesized, 75,727 cells, two lanes, 445 clock gates
     - whole sign-off (SIGNOFF FAIL, clock-pin slew at tt)
     - +0.020 (sign-off)
     - 0 (sign-off)
     - +0.063 (sign-off)
     - 129
     - 0 (router)
     - 4,437,776
   * - full20, ``make signoff`` of ddbfc97, the frame and read repairs, ECO of 37889a6 (``repair_01``)
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - whole sign-off (SIGNOFF FAIL, cell-area goal)
     - +0.060 (sign-off)
     - 0 (sign-off)
     - +0.070 (sign-off)
     - 973
     - 0 (router)
     - 4,474,957
   * - full21, ``make eco`` of ``closure_11_full21.patch`` on b3a5846 (``closure_11``), not kept
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - ECO, no sign-off
     - -0.35 (ECO)
     - -0.42 (ECO)
     - +0.07 (ECO)
     - 84
     - 0 (router, before the ECO)
     - 4,487,832
   * - full22, full21's routes, its ECO alone with full20's aims (``closure_11``), not kept
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - ECO
     - 0.00 (ECO)
     - 0.00 (ECO)
     - +0.07 (ECO)
     - 84
     - 0 (router, before the ECO)
     - 4,479,937
   * - full23, as full22 with fewer delay-cell swaps (``closure_11``), not kept
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - ECO
     - -0.02 (ECO)
     - -0.06 (ECO)
     - +0.06 (ECO)
     - 84
     - 0 (router, before the ECO)
     - 4,486,711
   * - full24, ``make eco`` of 1fcc62f's layout stages and rounds, its last ECO steps run again alone with d79e179 (``closure_12``)
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - whole sign-off (SIGNOFF FAIL, slack -0.0255 ns; cell-area goal open)
     - -0.01 (ECO)
     - -0.01 (ECO)
     - +0.08 (ECO)
     - 84
     - 0 (router)
     - 4,490,476
   * - full25, ``make signoff`` of fd7f48c from a clean clone: ECO and the last rounds on sign-off's port budgets (``closure_13``)
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - whole sign-off (SIGNOFF FAIL: routing check's router killed for memory; slack -0.0104 ns and cell-area goal open)
     - -0.01 (last rounds)
     - -0.02 (last rounds)
     - +0.08 (last rounds)
     - 84
     - 0 (router)
     - 4,489,901
   * - full26, full25's ECO database through a52df8a's crossing registers' stage and last rounds (``closure_13``)
     - synthesized, 77,103 cells, two lanes, 447 clock gates
     - sign-off's routing, antenna, clocks, electrical and crossings checks passed, slack open (-0.0089 ns); the others not run
     - -0.01 (last rounds)
     - -0.02 (last rounds)
     - +0.08 (last rounds)
     - 84
     - 0 (router)
     - 4,489,924

The hold figure of the first two rows is the estimate after detailed routing, before
the ECO stage existed in its present form. The throw-away netlist had four lanes and
34,560 clk registers, where the synthesized one of that time had three lanes and 40,501 registers
in all. The two synthesized rows are of two versions of the netlist, made ten
minutes apart. The hold miss of the first ``layout_08`` row lies at ``clk_h_out`` in
shift mode, under the shift SDC that timed the forwarded ports as data outputs.
From run12 on, WNS, TNS and hold are the ECO's final report on sign-off's
extraction. run16's last ECO round read -0.069 ns of setup on the layout tool's
own extraction, where that report read none, and run16 was not signed off.

Outline
-------

``scripts/floorplan.py`` derives the outline from the netlist's cell area at 56%
utilization of the L's core. For the frozen two-lane netlist it gave a bounding
box of 3004.3 by 3005.6 um, with the notch above 0.60 W and 0.55 H, and an L core
of 7.280 mm2. After the ECO of the release layout the cells and macros take
63.5% of that core. The
earlier three-lane netlist gave 3132.14 by 3133.44 um and 7.918 mm2.
