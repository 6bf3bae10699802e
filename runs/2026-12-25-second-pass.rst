Second full pass: new RTL, designed clock tree
==============================================

The second pass took the RTL with the two reviewed changes (the clock
switch's reset handshake and the load order by count), the register names
kept through synthesis and the constant bits wired, through the whole flow
to GDS in variant ``v2`` (flow scripts of commit 2bb61d5, placement with six
threads, the clock stage, global and detailed routing with eight), and then
through ``signoff run --record`` and the project's own checks. It has no
hold ECO: the ECO stage was not ready, and the stage that adds the missing
root delay on the routed database (``flow/clock_eco.tcl``) was run only as
far as its buffer insertion.

What it decided
---------------

The designed tree works: on the routed and extracted database the mean
latency is 314.0 ps in mode W and 310.5 ps in mode N, with 81.8 and 80.0 ps
of skew over 13,070 core and sample flops, against 448.0 and 481.2 ps and
153.1 ps in the first pass. The clock-pin slew is under sign-off's limit
(figure below). The placement estimates that set the root delay read about
40 ps slower than the extracted database, so the roots came in under the
350 ps target.

::

    mode func_w corner SS, parasitics 6_final.spef
    clock core_w  sinks  12932  mean  314.2 ps  min  277.8 ps  max  353.3 ps
    clock smp_w   sinks    138  mean  292.0 ps  min  271.6 ps  max  308.8 ps
    core and sample flops together: 13070  mean insertion 314.0 ps  skew 81.8 ps
    mode func_n corner SS, parasitics 6_final.spef
    core and sample flops together: 13070  mean insertion 310.5 ps  skew 80.0 ps

In a session on the same routed database with its extracted parasitics,
``flow/clock_eco.tcl`` measured each BUFx4 after a switch output at about
20 ps and needed two on the core root and three on the sample root
(354.3 and 348.1 ps). Its incremental route was stopped to leave the
machine to this record's checks.

The equivalence check found a real fault of the scan reorder. It moved the
input of a buffer that drove both ``scan_out[k]`` and logic of the chain's
last flop, so that logic saw the new last flop
(``u_accum1.drain_data[7]`` differs from the synthesized netlist; the
placed database passes, the clock stage's fails, with and without timing
repair). Gate-level simulation fails on the same register. The reorder now
stops at a buffer that serves more than the port (commit 6786c6c), and the
clock stage run again with it on the same placement (variant ``v2f``,
without timing repair) passes equiv (6 of 6 items, 37 s). The routed
database of this record still has the fault.

Shift timing with ``scan_en`` free passes at SS and misses hold at FF by
22.1 ps on 65 endpoints (11.0 ps on one scan hop). The flow repaired hold
at a 10 ps margin on placement and global-route estimates. The scan reorder
cut the hops between leaf clusters from 9,239 to 1,689, and the clock stage
added 2,843 hold buffers.

Before and after
----------------

=======================================  ====================  ====================
figure                                   first pass            second pass (v2)
=======================================  ====================  ====================
mean insertion W / N (ps)                448.0 / 481.2         314.0 / 310.5
skew W / N (ps)                          153.1 / 153.1         81.8 / 80.0
rtl check, registers unproved            1,564 of 12,706       see signoff below
scan port buffers                        scan_in[0] missing    every port buffered
SLVT share                               6.3%                  9.1%
starting / final utilization             52.4% / 53.2%         52.5% / 53.0%
shift timing FF hold (ps)                -8.0                  -22.1
=======================================  ====================  ====================

Sign-off
--------

``signoff run signoff/duc.toml -D variant=v2 -j 8 --record`` ended SIGNOFF
FAIL: 21 checks passed (among them lvs, drc, routing, crossings, bench,
coverage, mutants, sdc, constrained, exceptions, corners, grid, macros and
the goals), gatesim and equiv fail on the scan reorder fault, power and ir
could not run because the workload fails on that netlist, and rtl, slack,
clocks and electrical are open (signoff/pending)::

    OPEN  slack        54 of 63 items passed
          fail setup/func_w/SS: -0.003173 ns, u_accum1.in_location[6] to a copy of an entry gate (ENA)
          fail hold/func_w/FF: -0.015601 ns, u_accum0.ram_wdata[80] to u_obuf0_2 wd_in[2]; 39 endpoints
          fail hold/shift/FF: -0.022111 ns, u_regs.cfg_req to u_ctrl.u_req_sync.stage0; 66 endpoints
    OPEN  clocks       18 of 21 items passed
          fail tree/func_w: core_n, core_w, smp_n and 1 more: drives 2 registers with no tree between
    OPEN  electrical   9 of 19 items passed
          fail port_buffers: core_n, core_w, scan_clk, smp_n, smp_w
    figures: clock_slew_ps 53.562, setup_slack_ns -0.003173, hold_slack_ns -0.022111,
             synth_cells 83707, placed_cells 78805, die_area_um2 87931.2

The clock-pin slew, 264.8 ps at TT in the first pass, is 53.6 ps. The
clock ports reach the switches' own flops with no buffer between, since
the designed structure left out the pin buffers of the first pass.

Not run
-------

No hold ECO, no root-delay ECO route, no second route with the fixed scan
reorder, and no ``make signoff`` from a clean checkout: the session did not
have the two and a half hours that one takes after these changes.
