Sign-off runs full1 and full2
=============================

We ran the whole sign-off twice on full-size layouts before the last one.
Both runs were stopped once their figures had been read, during the KLayout
DRC, to free the machine for the next layout.

full1, layout of commit fb33a88
-------------------------------

The first layout of the complete RTL (three lanes then, 98,676 cells).

.. code-block:: none

   FAIL  antenna      fail nets: 18 nets break an antenna rule: pcie_rst_n on met4 at
                      u_clock_reset/u_reset_h.local_meta/D (ratio 3763.44, at most 2773.88) ...
   FAIL  crossings    fail reset/por_n: ... stage 1 of 2 (u_clock_reset.u_div_reset.hold[0])
                      must feed one flip-flop of its own clock and nothing else
   FAIL  structure    fail constant_output: 18 constant outputs not listed ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 678 pins over; worst
                      u_hole_map/u_scan_gate/rebuffer2551/A 1.821 ns (at most 0.75)
   FAIL  slack        fail output_hold/shift/ss_100C_1v60: -0.39943 ns, clk to clk_h_out
   FAIL  clocks       fail slew/func/tt_025C_1v80: 159.35 ps (at most 150),
                      u_clock_reset/div_h/CLK
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed

What followed:

- The reset synchronizers cleared their local chain, stretch counter and
  output register with the raw ``por_n``. They now take the chain's own
  output, which still falls with ``por_n`` at once.
- The fixed AXI fields and the unused page-table entry bits were listed under
  ``[[allow]]`` with their reasons.
- In shift mode the forwarded clock ports were timed as data. They are
  generated clocks of clk there, as in functional mode.
- The assertion blocks of staging and the miss handler had an asynchronous
  reset in their sensitivity, which the RTL reader refuses, and the lane's
  clock gate read signals ahead of their declarations. Both were fixed.

full2, layout of commit 261cc70
-------------------------------

Two lanes and the complete fixes of the RTL. The route check passed, with no
router violation, WNS 0 and hold +0.10 ns.

.. code-block:: none

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   fail slew/func/ss_100C_1v60: 1110 pins over; worst
                      u_hole_map/u_scan_gate/rebuffer41375/A 4.25 ns (at most 0.75)
                      fail port_buffers: 56 ports meet logic with no buffer or pad between
   FAIL  gatesim      fail final/test=workload: fails from seed2: ERROR 0.0 ns cycle 1:
                      page-table read at 6a873473487223ce has arlen 14 arsize 2 arburst 1
   FAIL  clocks       14 of 16 items passed
   ERROR mutants      with no mutant on, run test=workload of zcp_tb does not pass on the
                      RTL as Yosys reads it

What followed:

- The layout read the kit's cell LEF, which gives the antenna diode a gate
  area, so every diode counted as a gate and the flow saw a quarter of the
  ratios that sign-off reads. The flow now reads a copy without it.
- Both SDCs hold ``scan_en`` and ``test_mode`` constant, so repair never saw
  the slews of their nets. A repair step lifts the constants around
  ``repair_design``.
- Input ports got buffers at the pins, the clk gates their own buffer at the
  clock root, and and2_0 cells the padding of conb_1 against npc.2.
- The gate-level failures came from the testbench, whose AXI slave accepted
  a read that a random start state put on the port before the power-on reset
  had acted. The slaves and the event sink now take nothing while ``por_n``
  is low.
- The mutant check's reading of the RTL still fails ten of the eleven runs
  with no mutant on, while the simulator on the RTL and the gate-level runs
  on both netlists pass them. Its cause was not found; it is listed in
  ``signoff/pending``.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - full1
     - full2
   * - crossings
     - fail
     - pass
   * - structure
     - fail
     - pass
   * - shift-mode output hold
     - -0.40 ns
     - met
   * - worst slew on test nets (ss)
     - 1.82 ns
     - 4.25 ns
   * - antenna nets
     - 18
     - failed (count not read)
