Repair 01: frames lost at a bind, late blocks, cut headers, drop order and a stray read
=====================================================================================

Five faults were seen at the ports of ``oswego_zcp`` in simulation on the RTL
of 9c12a67, and three of the project's own checks passed more than they
should. This record gives the cause and fix of each, the directed runs that
show them, and the new layout that carries the repaired RTL.

Faults and fixes
----------------

- **Packets of a frame just bound dropped with NO_CONTEXT.** The parser held
  a new context live for three clk_h ticks after the hole map's input queue
  took the BIND word, then read liveness from the hole map. The hole map
  applies a BIND only when its queue entry is granted, which can wait behind
  an earlier entry, the four-word event queue and the round robin with the
  lanes' reports, with no fixed bound. The parser now keeps a new context
  live until the hole map's ``ctx_bound`` pulse, which comes from the
  register that clears the slot at the BIND.
- **A late packet of a completed or older block bound a new frame.** The
  parser's two block slots were all that it remembered, so a resent packet
  of a block that had left both bound again and retired a live frame. Each
  stream now records the block of its latest bind (a gated 64-bit register,
  valid with the slot filled last). A miss that is not newer (16-bit serial
  comparison for standard IDs, unsigned 64-bit for extended ones) is
  dropped with NO_CONTEXT and context 3. The compares are log-depth trees,
  because a plain comparison synthesized as a carry chain and became the
  parser's worst endpoint.
- **An extended header of 16 to 19 bytes was taken as whole.** The FORMAT
  decision at the second beat of an extended header did not read ``tkeep``.
  It now includes ``!in_keep[3]``.
- **A bad ID with the bad flag reported BAD_ID.** The drop of a bad-ID packet
  was queued at its header, before the flag on its last beat was known. It
  now waits for the last beat when the header is not the last beat, so
  BAD_FLAG takes precedence as the drop order says, leaders and trailers
  included.
- **A page-table read at the cleared PT_BASE after ``mac_rst_n``.** A
  read-ahead was judged against PT_LENGTH at its lookup and took its address
  from PT_BASE when it left, and the reset cleared both in between. A reset
  of the clk domain now empties the read-ahead queue and drops every read
  whose address is not yet formed. A read already summed leaves, since its
  address and range check both predate the reset.

The reference model follows the same rules, and the specification states
them (``doc/interface.rst``, Stream format, Frames, Events, Read-ahead).

Directed runs
-------------

``tests/cases/directed.py`` writes five runs of the bench. Each was run on the
RTL before the fix (849bfc4) and after it (35c7a0c), in Verilator, and in the
four-state simulator with two seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Before the fix
     - After
   * - ``bind_wait``
     - 25 rounds of 2 to 13 drops of a disabled stream ahead of a frame of
       four 64-byte packets, no gap
     - DROP NO_CONTEXT of packet 3 in 7 of 25 rounds, frame incomplete
     - pass
   * - ``late_block``
     - a resent packet of a completed block and a packet of an older one,
       a PCIe reset, IDs wrapping from 65,535 to 1, extended IDs
     - FRAME_DONE incomplete of a live block, FRAME_START of the older block,
       and writes into another frame's buffer
     - pass
   * - ``short_extended``
     - extended leaders of 16 and 19 bytes, payload packets cut to 17 and 19
     - FRAME_START of the cut leaders, DROP BAD_ID with packet ID 92
     - pass
   * - ``drop_order``
     - payload IDs 0, 9 and 0x2009, a leader and a trailer with wrong IDs,
       all with the bad flag
     - DROP BAD_ID for each
     - pass
   * - ``reset_read``
     - 48 rounds of a 16-clk ``mac_rst_n`` pulse 0 to 47 clk after a missing
       page's packet, then a whole frame
     - reads at 0x8008, outside every table, 8 times
     - pass

Before the fix, two existing stimuli sent stream 1 blocks older than the
block before them, which the new rule drops (``errors`` and ``corners``). Their
block IDs were raised, which changes header bytes 8 to 11 only. The twelve
runs of ``design.json`` pass on the repaired RTL with the cycle counts that
they had before.

The runs are outside ``design.json``, which allows twelve, so ``make
bench-directed`` runs them in CI and ``[[extra_bench]]`` in
``signoff/oswego_zcp.toml`` lets the coverage and mutant checks use them.

Checks that passed too easily
-----------------------------

- The coupling report passed whenever ``signoff/pending`` had a
  ``coupling_report`` row, even with no layout. Each corner now fails unless
  its report ran and its misses lie within the row's field for that corner
  (``CORNER=COUNT@WORST``). ``coupling-report-fails`` adds the ss extraction
  at a ceiling of 0.01 against a row of one net.
- The route check took a ``route_setup``, ``route_hold`` or ``route_drc`` row
  as leave for a miss of any size. The rows now carry the figures they allow,
  a measured figure may be worse by 0.005 ns of slack (5% of TNS) and no
  more, a met figure with a row fails as stale, and ``route-check-fails``
  adds a log at -2.5 ns against a row of -0.083 ns.
- The SRAM wrappers' same-address assertion passed every cycle with an
  unknown enable. It now runs once the macro's domain is out of reset and
  fails on an unknown enable from then on. A scratch run of each wrapper in
  the four-state simulator fired it on an unknown read enable after reset,
  and the old wrapper passed the same stimulus.

Not covered
-----------

- The bench cannot change NUM_LANES, so the five-lane form of the first
  fault was run only in a scratch copy of the bench, not in the project's.
- Under AR back-pressure the model leaves a read-ahead queued before a
  ``mac_rst_n`` as required, where the repaired RTL cancels it. A scratch
  sweep with ``arready`` at 30% failed on that, so ``reset_read`` keeps
  ``arready`` high.
- A packet of an unknown format on a disabled stream is dropped with FORMAT
  by the RTL and with NO_CONTEXT by the model. No run sends one, and the
  specification does not order the two.
- The bench masks the context of a FORMAT drop of an unknown format and does
  not check the packet ID of a FORMAT drop of a cut header.
