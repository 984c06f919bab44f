Coupling on the quiet nets
==========================

The reset trees, the ``scan_en`` tree and the ``test_mode`` tree are constant
in functional mode. A glitch coupled onto one of their nets can clear or
corrupt registers, and no timing check sees it. The router warned on every
layout since run11, and release 1.0 still carried the warning:

.. code-block:: text

   [WARNING RSZ-9971] Switching neighbours could flip 10 net(s) ahead of set or reset pins:
     reset_c_246_out may move by 0.71 of the supply. (full7, global route)
   [WARNING RSZ-9971] Switching neighbours could flip 9 net(s) ahead of set or reset pins:
     reset_h_209_out may move by 0.70 of the supply. (full7, ECO)

Measure
-------

``doc/plan.rst`` now bounds the glitch on these nets at one third of the
supply. ``scripts/static_nets.tcl`` traces the nets on the layout: back from
every RESET_B and SET_B pin through buffers and inverters, and forward from
``scan_en`` and ``test_mode``. ``scripts/coupling_report.py`` bounds each
net's glitch by its coupling capacitance over its total (wire and load pins)
on a SPEF, and fails on a net over 0.33, on a SPEF without coupling
capacitance and on a net that the SPEF lacks. ``make coupling-report-fails``
shows it refusing a ceiling of 0.01 and a copy of the SPEF with its coupling
capacitors taken out.

On sign-off's ss extraction of full7, 99 of 4,967 nets were over 0.33:

.. list-table:: full7, sign-off's extraction at ss (max RC)
   :header-rows: 1

   * - Tree
     - Nets
     - Over 0.33
     - Worst
   * - reset
     - 1,899
     - 33
     - 0.564 (``reset_c_244_out``)
   * - scan_en
     - 3,029
     - 62
     - 0.659 (``net153912``)
   * - test_mode
     - 39
     - 4
     - 0.445

Cause
-----

The reset nets had twice the spacing rule since run11, and the router kept
it. ``reset_c_244_out`` runs 216 um east on met1, and its nearest met1
neighbours lie two tracks away (0.68 um), with the track between them empty.
Its coupling was still 0.564 of its capacitance. The scan_en and test_mode
nets had no rule at all, and 66 of the 99 nets over the ceiling were theirs.

A fit of each net's ground and coupling capacitance to its length on each layer
showed where the rule pays. On met3 the double spacing halved the coupling per
micron (0.100 to 0.048 fF/um, share 0.44 to 0.23). On met1 and met2 it hardly
changed it (0.05 to 0.06 fF/um either way), because crossing wires and thin
sides dominate there. The worst reset nets were long met1 runs, and the worst
scan_en nets long met3 and met4 runs at the default spacing.

The router's estimate does not follow the routes. It named nets whose bound
was 0.37 to 0.38 in full7 (``reset_c_246_out`` 0.374, ``reset_h_209_out``
0.378), and in run6, after the repair below, it still warned that
``reset_c_7_out`` may move by 0.70 of the supply, where the extraction gives
that net a bound of 0.088. Its warning is kept in the logs and is not used as
a check.

Fix
---

* Every quiet net gets three times the spacing on met3 to met5 and twice on
  li1 to met2 before global routing (``protect_quiet_nets``), again after the
  repairs that add buffers, and in every ECO round.
* A quiet net whose pins span more than 25 um keeps to met3 and met4, where
  the spacing pays most. Ways into the pins still use met1 and met2.
* Before its timing rounds, the ECO measures every quiet net on both of its
  extractions with the same report. A net over 0.30 is routed again with six
  times the spacing, and with ten times if it is still over. Only these few
  nets get the wider rules. Shields were not possible, since the router has
  no shielding. Shorter branches would not lower a share that is set per
  micron of wire.

Cost: global-route overflow after repair rose from 249 edges (full7) to
1,370 (run5 and run6), and detailed routing cleared it with no violations.

Results
-------

.. list-table:: Worst nets, bound on the glitch as a share of the supply
   :header-rows: 1

   * - Net
     - full7, sign-off's ss extraction
     - Router's estimate, full7
     - run6, ECO's max RC
     - run6, ECO's min RC
   * - ``net153912`` (scan_en)
     - 0.659
     - not named
     - removed by repair
     -
   * - ``reset_c_244_out``
     - 0.564
     - not named
     - 0.082
     -
   * - ``reset_h_209_out``
     - 0.378
     - 0.70
     - 0.111
     -
   * - ``reset_c_246_out``
     - 0.374
     - 0.71
     - 0.076
     -
   * - worst of all nets
     - 0.659
     - 0.71
     - 0.298 (``net155572``)
     - 0.308 (``net155572``)
   * - nets over 0.33
     - 99
     -
     - 0
     - 0

Buffers that repair adds are renamed from run to run, so the scan_en nets of
full7 have no counterpart by name. In run6 the ECO found 96 nets over 0.30
before its first repair round and none after it. The figures on sign-off's
own extraction of the release layout are in the sign-off run's record.

After the timing rounds
-----------------------

Sign-off's extraction of run11 (the flow of 7745c61) left two ``scan_en``
nets over the ceiling, both made by the timing rounds after the repair
above had run: ``net153615`` at 0.347 (ss) and 0.389 (ff), and
``net153857`` at 0.345. A pass of the same repair after the rounds (full9)
cleared the coupling but broke the slew limit at eight ``scan_en`` pins
(worst 0.8114 ns), since no repair followed the new routes.

