Release 2.0, seventh pass
=========================

The sixth pass met every timing item but failed routing and drc on five
corner spacings on M2 and M3 beside the skew and mend buffers, which the
ECO passes after the whole-block route left with a router count of 0. This
pass found why the ECO stage did not see them, added find, reroute and
verify passes to the end of the ECO stage, ran them on the ECO database of
this pass's first build, and signed off the result. Sign-off failed on 41
corner spacings that the reroute pass left. It is not a deciding run: the
database's last passes were run by hand.

Builds
------

Two builds started at commit 4f1f945, whose ECO passes after the
whole-block route ran the router's check on their own rerouted nets in the
session that had routed them (the first form of flow/eco_check.tcl), each
in a clean clone beside the project's checkout, on eight threads and twelve
for the detailed routes:

- the first build ran ``make duc2-final`` on the sixth pass's build folder
  (15:17 to 18:38 UTC, stages before the ECO stage up to date);
- the second ran ``make signoff`` from an empty build folder (15:09 UTC).
  Its detailed route ran alone from 15:57 to 16:44, while the first build's
  whole-block route waited; it was ended at 18:10 in its ECO stage, once
  the first build had shown that its checks could not see the violations.

The first build's ECO stage gave the sixth pass's figures line for line
(setup at SS in func_w -44.4 ps routed, +5.1 ps after the skew passes; hold
at FF 7.0 ps in every mode), and each of its four checks after the
whole-block route reported no marker::

    ECO func_w: route check of 8 rerouted nets in 1 boxes: 0 markers
    ECO func_w: route check of 2 rerouted nets in 1 boxes: 0 markers
    ECO func_w: route check of 9 rerouted nets in 1 boxes: 0 markers
    ECO shift: route check of 12 rerouted nets in 1 boxes: 0 markers

The same check in a new session, on a copy of the database saved after the
mend passes, in the box of ``net6449`` and ``_010781_``::

    ECO test: route check: Corner Spacing between net6449 _059816_
    ECO test: route check: Corner Spacing between net6449 _064729_
    ECO test: route check: Corner Spacing between _010781_ net10941
    ECO test: route check: Corner Spacing between net6449 _064762_
    ECO test: route check: Corner Spacing between _010781_ net10757
    ECO test: route check of 2 rerouted nets in 1 boxes: 5 markers

Diagnosis
---------

The router keeps the design that it first reads for the rest of an
OpenROAD session. A check after a pass's route therefore judged the nets
as they were held for the route, with every neighbour a special wire, and
the router does not judge corner or end-of-line spacing against special
wires. The converse showed in a trial of the first reroute pass, whose
check ran before its route in the same session: the route worked on the
check's copy of the design (all nets ordinary, 4 um cells) and reached
606,908 violations and 41.8 GB before it was stopped.

The two nets ``net6449`` and ``_010781_`` connect to no ECO cell: they are
nets with M1 or M2 wires over the new buffers, which the passes route
afresh.

Which grid the check runs on matters. On the flow's own global-route cells
(0.57 um) the check marks end-of-line keep-outs and spacings at cell edges
that coarser cells do not: in a box of 30 by 15 um beside the buffers it
gave 14 markers where the whole die has the 5. In the box of the two nets,
the five corner spacings alone came out at 4, 6 and 12 um (32, 60 and
352 s); a check of the whole die at 0.57 um was killed (signal 9) at
39.7 GB.

Fix
---

=============================================  ==================================================
change                                         reason
=============================================  ==================================================
ECO passes after the whole-block route list    the find pass needs the nets that they routed
the nets they route (eco_rerouted.txt)
find pass: the router's check on 4 um cells    a check in the routing session is blind
in a session of its own, in the box of each
rerouted net's wires; lists the nets of each
marker that names a rerouted net
reroute pass: the listed nets routed again,    rerouted beside held neighbours, the seven nets
the nets whose wires come into their boxes     of the five markers gave 14 markers (corner
left ordinary routed nets instead of held      spacing and end-of-line keep-out against held
                                               special wires)
find, reroute, then verify, which fails on     the stage fails rather than pass a marker on
any marker left                                to sign-off
=============================================  ==================================================

Commit a6ae48d; the steps of release 2.0's ECO stage now end with
``find reroute find reroute verify`` before the reports (mk/duc2.mk).
Release 1.x's steps have no routing pass after the whole-block route and
no find pass, so release 1.0's database does not change.

The passes on the first build's database
-----------------------------------------

The first build's ECO database (after its reports), in a scratch folder,
with ``net6449`` and ``_010781_`` as the rerouted list (the first build
did not write the list; the flow's own list holds every net that the skew
and mend passes routed):

