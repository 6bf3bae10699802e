Release 2.0, eighth pass
========================

The seventh pass's reroute pass routed the five corner spacings of the
sixth pass again with 3,252 neighbours unheld, and sign-off found 41 new
corner spacings along them. This pass found why the router leaves such
spacings beside held nets, changed the reroute pass to hold no net, ran the
ECO stage's last passes with it by hand on the sixth pass's ECO database,
and signed off the result. It is not a deciding run: the database's last
passes were run by hand, as in the seventh pass.

Diagnosis
---------

Every pass of the ECO stage holds the nets that it does not route: their
wires become special wires for the route (flow/eco.tcl, section Holding
nets for the detailed route). A test of the router's own check on the
seventh pass's sign-off database, in a new session each, in a box of 6 by
6 um around the corner spacing between ``_001341_`` and ``net6197`` at
163.071, 152.971 um:

==================================  =========================================
nets as read by the check           result
==================================  =========================================
both ordinary routed nets           Corner Spacing between the two, M3
``_001341_`` held (special wires)   Corner Spacing between the two, M3
``net6197`` held (special wires)    no marker
==================================  =========================================

The router judges a corner of the nets that it routes against any shape,
but not a corner of a held net, so a route beside held nets can leave a
spacing whose offending corner is the held net's. The same holds for
end-of-line rules: the seventh pass's trial with every neighbour held left
end-of-line keep-outs as well as corner spacings. Unheld neighbours do not
escape it: the router rerouted all of the seventh pass's 3,252 unheld nets,
beside nets that were still held, and sign-off found the 41 along them.

A second test routed the seven marker nets with no net held at all, on a
scratch copy of the sixth pass's ECO database (eight threads). The router
read every other net as routed and kept its wires: comparing every net's
wire shapes before and after, 10 nets changed, the seven and three more
(``_010256_`` and the AHB clock nets ``clock_ahb_trunk_2_clock`` and
``clknet_0_clock_ahb_trunk_2_clock``). The route took 25 minutes at 35.7 GB
(its first iteration works over the whole die), timing in func_w was the
same at 0.1 ps, and the find pass on the result found no marker on the
seven.

Fix
---

Commit 78d5902 (flow/eco.tcl, flow/eco_check.tcl): the reroute pass holds
no net, and after its route lists every net whose wire shapes changed
beside the rerouted ones, so that the next find pass and the verify pass
check them. The other passes still hold their neighbours (a route with
none held takes about 35 GB and half an hour a pass); the find, reroute
and verify passes at the end of the stage judge what they leave.

The passes on the sixth pass's ECO database
-------------------------------------------

The ECO database of the seventh pass's first build after its reports (the
sixth pass's, line for line), in a scratch folder, with ``net6449`` and
``_010781_`` as the rerouted list, as the flow's own list names them for
this database (seventh pass, section Builds). Each pass ran as the ECO
stage runs it, with flow/eco.tcl at 78d5902 and twelve threads:

==================  ======================================================  ========
pass                result                                                  minutes
==================  ======================================================  ========
find                5 markers (the five corner spacings), 7 nets            2
reroute             7 nets routed, no net held; 0 routing violations; the   29
                    route changed the wires of 3 nets beside the 7;
                    setup at SS 5.1 ps, hold at FF 7.0 ps in func_w as
                    before; 38.1 GB
