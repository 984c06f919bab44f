Quiet nets routed with their rules from the first route
=======================================================

The reset, ``scan_en`` and ``test_mode`` nets must keep their coupling below
0.33 of the supply on sign-off's extraction at ss with max RC and at ff with
min RC (``doc/plan.rst``). In release 1.1 only the ECO got them there: full15's
ECO cleared the last net in the fifth of its six rounds, with a rule chosen on
one net of one layout (``closure_10_holes_low_layers.rst``). We wanted rules
that hold from detailed routing, so that the ECO only has to keep the result.

What was run
------------

* ``make route`` in a scratch build folder from full15's clock-tree database
  (``3_2_clock_repair``), with only the route stages redone, and ``make
  coupling-report`` on each routed database (``4_3_fill``) with SPEFs from
  sign-off's extractor at both corners. Five trials, each judged by the worst
  nets and their partners, not by a sweep.
* The 1.2 layout (commit bd73615 and later) through the ECO, with its coupling
  report before the first ECO round.

Cause
-----

On full15's routed database the worst quiet nets were not tapered wires. They
were long met3 and met4 runs where the router kept the three-times spacing
exactly and left a bus wire at that gap on each side, for example
``net122911``, 641 um of met3 with two partners of 10.9 fF each. The share
follows wire length: nets under 200 um averaged 0.05 to 0.10 and nets over
500 um 0.30 to 0.37. About 350 long nets held all of the risk.

Change
------

* A quiet net whose pins span more than 150 um (``quiet_span_long``) gets the
  low rule from its first global route: met1 and met2 only, six times the
  spacing and twice the width there (``quiet_low_spacing``,
  ``quiet_low_width``). Met1 and met2 are thinner than met3 and met4, so a
  side wire couples less at equal spacing. A net that has the low rule keeps
  it in the ECO.
* The router lays out every quiet net first (``flow/detail_route.tcl``), so
  their rules are in place before other wires close in.
* The rest keep three times the spacing, on met3 and met4 above 25 um.

Results
-------

Trials on full15's routed database, worst share at ss and ff, with the count
of nets over 0.33 in brackets:

.. csv-table::
   :header: "Trial", "ss, max RC", "ff, min RC"

   "full15 as routed", "0.535 (35)", "0.567 (45)"
   "long nets on met1 and met2, widest spacing", "0.479 (8)", "0.500 (11)"
   "the same, routed first", "0.470 (8)", "0.509 (10)"
   "the same, eight times the spacing", "0.406 (6)", "0.396 (8)"
   "six times the spacing, double width, routed first (chosen)", "0.464 (4)", "0.423 (5)"

The chosen rules on full15's routes, worst nets before and after:

.. csv-table::
   :header: "Net", "ss before", "ss after", "ff before", "ff after"

   "reset_c_202_out", 0.515, 0.238, 0.544, 0.258
   "reset_c_204_out", 0.514, 0.147, 0.548, 0.166
   "reset_h_643_out", 0.461, 0.237, 0.480, 0.269
   "reset_c_59_out", 0.428, 0.263, 0.467, 0.285
   "reset_h_832_out", 0.404, 0.211, 0.452, 0.230
   "worst of all quiet nets", 0.535, 0.464, 0.567, 0.423

Global route overflow after repair fell from 1,333 tracks on 1,125 edges to
230 on 176, and detailed routing still ended with no violation. The router
wrote 68,330 um of rule wire as TAPER, against 25,117 um before, and the
detailed route took 361 s on four threads, against 67 s on eight.

On the 1.2 layout, the report before the ECO's first round still finds nets
over the ceiling:

.. code-block:: text

   coupling report: FAIL, 12 nets over 0.270, worst 0.413 on net116142      (ss, max RC)
    0.413 quiet  0.1688  0.0713  0.0017  0.0039  net116142: net129811 9.2, net134786 5.9
    0.394 quiet  0.1398  0.0606  0.0015  0.0139  reset_c_105_out: net119263 17.7, net127802 5.8

Six nets there are over 0.33 at ss and seven at ff. The ECO's rounds remain
the step that clears them, so the goal of a routed database that passes before
the ECO is not met.

The router's own warning
------------------------

The README of release 1.1 quoted a warning of the timing repair that
``reset_c_59_out`` may move by 0.64 of the supply. That figure is from full12.
In full15 the only such warning names ``reset_c_61_out`` at 0.66, from the
design-rule repair in the ECO's first round, where sign-off's extraction gives
that net 0.219 at ss and 0.253 at ff. The warning comes from the repair's own
model of switching neighbours. It does not read the extraction: loading
full15's final database with sign-off's SPEFs, with or without the coupling
capacitors kept, left it at 0.69, and on a placement estimate it gives no
warning at all. It does not fall with the spacing rules, so it stands at
about three times the extracted bound and is not used as a check.

Not checked
-----------

* Slew on the ``scan_en`` and ``test_mode`` trees on met1 and met2 is not seen
  by the flow's timer, which holds them constant; sign-off's electrical check
  judges it on the final layout.
* The 150 um threshold and the rule were chosen on full15's routes alone.
