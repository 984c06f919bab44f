Releases
========

Oswego-ZCP is released as one flat hard block in sky130hd, 3004.26 by
3005.60 um with an L outline, at 112 MHz with divided clocks of 56 and 28 MHz,
two placement lanes and 14 SRAM macros. Chip integration places it twice, once
per camera port (``doc/integration.rst``).

Release 1.2
-----------

Release 1.2 is the power and area recovery of 1.1: the same ports, clocks,
outline, SRAMs and limits, with the register banks that load under an enable
behind clock gates (``doc/plan.rst``, Clock gating). It also mends five
faults seen at the ports: packets lost while a new frame's BIND waited in the
hole map, late packets of completed or older blocks that bound new frames,
extended headers of 16 to 19 bytes, the reason of a wrong ID with the bad
flag, and a read-ahead at the cleared PT_BASE after ``mac_rst_n``
(``runs/repair_01_frames_and_reads.rst``). It is not released. Its latest
layout, full26 (the flow of a52df8a; ``runs/closure_13_port_budgets.rst``),
meets every clock target in the own reports at both corners, with four
``scan_en`` nets over the coupling ceiling and -0.010 ns of setup in its final
report. The whole sign-off ran on full25, the same flow without the crossing
registers' stage: SIGNOFF FAIL, with 26 checks passed, the routing check's
router killed for memory while other runs shared the machine, and slack
(-0.0104 ns) and the cell-area goal (1.5627e6 um2) open on their pending rows.
On full26, sign-off's routing, antenna, clocks, electrical and crossings checks
pass and slack stays open (-0.0089 ns); its other checks were not run there.
No release run was made.

The RTL changed for 1.2, so its freeze commit is the latest that changes it
(35c7a0c, the repairs), and 1.1 is still rebuilt from a checkout of 6edae7d with its own
flow. A 1.2 release needs one ``make signoff`` from a clean checkout that gives
SIGNOFF PASS by itself, then the release run on that layout.

Release 1.1
-----------

Release 1.1 is the layout of commit 6edae7d, made by run full15, and it is
rebuilt from a checkout of that commit. It is signed off: the release run on
its layout gave SIGNOFF PASS. The RTL of 1.1 is that of the freeze commit
04cce41, unchanged since 1.0. Commits after 6edae7d change documents,
records and pictures.

A first build of 1.1, the layout of ebd46ae (run full12), failed the clocks
and electrical checks and the own clock report at ss, and was withdrawn
before hand-off; a build of bfa6ede (run full14) failed DRC on one met3 hole
and the coupling report at ff. Both are recorded in
``runs/signoff_05_release11.rst`` and ``runs/closure_10_holes_low_layers.rst``.

What changed, and why:

- The own clock, crossing and reset-assertion reports run at both signed-off
  corners, ss_100C_1v60 with the kit's max RC rules and ff_n40C_1v95 with the
  min rules, on sign-off's extraction, and refuse a SPEF of the wrong corner.
  On 1.0's layout they showed clk at 4.634 ns at ss, over its 4.5 ns limit.
  The clock tree now centres the clk taps on a target of their own, the
  lanes' clock gates hang on two inverters in place of two buffers, and the
  tree builder aims its leaves at 0.21 ns of slew in place of its default
  0.163 ns, which makes the lanes' gated trees shallower, and full15's
  clock-pin slew at tt read 136.38 ps against 150 (``runs/closure_09_lane_trees.rst``).
- The reset, ``scan_en`` and ``test_mode`` nets are held below a coupling
  share of one third of the supply. They get wider spacing, keep to met3 and
  met4 where they span more than 25 um, and the ECO routes the worst again
  with wider rules, before its timing rounds and between them; a net still
  over with a wider rule moves to met1 and met2 with the widest spacing and
  stays there. Timing repair no longer rebuilds the ``scan_en`` tree, and
  the test trees' slew repair keeps 40% of margin. The router's warning on
  these nets remains, since its estimate does not follow the routes.
- The ECO fills metal holes under the kit's minimum enclosed area, which a
  loop of one net's route can close and the router does not check.
- The extraction of the flow takes the kit's via resistance, and the ECO's
  final SPEFs come from sign-off's extractor.
- The read-ahead and the ingress capacity with the write master stalled are
  specified exactly, and the bench checks every page-table read, the capacity
  and a ``pcie_rst_n`` sweep over every phase of a lane's packet.
- The reset trees are cut at the widest gap between their pins, so that no
  branch crosses the SRAM column and back. The reset-tree target is derived
  from clk's recovery budget (5.0 ns), and the clk tree, which read 5.61 ns,
  now meets it (3.693 ns in full15).
