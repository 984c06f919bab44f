Shift mode in repair
====================

The flow repaired only the functional mode. Timed with ``constraints/shift.sdc``
on the routed throw-away netlist, shift mode missed setup by 7 ns.

The worst path ran from ``por_n`` to the reset pin of ``u_hole_map/merged[19]``: it
arrived at 16.30 ns against a limit of 8.928 ns, a slack of -7.05 ns, and the shift
mode's total was -2,260.9 ns.

Diagnosis
---------

In shift mode por_n drives every domain reset through the reset syncs' bypass
muxes, and each path must settle within 8.928 ns. In the functional mode the same
nets start at the sync flops of clk_h and clk_q and have 17.9 and 35.7 ns, so
repair never shortened them: the clk_h reset reached the hole map through more
than 60 slew buffers in a chain, added a few at a time by each stage's repair.

Repairing in a session with shift constraints alone mended shift mode but broke
the functional one (setup -4.78 ns on lane registers): with scan_en at 1 the
registers' data paths are untimed, and repair took their buffers out.

Fix
---

The repair stages (post-tree, global route, detailed route reports and the ECO)
now load both SDCs as modes, each timed at both corners, as four scenes
(``read_modes`` in ``flow/common.tcl``). One repair then keeps both modes. The
tree stage still loads the functional mode alone, since its windows are measured
on the functional clocks.

.. list-table:: After the ECO stage, extracted, worst of both corners (ns)
   :header-rows: 1

   * -
     - Functional only
     - Four scenes
   * - func setup WNS / TNS
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - func hold WNS
     - +0.15
     - +0.11
   * - shift setup WNS / TNS
     - -7.05 / -2260.9
     - +0.96 / 0.00
   * - shift hold WNS
     - 0.00
     - +0.12
   * - cell area (um2)
     - 4,832,504
     - 4,809,670

The hold repair inserts about 840 buffers after the tree and about 1,800 after
global routing, most of them on scan paths (flop output to the next flop's SCD).