The ECO now measures the quiet nets again once a round leaves no slew or
timing miss. A net over 0.30 is routed again in the next round, whose
repairs see its new route, and the rounds go on up to six. In run13 this
took three nets from 0.44, 0.38 and 0.32 to 0.54, 0.38 and 0.39 at ss, and
the widest rule (ten times the spacing) made two of them worse.

The routes showed why. These nets run along the channels between the SRAMs,
and the router writes a wire whose non-default spacing it cannot keep as
``TAPER``, at the default spacing:

.. code-block:: text

   [WARNING DRT-9919] 6885.6 um of wire of 391 nets could not keep their non-default rule away from pins and are written as taper.
   [WARNING DRT-9920] The spacing of a non-default rule is not kept at 12 places; wire there that is no wider than the default is written as TAPER.

Over all quiet nets 6% of the wire was written so in run13, but 20% of the
wire of the nets with the widest rule, and the whole of the two worst
(``net134848``, 617 um in the channel between the staging SRAMs' second and
third rows; ``net154443``, 472 um). Routed again on run13's layout with each
choice, the four nets still over read (worst of ss and ff):

.. list-table:: Four channel nets routed again, run13's layout
   :header-rows: 1

   * - Net
     - As run13 routed it (widest rule, the last one wider)
     - Plain rule (three times), met3 and met4
     - Wider rule (six times), met1 and met2
   * - ``net134848`` (two pins)
     - 0.579
     - 0.403
     - 0.299
   * - ``net154443`` (three pins)
     - 0.416
     - 0.350
     - 0.360
   * - ``net134680`` (two pins)
     - 0.423
     - 0.366
     - 0.281
   * - ``net155568`` (four pins)
     - 0.336
     - 0.388
     - 0.506

Moving every repeat offender to met1 and met2, before the rounds as well
as between them, was worse (run15): the fourth pass of the repair before
the rounds still found 18 nets over 0.27, where run13's found seven, and ten
were over 0.30 after the last round.

Most of the nets that stayed over were pieces of the ``scan_en`` tree, two
inverters apart along a channel. Setup repair at detailed placement had
taken apart the buffer tree that ``repair_design`` builds for ``scan_en``
and rebuilt it as chains of inverter pairs (about 1,700 of the 5,183
``rebuffer`` cells of run15), although no timed path crosses that tree in
either mode. Timing repair now holds the ``scan_en`` and ``test_mode``
trees (``repair_timing_holding_test_trees``), and slew repair still buffers
them. In run16 the repair before the rounds then went from 84 nets over
0.27 to 7 in three passes.

In full11 (the flow of ab6b929) one net stayed over after the rounds:
``net123158``, a 570 um ``scan_en`` net in the channel between the
translation SRAMs, read 0.338 with the plain rule, 0.335 with the wider one
and 0.409 with the widest. The flow now keeps the wider and widest rules
for the repair before the rounds, where they took 79 nets over 0.27 down to
three in full11. Between the rounds, a net that is still over with a wider
rule moves to met1 and met2 with the wider spacing, and back to met3 and
met4 if it is over there too. In full12 (the flow of ebd46ae) that net took
the wider rule in round 3 (0.367 at ss, 0.395 at ff) and met1 and met2 in
round 4, where it read 0.244 at ss and 0.290 at ff. After round 4 no quiet net was
over 0.30 on the ECO's extraction (worst ``net122911``, 0.269 at ss and
0.291 at ff), and the ECO ended there.

On sign-off's own extraction of full12 the report passed at both corners:

.. list-table:: Worst nets, bound on the glitch as a share of the supply
   :header-rows: 1

   * - Net
     - full7, sign-off's ss extraction
     - full12, sign-off's ss extraction (max RC)
     - full12, sign-off's ff extraction (min RC)
   * - worst of all nets
     - 0.659 (``net153912``, scan_en)
     - 0.269 (``net122911``, scan_en)
     - 0.290 (``net122911``)
   * - worst reset net
     - 0.564 (``reset_c_244_out``)
     - 0.262 (``net151653``)
     - 0.289 (``reset_c_61_out``)
   * - nets over 0.33
     - 99 of 4,967
     - 0 of 3,780
     - 0 of 3,780

The router's estimate on full12 still named ``reset_c_59_out`` (0.64 of the
supply after the ECO), which the report keeps under the ceiling on both
extractions. The quiet nets fell from 4,967 to 3,780, since the ``scan_en``
tree is no longer rebuilt by timing repair.

Open
----

* The bound takes every neighbour as switching at once and ignores the
  driver that holds the net, so it overstates the glitch. A noise analysis
  with the drivers' holding resistance was not run.
* Coupling between two nets of the same reset tree counts as an aggressor,
  though both switch together.
* The router's estimate still warns (``RSZ-9971``) and does not drop with the
  spacing.
* A rerouted quiet net can break the slew limit. In full12, ``net121101``, a
  ``scan_en`` net that the repair before the rounds gave the widest rule,
  read 0.8455 ns at the 12 pins behind it in sign-off. The ECO repairs the
  test trees' slew in its first round only, with 20% of margin, and its own
  extraction read spaced quiet nets up to 57% lower than sign-off's on
  full8; which of the two let this net through was not traced.