- ``make signoff`` runs three sign-off checks at a time, since the routing
  check's tool holds 25 GB for each strip of the die.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Verdict
   * - full15
     - ``make signoff THREADS=8`` from a clean checkout of 6edae7d (build folder empty), three sign-off jobs
     - SIGNOFF FAIL, 28 checks passed; failed: routing, whose tool was killed for memory (exit -9) while other checks ran beside it. No other check failed
   * - own checks
     - clock, crossing, reset-assertion and coupling reports at ss (max RC) and ff (min RC), scan shift and four-state simulations, each also on its bad input, on the layout of full15
     - all pass; every bad input refused
   * - release run
     - ``signoff run signoff/oswego_zcp.toml --release -j 2 --out build/signoff/release`` on the layout of full15
     - SIGNOFF PASS, 30 checks passed, 4 not applicable; routing passed 6 of 6 items, and the record check matched full15's figures (20 of 20 items)
   * - hand-off
     - ``make handoff`` and ``make forwarded-clocks`` on the layout of full15
     - views written and read back (``handoff check: PASS`` for both corners and both modes)

Figures are in ``runs/signoff.csv``, which full15's ``--record`` wrote, and
``runs/signoff_06_release11.rst``. The release run took 69 minutes at two
jobs. The GDS of release 1.1 has SHA-256
``d7e27613debaa5bbd0462f8ba8ba5f2087b5a05751e384efbf5d634ddcf2717a``.

Open items of 1.1 (none fails sign-off or the release bars):

- Survivors 2, 23 and 29 of the draw over all modules (27 of 30 caught), with
  their reasons in ``runs/signoff_05_release11.rst``.
- ``make signoff`` at three jobs can lose the routing check to memory, as in
  full15; the release run at two jobs passed it.
- The coupling rule for the low layers was chosen on one net of one layout,
  and the ECO used all six of its rounds before its last coupling
  measurement came out clean (``runs/closure_10_holes_low_layers.rst``).
- The items of 1.0 that still hold (``README.rst``).

Release 1.0
-----------

Release 1.0 is commit db5979a, and it is rebuilt from a checkout of that
commit as its own copy of this file says. Its RTL is that of the freeze
commit 04cce41, and its flow and constraints are those of e5bf9c0.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Verdict
   * - full7
     - ``make signoff THREADS=8`` from a clean checkout of e5bf9c0 (build folder empty)
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
   * - own checks
     - clock, crossing, scan-shift, four-state and reset-assertion checks, each also on its bad input, on the layout of full7 with the scripts of cc26028
     - all pass
   * - release run
     - ``signoff run signoff/oswego_zcp.toml --release`` on the layout of full7 with the sources of 82ad487
     - SIGNOFF PASS at the release bars, 30 checks passed (the record check passed its 20 items: full7's 18 figures matched)

Both sign-off runs read the same layout, since make rebuilt nothing between
them. Their figures are in ``runs/signoff.csv`` and
``runs/signoff_04_release.rst``.

Contents
~~~~~~~~

Nothing built is kept in git. The release is rebuilt from the repository:

- RTL (``rtl/``), the reference model (``model/``) and the self-checking
  testbench with its twelve runs (``tb/``, ``tests/cases/``),
- constraints for the functional and scan-shift modes (``constraints/``),
- the layout flow (``flow/``, ``scripts/``, ``Makefile`` and ``tools/``),
- the sign-off configuration and the locked limits (``signoff/``),
- the records of the runs (``runs/``) and these documents (``doc/``).

``make handoff`` writes the views for chip integration into
``build/handoff/``: the routed database, GDS, abstract LEF, Liberty models at
ss_100C_1v60 and ff_n40C_1v95, the routed netlist, SPEF for the slow and fast
extraction, SDC for func and shift, the clock and crossing reports, and a
MANIFEST with the size and SHA-256 of each file. For release 1.0 the GDS has
SHA-256 ``4ca9da6f...``.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools of ``tools/README.rst`` and the sky130A
PDK under ``$PDK_ROOT``:

.. code-block:: sh

   make signoff THREADS=8      # synthesis, layout, GDS, views, sign-off, own checks
   make handoff                # views for chip integration, read back
   make forwarded-clocks       # latency of the forwarded clocks on the views

The thread count is part of each stage's stamp, so a rebuild at another count
redoes the layout. On this machine the layout takes about 8 minutes and the
sign-off run about 45.

Open items
~~~~~~~~~~

None of these fails sign-off or the release bars.

- The clk reset tree reads 4.46 ns from its top buffer with the kit's max RC,
  over its own 4.0 ns target. Recovery on that path has +2.24 ns.
- The mutant draw over all modules catches 26 of 30, exactly the bar. Four
  survivors remain, each worked through without a port effect that the
  specification fixes.
- Synthesis warns that registers on the hole map's gated scan clock and on
  ``clk`` exchange data, which a zero-delay simulation could race. No test aims
  at it.
- The router estimates that coupling could move up to ten reset-tree nets by
  up to 0.71 of the supply. No limit asks for crosstalk, and sign-off times
  none.
- The own clock, crossing and reset-assertion reports use the nominal RC
  rules, and the crossing report judges lane 0's clock gate by slack rather
  than by the pair rule.
- The rtl and equivalence checks hold ``scan_en`` at 0. DRC and LVS take the
  SRAMs as black boxes.
- Metal density was not checked. SRAM timing and power rest on the typical
  view alone, so power and IR drop are estimates. No mirrored or rotated copy
  was checked by DRC, LVS or timing.
