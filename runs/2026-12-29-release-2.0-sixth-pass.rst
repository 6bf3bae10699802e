Release 2.0, sixth pass
=======================

Two builds of release 2.0 at commit b93327b, the fifth pass's RTL with the
ECO stage's skew pass (commit 38c6869), on eight threads and twelve for the
detailed routes, each in its own clean clone beside the project's checkout
(so sign-off found the locked limits):

- the first build ran ``make signoff`` on the fifth pass's build folder:
  every stage before the ECO stage was up to date, the ECO stage ran again
  from the routed database, and its views (``make duc2-handoff``) were
  committed as 2f25cb3;
- the deciding run (review case F5) ran from an empty build folder, and its
  sign-off compared its own views with those.

What changed since the fifth pass
---------------------------------

=============================================  ==================================================
change                                         reason
=============================================  ==================================================
ECO skew pass (flow/eco.tcl), twice after the  fifth pass: setup at SS in func_w -33.1 ps on
setup pass, with mend passes for the scan      ``u_sched.tbuf_addr[26,29,30,31]``, whose capture
inputs after it                                clock came 45 to 59 ps before the launch
=============================================  ==================================================

Stages of the deciding run
--------------------------

The deciding run's clone was made at 22:10 UTC; ``make duc2-grt`` took it
to global routing, and ``make signoff`` in the same folder went on from
there once the first build's whole-block route had ended, so that no two
detailed routes (about 35 GB each) shared the machine's 47 GB. Every stage
is content-stamped, so the second command found the first's stages up to
date.

