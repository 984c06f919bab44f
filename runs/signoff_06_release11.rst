Release 1.1: full15 and its release run
=======================================

Runs
----

full15 is ``make signoff THREADS=8`` from a clean clone of 6edae7d with an
empty build folder, three sign-off jobs. Synthesis gave the 78,077 cells of
every earlier run of this RTL; the layout repeated the stages of full14 up
to the fill, and the ECO (1,037 s) used the rules of
``closure_10_holes_low_layers.rst``:

.. code-block:: text

   eco: coupling after round 4, 1 quiet nets over 0.30
   eco: coupling after round 5, 0 quiet nets over 0.30
   metal holes: 1 under the minimum area
   metal holes: met3 hole of 0.1021 um2 at (1491985 1297525) (1492320 1297830) filled on net122808
   reset tree c: from reset_c_498, insertion 0.386 to 3.693 ns (at most 5.0)
   reset tree h: from reset_h_951, insertion 0.471 to 3.911 ns (at most 5.0)
   reset tree q: from reset_q_47, insertion 0.170 to 1.019 ns (at most 5.0)

Its sign-off run (excerpt):

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1770 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 568 STEP 5285 ;; see build/signoff/full/routing/tile37-1.log
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  clocks       16 of 16 items passed, 2317 s
   SIGNOFF FAIL oswego_zcp (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

The check's tool exited on signal 9, and the kernel log holds kills of it
for memory at 25 to 26 GB of resident memory, with the DRC and other checks
running beside it on the 47 GB machine. In full14, at the same three jobs, it passed.

The own checks were then run by name on full15's layout (``make
clock-report crossing-report scan-sim xcheck reset-report check-fails
xcheck-fails reset-report-fails``, and ``make coupling-report
coupling-report-fails`` on sign-off's ``parasitics/`` SPEFs): all passed, and
each refused its bad input.

The release run followed on the same layout, with nothing else running:
``signoff run signoff/oswego_zcp.toml --release -j 2 --out
build/signoff/release`` (69 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2263 s
   PASS  electrical   19 of 19 items passed, 2562 s
   PASS  slack        45 of 45 items passed, 2563 s
   PASS  clocks       16 of 16 items passed, 3289 s
   PASS  routing      6 of 6 items passed, 3565 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 4130 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oswego_zcp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` and ``make forwarded-clocks`` then passed on the layout.

Figures
-------

.. list-table:: full15 (sign-off) and its own checks
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst (func, ss)
     - +0.073682 ns
   * - hold, worst (func, ff)
     - +0.056589 ns
   * - recovery (func, ss) and removal (func, ff)
     - +2.2541 ns, +0.11458 ns
   * - clock-pin slew at tt
     - 136.38 ps (limit 150), ``u_parser/bt_data[9]``
   * - slew at ss, worst
     - 0.434 ns at an SRAM ``wmask0`` pin (limit 0.75)
   * - power (tt, workload) and static IR drop
     - 354.44 mW; VDD 1.21% (21.7 mV), VSS 1.16%
   * - cell area, utilization
     - 1,707,122 um2, 52.0%
   * - mutants
     - 27 of 30 over all modules (survivors 2, 23, 29), 20 of 20 in control
   * - clock report, ss with max RC
     - clk 3.972 to 4.445 ns (skew 0.473), clk_h 4.184 to 4.662 (0.478), clk_q 4.339 to 4.486 (0.147)
   * - clock report, ff with min RC
     - clk 1.487 to 1.666 ns (skew 0.179), clk_h 1.553 to 1.771 (0.218), clk_q 1.592 to 1.689 (0.097)
   * - forwarded clocks at their registers, ss / ff
     - clk_h_out 0.157 / 0.063 ns, clk_q_out 0.422 / 0.212 ns (limit 0.6)
   * - crossing pairs, worst functional and scan
     - ss 0.512 and 0.465 ns; ff 0.205 and 0.202 ns (limit 0.6)
   * - coupling on the quiet nets, sign-off's extraction
     - worst 0.280 at ss (max RC) and 0.294 at ff (min RC), both ``net121194`` (ceiling 0.33)
   * - GDS SHA-256
     - ``d7e27613debaa5bbd0462f8ba8ba5f2087b5a05751e384efbf5d634ddcf2717a``

``runs/signoff.csv`` was written by full15's ``--record``.
