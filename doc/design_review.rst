Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who read only the requirements and the plan. Each finding below came with
a failing case worked through the plan. The plan was fixed for each one, and
each has a test or a run that covers it. A second round of cases, found by
reading the plan and the requirements, follows as C1 to C5. No requirement
was eased.

.. list-table:: First round
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Read-ahead only on a miss gives one miss per 8 KB. The write master has no headroom over the ingress, so each miss is lost for good and the rate falls to 87%, or 43% with an 8 KB stride.
     - The first hit on a page read ahead fetches the next page, and a stride of 4 KB or more also fetches address plus stride. The rate assumes a host read latency of 1 us.
     - ``workload`` run: 1 us read latency, an 8 KB stride on stream 1, ``ingress_rate_pct`` of 100
   * - R2
     - high
     - The rate condition left out the line length. Mono8 1,000 wide, stride 1,024, payload 1,024: packet 2 splits at the line end into 32 + 2 words against 65 ingress beats (95.6%).
     - The rate holds when payload size, line length, stride, buffer base and chunk base are multiples of 32 bytes. Other geometries get a measured and stated rate.
     - ``misaligned`` run, which prints ``misaligned_rate_pct`` and checks every byte
   * - R3
     - high
     - Image 128 x 100 Mono8, stride 256, payload 1,024, 640 bytes of chunk: packet 13 holds lines 96 to 99 and chunk bytes 0 to 511, and the line formula placed the chunk bytes as lines 100 to 103.
     - The image end is a split point, and bytes past it go to chunk base plus (offset minus image size).
     - ``placement`` run: a packet across the image end into the chunk region
   * - R4
     - high
     - Frame N loses packet 500, frame N+1 starts, and the resent packet is placed at the stream's current base over frame N+1.
     - Each frame context is bound to its block ID and host buffer at its first packet. A packet that matches no live context is dropped and counted.
     - ``placement`` run: a resend into the older frame after the next one has started
   * - R5
     - medium
     - A fill and a lookup of one set in one cycle read the new tag with the old data word. Hole-map forwarding covered only back-to-back updates, though two writes are in flight.
     - The lookup is held for the cycle of the fill. Forwarding covers both writes in flight. No macro sees a read and a write of one address in one cycle.
     - The same-address assertion in both SRAM wrappers in every run, the ``translation`` run, the hole-map cycle model ``model/hole_pipe.m``
   * - R6
     - high
     - ``mac_rst_n`` alone while a lane holds uncommitted staging words and a miss is out: the write master stalls for good and the late answer goes to the lane's next packet.
     - Each domain reads its partners' reset through a timed path and flushes what it shares. Staging frees uncommitted slots, the cache abandons lane requests, answers carry an epoch, and the parser drops packets while clk_h is in reset.
     - ``reset_por``, ``reset_mac``, ``reset_pcie`` and ``reset_mgmt`` runs, each in mid-traffic with a miss out and an access after the reset ends
   * - R7
     - high
     - Packet ID 8,197 sets a bit of the other live frame. ID 0 gives an offset of minus one packet. ID 0xFFFF_FFFF reads a page-table entry far past the table.
     - The parser drops payload packets with ID 0, beyond 8,191 or beyond the frame's count. The miss handler bounds the page index by the stream's table length.
     - ``errors`` run: IDs 0, beyond the count and beyond 8,191 (standard and extended), a page beyond PT_LENGTH
   * - R8
     - high
     - The bad flag arrives at the last beat. A corrupted header that names present packet 101 overwrites it, and the frame completes over corrupted data.
     - A packet is checked at its header and dropped if its bit is set. Its bit is set only at a good last beat, so a late flag leaves a hole for a resend.
     - ``errors`` run: a bad flag on a corrupted ID that names a present packet
   * - R9
     - high
     - An R error installs garbage or leaves the merged lanes waiting, and the corrective register write never passes the barrier. A B error counts as done.
     - An R error ends the translation as a fault (nothing installed, packet discarded, bit clear, DROP event). A B error marks the frame failed.
     - ``errors`` run: an R error, a not-present entry and a B error
   * - R10
     - medium
     - The cache placed north of the staging array needs 3.30 mm of height on a 2.86 mm die.
     - The cache stacks south of the staging array on the west edge.
     - ``scripts/floorplan.py`` and ``make check-floorplan`` in CI
   * - R11
     - medium
     - The lane FIFOs alone are about 1.0 mm2 of scan flip-flops, above the 0.9 mm2 planned for all cells, so the planned outline would start at 68%.
     - The cell area is estimated at 1.7 mm2 and the outline is derived from trial synthesis.
     - ``runs/trial_synthesis.rst`` and the utilization figure of ``make check-floorplan``
   * - R12
     - medium
     - A lane request launched on a shared clk edge is captured two clk later, and with compare and way select as separate stages the hit takes 5.5 clk_h.
     - The lane's register feeds the cache's arbiter register as a timed crossing, and compare and way select fit in the half cycle after the falling edge.
     - The hit-latency assertion in ``zcp_xlate_cache`` in every run

