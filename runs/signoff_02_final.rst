Final layout and sign-off run full4
===================================

The layout of commit d7a3c87 (two lanes, the scan fix of the reset
synchronizers, the layout fixes from the earlier sign-off runs) was built
from a clean work tree with ``make synth route eco gds views`` at eight
threads, and the whole sign-off ran on it as ``full4``. The project's own
checks ran on the same layout.

Synthesis gave 77,919 logic cells (78,763 in all). The floorplan script made
an L of 3004.3 by 3005.6 um with the notch at 1802.7 by 1653.8 um, an L core
of 7.280 mm2, 1.215 mm2 of synthesized cells and 2.858 mm2 of macros.

Own checks
----------

.. code-block:: none

   clock       sinks    first     last    limit     skew    limit  verdict
   clk         23046    4.109    4.455    4.500    0.347    0.600  ok
   clk_h        7243    4.057    4.494    5.000    0.437    0.600  ok
   clk_q         765    4.232    4.366    5.000    0.134    0.600  ok

   forwarded       pin registers    first     last difference    limit  verdict
   clk_h_out     4.264       434    4.070    4.428      0.194    0.600  ok
   clk_q_out     4.555       521    4.249    4.330      0.306    0.600  ok

   launch capture  pairs  launch capture port_paths    worst  limit   over  verdict
   clk    clk_h    4652    1407    1389          6    0.356  0.600      0  ok
   clk    clk_q      71      45      46          4    0.183  0.600      0  ok
   clk_h  clk     26218     459   15878          0   -0.356  0.600      0  ok
   clk_h  clk_q     532      72     201          0   -0.159  0.600      0  ok
   clk_q  clk        29      29      29          0   -0.184  0.600      0  ok
   clk_q  clk_h     112      34      65          0   -0.161  0.600      0  ok

- Floorplan check: all items pass, utilization 63.7% of the L's core after
  the tree and repair, 16 of 16 chains from scan_in to scan_out.
- Scan-shift simulation: SCAN PASS, 16 chains of 1,939 and 1,940 flops.
- Four-state check: no control output unknown after reset.
- Equivalence of the routed netlist with the RTL: proved.
- Antenna check with sign-off's LEFs: no violation.
- Each own check also failed on its bad input (``make check-fails``,
  ``check-floorplan-fails``, ``xcheck-fails``, ``route-check-fails``).

The flow's route check failed on this layout: its ECO stage reported a
worst setup slack of -1.10 ns. That path is por_n to the recovery check of
``u_write_master/m_axi_wr_wvalid`` in shift mode, held to the 8.928 ns bound
of the reset pins, through the reset bypass that drives every flop's reset in
shift mode. The ECO's repair did not reach it. Functional mode has a worst
setup slack of +0.14 ns on the same extraction.

Sign-off
--------

The run took 46 minutes at 12 jobs and ended ``SIGNOFF FAIL``: 25 checks
passed, four failed, and levels, faults, frozen and rebuilt had nothing to
judge. It was recorded into ``runs/signoff.csv``.

.. code-block:: none

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   ERROR mutants      with no mutant on, run test=workload of zcp_tb does not pass on the
                      RTL as Yosys reads it
   FAIL  rtl          fail registers: 22 of 30990 registers' next states differ from the
                      RTL: u_staging.offer_pointer, u_staging.offer_slot[0] ... and 17 more
   FAIL  slack        fail recovery/shift/ss_100C_1v60: -1.3649 ns, por_n to
                      u_write_master/skid_head/RESET_B; 7 of 6646 endpoints miss
   FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew34054/A
                      0.7601 ns (at most 0.75)
   figures: power_mw=359.55 ir_drop_pct=1.20 setup_slack_ns=-1.3649 hold_slack_ns=0.12821

Diagnosis of what failed:

- The rtl check compares the routed netlist with the RTL as the sign-off
  reader reads it, and the 22 registers that differ all sit in the staging
  buffer's slot offer. The mutant check uses the same reading and fails the
  bench with no mutant on. The equivalence tool proves the routed netlist
  equal to the RTL as the synthesis tool reads it, and the bench passes on
  the RTL and both netlists, so the two readings of ``zcp_staging`` differ.
  The first suspect is its round-robin pick: a variable declared inside a
  loop of an ``always_comb`` and a modulo cast. Not fixed in this run.
- The shift-mode recovery path runs from por_n through the test bypass of
  the clk_h reset to the write master's flops at the west edge, more than
  8.928 ns. The reset trees were built by repair only. A tree of its own for
  the bypassed reset, or moving the bypass nearer the sinks, is the next step.
- The slew miss is one net whose repair diode was added after the last slew
  repair.

Not checked: density of the metal layers (the deck's density rules were not
asked for), and the power of the SRAMs beyond the 5 mW each that the limits
give, so power and IR drop are estimates.
