Release 1.0 rebuilt on a new machine, as the base of release 1.1's mends
========================================================================

The ECO of release 1.1's mends (the silent-symbol horizon and the register
file's reset levels) runs on release 1.0's final database, and the build
folder of the machine this ran on was empty. ``make final`` at commit
ec742f3 rebuilt release 1.0 from synthesis to GDS, and ``make eco-final``
followed it on the same machine kind as the earlier records (15 cores, 47
GB), with nothing else running beside it but the release 1.1 unit tests
(``make eco-unit sched-unit``, which passed) in its first 20 minutes.

The flow's figures came out line for line as in the clean make of release
1.1 (run record Release 1.1 from an empty build folder). The ECO stage of
release 1.0 printed, before and after its setup pass::

    ECO before func_w slow: setup WNS -3.2 ps, 1 failing; hold WNS 20.9 ps, 0 failing, 0 under 6 ps
    ECO func_w: setup round 1, 1 paths under 2.0 ps, 9 cells swapped, worst setup 14.9 ps
    ECO before func_w fast: setup WNS 228.6 ps, 0 failing; hold WNS 4.8 ps, 0 failing, 16 under 6 ps
    ECO before func_n fast: setup WNS 533.2 ps, 0 failing; hold WNS 4.9 ps, 0 failing, 15 under 6 ps
    ECO before shift fast: setup WNS 536.2 ps, 0 failing; hold WNS 4.8 ps, 0 failing, 12 under 6 ps

and its whole-block route ended with ``ECO route: 0 routing violations
after the route``. The final database's MD5 sum is
964d689998c7d3dd370386115ed89c4c.

Stage times
-----------

The same stages took about 1.6 times as long as in the earlier clean make,
with the same thread counts, on a processor that reports itself as an Intel
Xeon at 2.00 GHz. Times are from the build folder's results and logs.

==========================================  ===========  =============  =====================
stage                                       ended (UTC)  minutes here   minutes, clean make
==========================================  ===========  =============  =====================
synthesis and floorplan                     01:03        8              6
placement                                   01:16        13             8
clock tree                                  01:43        27             15
global route                                02:06        23             14
detailed route                              03:44        98             58
release 1.0 ECO stage (clock, hold, mend,   06:53        189            111
whole-block route, setup)
finish and GDS of release 1.0               07:09        16             8
==========================================  ===========  =============  =====================

The whole-block route of the ECO stage alone took 6,155 s (93 minutes,
peak 32.4 GB at 8 threads), against 41 minutes in the clean make.

Second rebuild
--------------

The next session's machine was new again, of the same kind, with an empty
build folder. ``make final`` at commit 53b4056 (release 1.0's inputs as at
ec742f3) ran from 15:26 to 20:48 UTC, 5 hours 22 minutes, with the schedule
model and unit tests beside it. The ECO stage of release 1.0 printed the
same lines as above, its whole-block route took 5,113 s (peak 32.6 GB) and
ended with 0 routing violations, and the final database has the same MD5
sum, 964d689998c7d3dd370386115ed89c4c. ``make eco-final`` followed at 20:48.
Its search gave the same patch and proof as before, and its patch pass the
same 372 placed and 33 removed cells. The first round's route of the 702
changed nets took 55 minutes (peak 37.4 GB at 12 threads) and ended with 0
violations, and the round's timing printed::

    ECO timing func_w slow: setup WNS 0.2 ps, hold WNS 7.3 ps, 2 hold endpoints under 10.0 ps
    ECO timing func_w fast: setup WNS 228.1 ps, hold WNS -9.4 ps, 73 hold endpoints under 10.0 ps
    ECO timing func_n fast: setup WNS 521.2 ps, hold WNS 4.7 ps, 8 hold endpoints under 10.0 ps
    ECO timing shift fast: setup WNS 540.7 ps, hold WNS 4.7 ps, 23 hold endpoints under 10.0 ps

with 0 slew and 0 capacitance violations in each mode. The second round
(hold at FF under the aim) started at 22:27 and did not end before the
session stopped. A timing session of its own on the first round's database
and parasitics (func_w, slow corner) gave the setup figure's path, 14.7 ps
under release 1.0's::

    u_sched.u_timing.next_start[11] -> u_sched.u_timing.next_count[9]   slack 0.19 ps
      place5831/Y (BUFx6f_ASAP7_75t_L)  fanout 41  42.37 fF   39.16 ps
      _120301_/Y (OR3x1_ASAP7_75t_R)                         102.69 ps

It is the scheduler's own path, through a placement buffer with 41 loads.
Whether the patch added loads to that buffer's net, and what release 1.0's
path through it looks like, was not read.

Left open
---------

- Release 1.0 alone took 6 hours 14 minutes here. At this speed release
  1.1 from an empty build folder would take about ten hours against its
  target of 6 hours 15 minutes, so the target is missed on this machine.
  Nothing in the flow changed, and the cause was not looked into beyond
  the processor's own report.
- ``make eco-final`` started at 07:09 and did not end in this session.
  Release 1.1's mends therefore still have no layout, and ``make
  signoff-1.1`` was not run.