==================================================  ===========  ========
stage                                               ended (UTC)  minutes
==================================================  ===========  ========
synthesis                                           22:12        2
floorplan                                           22:14        2
placement                                           22:23        9
clock tree                                          22:34        11
global route                                        22:50        16
(waiting for the first build's ECO route)           23:27        37
detailed route (12 threads, 0 violations, 35.8 GB)  00:05        38
ECO: clock, hold repair and mend of each mode       00:42        37
ECO: whole-block route (0 violations, 33.9 GB)      01:25        43
ECO: setup, skew, mend, slew and hold passes        02:02        37
ECO: report of each mode                            02:10        8
finish and GDS                                      02:15        5
hand-off views                                      02:24        9
sign-off (``make signoff``'s own run)               03:36        72
==================================================  ===========  ========

Without the wait, the flow took 3 hours 28 minutes to GDS and 3 hours 37
minutes to the views.

Reproduction
------------

The deciding run's routed database (5_2_route.odb) and final database
(6_final.odb) have the same MD5 sums as the first build's, and every ``ECO``
line of the two ECO stages is the same but the run times. The views differ
only in the Liberty files' comment line (the commit that wrote them), and
the manifests in the GDS and SPEF checksums, whose files carry a date.
Sign-off's rebuilt check passed 14 of 14 items.

Timing
------

The ECO stage, in order: routed, setup at SS in func_w -44.7 ps; the setup
pass swapped 213 cells (-33.0 ps on four endpoints); the first skew pass
put a chain of four BUFx2 between ``clock_core_leaf_8_0`` and the clock pins
of ``u_sched.tbuf_addr[30]`` (four deep), ``[31]`` (three), ``[29]`` and
``[26]`` (one each), whose own paths kept 443 to 477 ps of setup and 114 to
134 ps of hold into their data pins (-1.4 ps, on ``tbuf_addr[28]``); the
second put one BUFx2 in front of ``tbuf_addr[28]`` (+5.1 ps). The later
clocks took hold on the scan inputs of ``tbuf_addr[29]`` and ``[31]`` to
-15.2 ps at SS, which the mend passes met with delay buffers in func_w and
shift; the hold pass swapped 14 cells one Vt slower (hold at FF from 2.3 to
7.0 ps).

Sign-off's timing of the final database (deciding run):

====================  ==========  ==========  ==========  ==========
mode                  setup SS    hold SS     hold TT     hold FF
====================  ==========  ==========  ==========  ==========
func_w                +5.1 ps     +23.7 ps    +13.4 ps    +7.0 ps
func_n                +371.7 ps   +23.7 ps    +13.4 ps    +7.0 ps
shift                 +368.9 ps   +23.7 ps    +13.4 ps    +7.0 ps
====================  ==========  ==========  ==========  ==========

The worst setup path at SS is now in the FFT engine
(``u_fft.u_s6.delay_re[0][4]`` to ``u_fft.u_s6.out_re[16]``, +5.1 ps); the
worst hold path at FF is the scan hop ``u_fft.u_s3.delay_im[5][0]`` to
``u_fft.u_s3.delay_re[5][0]/SI``, +7.0 ps.

Sign-off
--------

``signoff run signoff/duc2.toml -j 8 --record`` in the deciding run (its
last line)::

    SIGNOFF FAIL duc2 (not signed off): 26 passed; failed: crossings,
    routing, drc; not applicable: frozen, antenna, levels, faults, record

Lock and rebuilt (14 of 14) passed. Passed among others: equiv, rtl,
bench (20 of 20), coverage (9 of 9), mutants (93.3% and 95.0%), gatesim
(24 of 24), lvs, electrical, slack (63 of 63), clocks, constrained, ir
(1.02%, 6.4 mV), power (104.9 mW in the workload, macros 71.2 mW, clock
9.2 mW, leakage 2.5 mW), size (83,880 synthesized, 78,975 placed cells) and
goals (die 96,019 um², 52.7% final utilization).

crossings failed 14 of 16 on the configuration, not on the design: commit
4c00bff had moved the AHB capture stage's ``[[crossing]]`` out of the
shared file, which each configuration includes first, to after the reset
entry, and an earlier entry takes a crossing first. The reset entry
(``rst_n``, ``hresetn``) took ``hresetn`` to ``u_regs.capture_*`` and
judged those flops as reset synchronizers ("stage 1 of 2 must feed one
flip-flop of its own clock and nothing else"), and the capture stage's
entry matched nothing. This was the first run of the crossings check since
that commit. Commit 4c9f5b7 puts the entry in front again in the three
configurations; ``signoff run signoff/duc2.toml --only crossings`` on this
run's database then passed 16 of 16.

routing (5 of 7) and drc (3 of 5) failed on the same five places::

    Corner Spacing/M2: _010781_ and net10941 at 222.798 158.391 um
    Corner Spacing/M2: _059816_ and net6449 at 210.702 156.771 um
    Corner Spacing/M2: _064729_ and net6449 at 211.350 157.311 um
    Corner Spacing/M3: _010781_ and net10757 at 210.375 156.702 um
    Corner Spacing/M3: _064762_ and net6449 at 212.571 155.693 um

They lie beside the five skew buffers (``eco_skew*`` at 207 to 209 um,
155.8 to 158.5 um). The skew and mend passes run after the whole-block
route and route their nets incrementally while every other net is held as
a special wire; the router counted no violation after each of those routes,
and sign-off's check_drc of the released wires finds these. The fifth pass,
with no pass after the whole-block route that adds cells, had none.

With commit 4c9f5b7 a second sign-off of the same database
(``signoff run signoff/duc2.toml -j 8 --record --out
build/signoff/duc2-4c9f5b7``, in a clone of 4c9f5b7 beside the project's
checkout, run beside the first) ended::

    SIGNOFF FAIL duc2 (not signed off): 27 passed; failed: routing, drc;
    not applicable: frozen, antenna, levels, faults, record

crossings passed 16 of 16 there, and every other figure is the first
sign-off's (runs/signoff.csv holds this run's record).

Layout
------

.. image:: 2026-12-29-release-2.0-sixth-pass.png

``make release-image`` from the deciding run's final database: the same
floorplan as the fifth pass; the five skew buffers are not drawn apart from
the other cells.

Own checks
----------

Every own check of ``make signoff`` passed (``make signoff: failed:
signoff``, at 03:48): clock report (skew 79.4 ps in func_w and in func_n
over the flops and the eleven macro clock pins, mean insertion 351.1 and
345.2 ps), scan shift, reset X, clock switch sweep (window count 0 on every
switch), shift timing with ``scan_en`` free (hold +7.0 ps at FF, +23.7 ps
at SS), layout checks (51.7% at the floorplan, 52.3% final, aspect 1.444,
SLVT 8.8%, nothing above M7, 247 pins in order) and the views' read-back
(every Liberty figure within 5 ps, LEF and pin order exact).

What failed or went unchecked
-----------------------------

- Release 2.0 is not signed off: routing and drc fail on the five corner
  spacings above. The ECO stage has no check of the released wires after
  the incremental routes of its later passes; it needs one (the router's
  check_drc around the changed cells, and a route again of the nets that it
  names), then the ECO stage again, its views and another deciding run.
- The clock skew is 79.4 ps in func_w and in func_n against the 80 ps
  target (fifth pass 73.2 ps): the skew pass clocks five flops later through
  up to four BUFx2 (counted at 10 ps each), and its guards are setup and
  hold, not the skew target.
- The deciding run was started as ``make duc2-grt`` and went on with
  ``make signoff`` in the same folder 37 minutes later; the second command
  found every stage before the detailed route up to date.
- The first build's ``make signoff`` was ended at its views by a watcher
  meant to stop it at its sign-off, which took the views' step for it; its
  views were written again by ``make duc2-handoff`` on the same database.
