ECO, GDS and views
==================

The ECO, GDS and views stages were made to run on the routed design and checked on
the throw-away netlist. ``make eco gds views`` leaves these files:

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Contents
   * - ``build/pnr/final.def``
     - ``flow/eco.tcl``
     - routed and filled layout after the ECO (copy of ``5_eco.def``)
   * - ``build/pnr/final.gds``
     - ``scripts/def_to_gds.py``
     - the layout with the kit's cell and SRAM layouts merged in
   * - ``build/views/oswego_zcp.v``
     - ``flow/views.tcl``
     - routed netlist
   * - ``build/views/oswego_zcp.spef``, ``.sdc``, ``.lef``
     - ``flow/views.tcl``
     - parasitics, constraints as read, abstract
   * - ``build/views/oswego_zcp_slow.lib``, ``_fast.lib``
     - ``flow/views.tcl``
     - timing models, one session each

ECO
---

The stage extracts the routed design, repairs setup and then hold (margin 0.05 ns on
extracted wires) in both modes at both corners, and gives any end still short a
delay cell of its own. Standing cells are locked while the new and resized ones are
legalized. The wires of every net at a changed cell are taken up, the router runs
again, and antenna repair is repeated while faults remain. The database and DEF are
written before the final extraction, which drops the router's patches.

.. list-table:: ECO stage on the throw-away netlist (ns)
   :header-rows: 1

   * -
     - Before
     - After
   * - setup WNS / TNS
     - -0.06 / -0.09
     - 0.00 / 0.00
   * - hold WNS
     - +0.06
     - +0.11
   * - cells new or resized
     - -
     - 1,272
   * - router violations
     - 11 in the first pass
     - 0
   * - antenna faults
     - -
     - 0

A first version repaired hold to 0.1 ns, as the earlier stages do, and put in 2,572
hold buffers on ends that already met hold; its reroute started from 978
violations. At 0.05 ns it changed 1,272 cells.

GDS
---

Two faults were found in the merged GDS and mended in ``scripts/def_to_gds.py``
and ``tools/pnr.mk``:

* The kit's libraries brought all their cells along, and the unused ones stood as
  234 more top cells. They are pruned, and the file has one top cell,
  ``oswego_zcp``.
* The top's pins were on datatype 16 only. Each pin shape (1,442: met2 and met3
  signal pins, met5 supply pins) is copied to drawn metal (datatype 20).

KLayout takes relative LEF paths from the DEF's folder, so every path handed to it
is absolute.

Views
-----

Each corner's timing model is written in a session with that corner's libraries
alone, from a copy of the functional SDC without its ``set_driving_cell`` lines.
The first run named the ports' nets ``net_clk_h_out`` and ``net_clk_q_out`` in the
netlist, so that the SPEF and SDC no longer matched it, because the clock muxes' nets
still carried the ports' names;
the tree stage now renames the mux nets and gives the ports' names back to the
ports' own nets.