==================  ======================================================  ========
pass                result                                                  minutes
==================  ======================================================  ========
find                5 markers (the five corner spacings), 7 nets            2
reroute             7 nets routed, 3,252 near nets unheld, 76,230 held;     16
                    0 routing violations; setup at SS 5.1 to 4.9 ps,
                    hold at FF 7.0 ps; 21.8 GB
find                0 markers                                               2
reroute             no net to route again                                   1
verify              0 markers                                               2
==================  ======================================================  ========

The verify pass was seen to fail on a bad input: run after the first
trial's reroute (nets held beside them), it ended with ``ECO func_w: 14
markers left on the rerouted nets`` and exit status 1.

That database went into the first build's folder as 5_4_eco.odb and
5_route.odb (MD5 c6307240406ee1e849e96991a5281f5d); ``make duc2-final``
then ran finish and GDS alone, ``make duc2-handoff`` and ``make
duc2-handoff-commit`` wrote the views, and ``make signoff`` ran the
sign-off and own checks on them in the same clone (at 4f1f945, whose ECO
stage has no find pass, so make found the ECO stage up to date). The views
name commit 4f1f945. Against the sixth pass's views, the Liberty figures
moved by at most 1.28 ps (a table of the shift model at FF, 599.93 to
601.21 ps; the clock tree path at SS in func_w 405.007 to 404.974 ps); the
LEF, the netlist and the pin order are unchanged, while the GDS, the SPEF
and the netlist with physical cells changed with the wires and the fill.
The views are not committed, since the database fails sign-off; the sixth
pass's stay in duc2/views.

Sign-off
--------

``make signoff`` in the first build's clone (19:15 to 20:50 UTC; its
sign-off ``signoff run signoff/duc2.toml -j 8 --record``)::

    SIGNOFF FAIL duc2 (not signed off): 27 passed; failed: routing, drc;
    not applicable: frozen, antenna, levels, faults, record

Passed among others: lock, rebuilt (14 of 14, against the views just
written), equiv, rtl, crossings (16 of 16), bench (20 of 20), coverage,
mutants (93.3% and 95.0%), gatesim (24 of 24), lvs, electrical, slack (63
of 63), clocks, constrained, ir (1.02%, 6.4 mV), power (104.9 mW) and size
(83,880 synthesized, 78,975 placed cells).

====================  ==========  ==========  ==========  ==========
mode                  setup SS    hold SS     hold TT     hold FF
====================  ==========  ==========  ==========  ==========
func_w                +4.9 ps     +23.7 ps    +13.4 ps    +7.0 ps
func_n                +371.7 ps   +23.7 ps    +13.4 ps    +7.0 ps
shift                 +368.9 ps   +23.7 ps    +13.4 ps    +7.0 ps
====================  ==========  ==========  ==========  ==========

routing failed on 41 corner spacings (3 on M2, 38 on M3) and drc on 26 of
the same rule (M2.S.6, M3.S.6) in its sample of windows::

    fail rules/Corner_Spacing/M2: 3 ...: net11417 and net7619 at 214.322
      171.351 um, net6406 and net7462 at 162.924 161.055 um, net6406 and
      net7474 at 163.517 161.865 um
    fail rules/Corner_Spacing/M3: 38 ...: _001341_ and net6197 at 163.071
      152.971 um, _010198_ and _046664_ at 213.111 146.472 um, _010497_ and
      _038227_ at 175.887 147.359 um and 35 more

The five corner spacings of the sixth pass are gone, but the new ones lie
from x = 162 to 214 um and y = 82 to 171 um, along the 3,252 nets that the
reroute pass left unheld: the router moved parts of those nets beside
nets that it still held as special wires, where it does not judge corner
spacing, and the find and verify passes check only the boxes of the nets
on the rerouted list, which the unheld nets are not.

Layout
------

.. image:: 2026-12-29-release-2.0-seventh-pass.png

``make release-image`` from the final database: the sixth pass's layout
with seven nets routed again and some of their neighbours moved.

What failed or went unchecked
-----------------------------

- Release 2.0 is not signed off: routing and drc fail on 41 corner
  spacings that the reroute pass left along its unheld neighbours. The
  next change is for the reroute pass to list the unheld nets too, so that
  the find and verify passes check them, or to leave unheld only the nets
  whose wires lie wholly near the rerouted ones; neither was tried.
- This pass is not a deciding run. The find, reroute and verify passes ran
  by hand on the first build's database with a rerouted list of two nets,
  not in ``make signoff`` with the flow's own list. ``make signoff`` from
  an empty build folder at a6ae48d or later must reproduce these views
  (review case F5); it was not run.
- The find pass checks the boxes of the rerouted nets only; the reroute
  pass's unheld neighbours can move, and only sign-off checks them.
- The second build was ended in its ECO stage; its detailed route took 47
  minutes beside the first build's ECO passes (38 in the sixth pass).
- Clock skew is as in the sixth pass (79.4 ps against 80 ps); the skew pass
  still has no skew guard.