.. list-table:: Second round
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Test or run
   * - C1
     - high
     - The last packet of a frame misses in the cache and the trailer follows at once. Its bit is set at its last beat, the burst counts cover only earlier packets, and the frame is reported complete before its data is written. A later fault leaves the frame complete with data missing.
     - Fixed in the plan before the RTL. A burst counts when its commit is accepted, and a packet's bit is set only after its last beat was good and every burst of it was committed. A fault leaves the bit clear.
     - ``placement`` run: a last packet that misses just before its trailer; ``errors`` run: a fault repaired by a resend
   * - C2
     - high
     - Valid bits in the SRAM tag word are never cleared, so power-up contents give false hits, and a new page table leaves old entries valid.
     - Fixed in the plan before the RTL. Valid bits are flip-flops, cleared by reset, by PT_BASE and PT_LENGTH writes and by XLATE_INVALIDATE. A fill in flight at an invalidation installs nothing.
     - ``translation`` run and ``reset_pcie`` run
   * - C3
     - high
     - An asynchronous local reset clears a lane's registers at times spread by the reset tree while a clk_h register captures them, and a short pulse may be missed by a partner.
     - Fixed. Local resets are synchronized on both edges and stretched to two clk_q periods, so assertion starts at a clock edge and every partner sees it. ``por_n`` stays asynchronous because it resets every domain. Registers that another domain reads are cleared synchronously (phase registers, write master, miss handler, translation cache, hole map, staging buffer), and the reset trees are built by ``flow/reset_tree.tcl``. ``make reset-report`` times every path from each local reset's synchronizer through a clear arc into another domain, and meets in func at ss and ff on the release layout with the platform's nominal RC (worst judged end +0.452 ns, ``mac_rst_n`` at ss). Shift is reported and not judged, since ``por_n`` then clears every domain at once.
     - ``reset_mac``, ``reset_pcie`` and ``reset_mgmt`` runs; ``make reset-report`` (``runs/closure_03_reset_assertion.rst``)
   * - C4
     - high
     - A lost trailer or leader leaves the frame with no resend request and no event.
     - Fixed in the plan before the RTL. A context is bound at the first packet of a new block, whatever its type. The timer restarts at every packet, the leader (ID 0) and trailer (count plus one) have bits and are requested like payload packets, and retirement raises FRAME_DONE incomplete.
     - ``frames`` run: a lost leader and a lost trailer
   * - C5
     - high
     - A slot is reused while writes of the retired frame are outstanding, so late B responses are counted for the new frame.
     - Fixed in the plan before the RTL. Each stream has three contexts with their own burst counts. A retired context keeps its counts and event state until its lanes are empty and its last B response has arrived, while the new frame starts in another context.
     - ``placement`` run: a frame completed by a resend as the next leader arrives; ``model/frames.m``

Clock gating
------------

Release 1.2 adds clock gates on clk (``doc/plan.rst``, Clock gating; 156 when
the plan was reviewed, 444 after the beat buffer gates were split by quarter
entry). The changed plan was reviewed again from the requirements, the plan
and the gate wrapper alone, and the review's figures for cell delays were
estimates. Each finding below has the run or
test that decides it. Where the outcome says open, the release notes and the
README list it.