find                0 markers on the 10 nets, in 2 boxes                    2
reroute             no net to route again                                   1
verify              0 markers                                               1
report              setup at SS 5.1 ps (func_w), 371.7 ps (func_n), 368.9   10
                    ps (shift); hold at FF 7.0 ps (func_w, func_n), 4.2 ps
                    (shift, one endpoint under the ECO's 6 ps aim)
==================  ======================================================  ========

The database (MD5 f1e95ce97e62d146713b058f913324fb) went into the sixth
pass's build folder as 5_4_eco.odb and 5_route.odb, with the ECO stage's
stamp set to the hash of its inputs at 78d5902, so that make took the stage
as done; a clean clone at 78d5902 then ran ``make duc2-final`` (finish and
GDS), ``make duc2-handoff`` and ``make duc2-handoff-commit`` (23:52 to
00:12 UTC), and ``make signoff`` (from 00:12 UTC).

Sign-off
--------

``make signoff`` in the clone (00:12 to 01:50 UTC; its sign-off ``signoff
run signoff/duc2.toml -j 8 --record``, about 66 minutes)::

    SIGNOFF PASS duc2: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

and the own checks after it: ``make signoff: every step passed``. Among
the items: rebuilt (14 of 14, against the views just written), routing (6
of 6, no marker), drc (3 of 3; 0 violations, 70,808 markers of the stock
rules), lvs, equiv, bench (20 of 20), gatesim (24 of 24), mutants (93.3%
and 95.0%), coverage (99.9% of lines and branches), crossings (16 of 16),
electrical (19 of 19), slack (63 of 63), clocks, power (104.9 mW), ir
(1.02%, 6.4 mV) and size (83,880 synthesized, 78,975 placed cells). Own
checks: clock report (skew 79.3 ps against 80 ps, insertion 351.1 ps in W
and 345.2 ps in N), scan shift (13,615 flops on the chains), reset-x,
clock-switch-sim (window count 0 on every switch at SS and FF, shortest
pulse 405.2 ps), shift timing (hold 23.0 ps at SS, 5.5 ps at FF), layout
checks (51.7% at the floorplan, 52.3% final, SLVT 8.8%) and the views'
read-back (every Liberty figure within 5 ps; the largest difference 0.98
ps, the hold of ``scan_mode`` at SS).

====================  ==========  ==========  ==========  ==========
mode                  setup SS    hold SS     hold TT     hold FF
====================  ==========  ==========  ==========  ==========
func_w                +5.1 ps     +23.7 ps    +13.4 ps    +7.0 ps
func_n                +371.7 ps   +23.7 ps    +13.4 ps    +7.0 ps
shift                 +368.9 ps   +23.7 ps    +12.5 ps    +6.9 ps
====================  ==========  ==========  ==========  ==========

The views name commit 78d5902 and are committed with this record; against
the seventh pass's, the LEF, the netlist and the pin order are unchanged.
``signoff run signoff/duc2.toml --release`` was not run: the pending row
schedule_envelope is still open.

Layout
------

.. image:: 2026-12-30-release-2.0-eighth-pass.png

``make release-image`` from the final database: the sixth pass's layout
with ten nets routed again.

What failed or went unchecked
-----------------------------

- This pass is not a deciding run. The find, reroute and verify passes ran
  by hand on the sixth pass's ECO database, and the ECO stage's stamp was
  set by hand. A build at 78d5902 whose stages before the ECO stage come
  from an empty build folder (the seventh pass's second build, started at
  4f1f945; no input of those stages changed since) ran its ECO stage from
  00:00 UTC, its whole-block route held from 00:47 to 01:30 while this
  pass's sign-off ran. Its ECO stage ended at 03:28 UTC: the find pass,
  on the flow's own list of 29 rerouted nets, found the same five corner
  spacings; the reroute pass changed the wires of the same 3 nets beside
  the 7 (27 minutes, 37.5 GB); the second find and the verify pass found no
  marker on 37 nets; and its 5_route.odb has the MD5 of the database signed
  off here (f1e95ce97e62d146713b058f913324fb). Its ``make signoff`` at
  9cb359d, against the views committed here (03:37 UTC on), gave
  ``SIGNOFF PASS duc2: 29 passed; not applicable: frozen, antenna, levels,
  faults, record`` at 04:49 UTC: rebuilt 14 of 14 (the views reproduced),
  routing 6 of 6, drc 3 of 3, setup +5.1 ps at SS and hold +6.9 ps at FF,
  runs/signoff.csv unchanged; then ``make signoff: every step passed``
  (the own checks).
- Hold at FF in shift is 6.9 ps at sign-off and 4.2 ps in the ECO report
  pass, under the ECO's 6 ps aim: the reroute pass moved the AHB clock's
  trunk nets, and no hold pass runs after it.
- Clock skew is as in the sixth pass (79.4 ps against 80 ps); the skew pass
  still has no skew guard.
