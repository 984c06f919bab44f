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

Open
----

* The bound takes every neighbour as switching at once and ignores the
  driver that holds the net, so it overstates the glitch. A noise analysis
  with the drivers' holding resistance was not run.
* Coupling between two nets of the same reset tree counts as an aggressor,
  though both switch together.
* The router's estimate still warns (``RSZ-9971``) and does not drop with the
  spacing.