.. list-table:: Clock gating
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Test or run
   * - G1
     - high
     - clk leaves at 3.74 to 4.01 ns at placement plus 0.43 to 0.55 ns from routing reach 4.17 to 4.56 ns against the 4.5 ns insertion limit.
     - Met by ``make clock-report`` on full25 and full26; 1.2 is not signed off. The gates hang beside the units' own gates and never behind them. One gate per beat buffer entry gave clk 4.809 ns at ss; a gate per quarter entry gave 4.756 ns with 0.824 ns of skew on full16b. With the gates on a tap star and flat trees below them, full17 gives 4.605 ns with 0.730 ns of skew. full18 adds a balance on the routes in the ECO, which brings clk_h within its limits (4.212 to 4.675 ns), but clk reads 3.893 to 4.667 ns with 0.774 ns of skew: the ingress entries' branched gate trees are the latest, with no delay cell ahead of their gates to take out (``runs/recovery_05_routed_balance.rst``). full20, on the repaired RTL, reads 3.678 to 4.907 ns with 1.228 ns of skew, latest on lane 1's beat buffer quarter entries behind branched trees (``runs/repair_01_frames_and_reads.rst``). Trials on full20's placement with a trunk buffer and repeater for each far branch, branch balance and a lift of late gates in the ECO met the skew (4.073 to 4.634 ns) but not the insertion, and lost setup; not kept (``runs/closure_11_branched_trees.rst``). full24 keeps that structure and balances the clocks again after the ECO's timing rounds, pass by pass on sign-off's extraction: clk reads 3.956 to 4.514 ns with 0.558 ns of skew at ss, the skew met and the insertion 0.014 ns over, latest on far branches of lane 1's beat-buffer gates (``runs/closure_12_last_clock_passes.rst``). full25, the flow's fresh run, reads 3.951 to 4.491 ns with 0.540 ns of skew at ss, and full26, which adds skew buffers for five crossing registers, 3.950 to 4.492 ns with 0.541 ns; both meet the insertion and skew limits in the own clock report at both corners (``runs/closure_13_port_budgets.rst``).
     - ``make clock-report`` at ss with max RC and ff with min RC (``runs/recovery_02_gating.rst``)
   * - G2
     - high
     - A gate's clock pin arrives 1 to 2 ns before the leaves, which comes off the enable's budget, and routing moves the leaves more than the gate pins. Enables with under 0.55 ns of slack at global route may fail at sign-off.
     - The enable paths are timed as setup and hold checks at every gate by the flow's repairs and by sign-off. The lane's record and page-address gates, whose enables missed by up to 0.21 ns after global routing, were taken out. No registered enables were added. On full16b one of sign-off's three setup misses was at a gate, lane 1's final-word gate (-0.059 ns, see G3). The balance cells now stand ahead of each gate's clock pin, so the gate's clock comes later by that time; on full17 sign-off finds no gate among its four setup misses, which are all on the lanes' burst counts.
     - sign-off's slack check at every corner; gating paths of the 1.2 layout in ``runs/recovery_02_gating.rst``
   * - G3
     - high
     - An enable that includes ``rst_h_n`` (lane commit and final-word gates) carries the reset tree's delay to a gate pin that is earlier than the leaves.
     - Closed on full17. The enable is a timed clk_h to clk path; on full16b sign-off's setup check failed it at lane 1's final-word gate by 0.059 ns (from ``write_ptr`` of the write master). With the balance cells ahead of the gate, sign-off's slack check passes it on full17. The enable was not moved into a register.
     - sign-off's slack check; ``make reset-report``
   * - G4
     - high
     - A bank behind a gate whose enable includes ``rst_h_n`` is never cleared during a host reset, so a stale page could be committed after it.
     - No change needed. The commit and final-word banks were never cleared by ``rst_h_n``; before gating they also held their value while it was low, and only ``cm_valid`` and ``hs_valid``, which stay ungated, are cleared. Every gate's enable is the bank's former load condition.
     - ``reset_pcie`` run (a ``pcie_rst_n`` sweep over every phase of a lane's packet) with the release 1.1 cycle counts
   * - G5
     - medium
     - An enable launched from a clk_h register into a clk gate is a crossing that the 0.6 ns crossing rule may count.
     - The crossing rule is judged on register pairs. A gate's enable from clk_h (the lane's translated-page gates take the cache's answer) is a timed clk_h to clk path, as the plan says for gates. The crossing report does not list gate pins.
     - sign-off's slack check; ``make crossing-report``
   * - G6
     - medium
     - The hole map's clk_h gate may make a late branch, against the reason given for leaving clk_h banks ungated.
     - That gate has been in the design since release 1.0 and its branch is measured with the rest of clk_h.
     - ``make clock-report`` (clk_h skew) and ``make crossing-report``
   * - G7
     - medium
     - Crossing pairs that include a gated clk register may fall outside 0.6 ns of their clk_h partners.
     - The gated taps are balanced to the same clk target as the ungated ones, so they share one window.
     - ``make crossing-report`` at both corners
   * - G8
     - medium
     - Shift hold between scan flops behind different gates or domains may fail at ff, with thousands of such hops.
     - Hold repair pads these paths as before. Chains are still stitched by location, not by clock group, and no lockup latches were added (open).
     - sign-off's slack check in shift at ff; hold buffer counts in ``runs/recovery_02_gating.rst``
   * - G9
     - medium
     - Capture (``test_mode`` = 1, ``scan_en`` = 0) and the fall of ``scan_en`` before the capture edge are timed in neither mode.
     - Open. The modes are func and shift, as before; capture timing is not checked.
     - none
   * - G10
     - medium
     - A bank loaded from outside the lane (translated page numbers) could be written after the lane's gate has closed.
     - The implication of every gate beside a unit's gate is an immediate assertion sampled on the ungated clock while the unit's reset is released, and every bench run checks it. No formal proof was run (open).
     - all twelve bench runs; ``reset_pcie`` run
   * - G11
     - medium
     - The gate cell's model and the readers of the sign-off checks may differ, and repair may resize a gate.
     - Synthesis keeps every gate. The tree builder sizes the gates that its trees drive by their load, and took 301 of the 445 down to ``sdlclkp_1`` in full17; the repairs leave the clock trees alone. Simulation uses the kit's model, as for the gates of release 1.1.
     - sign-off's rtl, equiv and gatesim checks
   * - G12
     - low
     - The plan does not say how gated leaves are balanced.
     - The plan now says it: each gate's branch is a tap, balanced to the clk target with delay cells ahead of the gate's clock pin.
     - ``flow/clock_tree.tcl`` log of the 1.2 layout
   * - G13
     - low
     - The scan-shift simulation runs with every gate open, so a wrong enable or ``SCE`` connection would pass it.
     - Open. No capture cycle was added to the scan-shift simulation.
     - none
