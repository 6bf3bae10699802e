First full pass to GDS and the whole sign-off
=============================================

The flow ran from the floorplan to GDS with the macro row on the M4 tracks
(commit e664616, RTL as of commit 08b845f, 8 to 12 threads), and
``signoff run signoff/duc.toml`` ran on the result in all three modes at SS
and FF, followed by the project's own checks. This is the first routed
database of the block.

Flow
----

=============  =======  ===================================================
stage          minutes  result
=============  =======  ===================================================
floorplan      0.6      macros 12 nm below the core edge, pins on tracks
placement      about 8  72,956 cells, setup repaired on estimates
clock tree     9.9      core 450.3 ps, sample 443.3 ps after balancing;
                        7,693 hold buffers; setup -24.7 ps, hold +9.8 ps
global route   13.5     no overflow on any layer; 938 more hold buffers
detailed route 44.6     22,478, 2,216, 1,369, 46 and 0 violations after
                        iterations 0 to 4, on 10 threads, 32 GB peak
final, GDS     about 10 fill, extraction, GDS merge
=============  =======  ===================================================

The final database has 82,475 cells besides fill and taps (8,631 of them
hold buffers), 491,470 um of signal wire and 784,538 vias, at 53.2%
utilization. The routing picture (M2 to M4) is runs/2026-12-25-route.png:
the logic fills the band's west half and the centre gap between the
transform macros up to the north edge, and the band's east half is thinly
used.

Sign-off
--------

The first whole run (24.5 minutes on 10 jobs) passed everything that the
layout had reached except the checks below; its other failures were rows of
signoff/pending that no longer failed::

    OPEN  slack        58 of 63 items passed, 358 s
        fail hold/func_w/FF: -0.007965 ns (at least 0), u_sched.tbuf_wdata[28]$_DFFE_PP_/QN to u_tbuf0.u_macro/wd_in[28]; 30 of 27347 endpoints miss, by 0.09426 ns in all
        fail hold/func_n/SS: -0.23711 ns (at least 0), u_core_switch.sel_b_active$_DFF_PN0_/QN to u_ctrl.u_active_sync.stage0[0]$_DFF_P_/D; 1 of 27348 endpoints miss
        fail hold/shift/FF: -0.007965 ns (at least 0), u_sched.tbuf_wdata[28]$_DFFE_PP_/QN to u_tbuf0.u_macro/wd_in[28]; 32 of 27297 endpoints miss
    OPEN  clocks       18 of 21 items passed, 1072 s
        fail slew/func_w/TT: 264.8 ps (at most 60), u_accum0.drained[27]$_DFF_P_/CLK; 1004 of 13439 pins over
    OPEN  electrical   18 of 19 items passed, 356 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    OPEN  rtl          5 of 6 items passed, 1455 s
        fail registers: 1564 of 12706 registers' next states differ from the RTL
    figures: ... power_mw=94.489 period_ns=0.8138 setup_slack_ns=0.007722 hold_slack_ns=-0.23711

Setup is met in every mode and corner (+7.7 ps worst). The hold miss in
mode N is the core switch's ``sel_b_active`` into duc_ctrl's synchronizer:
in mode N both ends run on core_n, the launch ahead of the tree and the
capture behind it, so the timer checks hold across 400 ps of tree. That
level is read only through the synchronizer, and its hold check is now cut
in constraints/switches.sdc with its reason. A second whole run with
``--record`` (23 minutes on 12 jobs) then wrote runs/signoff.csv::

    OPEN  slack        60 of 63 items passed, 465 s
        fail hold/func_w/FF: -0.007965 ns (at least 0), u_sched.tbuf_wdata[28]$_DFFE_PP_/QN to u_tbuf0.u_macro/wd_in[28]; 30 of 27347 endpoints miss, by 0.09426 ns in all
    PASS  ir           2 of 2 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1376 s
        note: 63074 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN duc (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is 0.67% (4.2 mV) with the feed points at the crossings of
the assumed M8 straps, and power on the workload is 94.5 mW (64.7 of it the
macros at 3 mW each and their Liberty power, 6.2 clock, 2.2 leakage).

The other misses have their causes in signoff/pending. The hold misses at
FF are 8 ps on 30 data inputs of one transform macro, whose 50 ps hold with
10% derate the flow's repair did not quite cover on estimated parasitics.
The clock slew comes from leaves of up to 40 sinks (run record Clock tree:
switches held in place, port nets unbuffered, roots balanced, run e3), which
took one tree level off but drive up to 265 ps at TT, and from a clock gate
that the placement's setup repair cloned. ``scan_in[0]`` has no input
buffer because the chains are stitched after the flow buffers the ports.
The RTL check leaves 1,564 registers unproved, most of them without a
partner in the netlist (two-dimensional arrays and merged registers); the
equivalence with the synthesized netlist passes, and so does the bench on
the final netlist.

Own checks
----------

=====================  ======================================================  ======
check                  figures                                                 result
=====================  ======================================================  ======
clock report           W: insertion 448.0 ps, skew 153.1 ps; N: 481.2 ps,      fail
                       153.1 ps (targets 350 +- 17.5 ps and 80 ps)
scan shift             8 chains of 136 to 2,140 flops, 13,409 scan flops, 0    pass
                       errors
reset simulation       every control output 0 or 1 after both resets           pass
clock switches         shortest pulse 406.9 ps (core, limit 396.9), 4,069 ps   pass
                       (sample), 2,000 ps (hclk)
shift timing           SS: setup +450.3 ps, hold +2.0 ps; FF: hold -8.0 ps,    fail
                       scan hops -1.5 ps
layout targets         utilization 52.4% at the floorplan, 53.2% final,        pass
                       aspect 1.413, SLVT 6.3%, nothing above M7, macros and
                       pins in place
=====================  ======================================================  ======

The clock report's extremes on the core root are the macros (u_obuf1_2 at
545.7 ps, hung on a leaf 31 um away), the accumulator registers behind the
ungated tree (about 519 ps) and the subtree of the cloned clock gate
(392.6 ps). Mode N is 33 ps later than mode W because the core switch's
core_n gate stayed RVT while its core_w gate was swapped to SLVT.

RTL freeze
----------

With this run the RTL is frozen at commit 08b845f: no run so far has called
for an RTL change, coverage is 99.9% of lines and branches and the mutants
pass, both in CI. The outline that 52% starting utilization gives on the
frozen netlist is the present one, a die of 352.458 by 249.48 um (87,931
um2) around a core of 349.218 by 246.24 um (85,991 um2), 52.4% at the
floorplan. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

Next
----

A hold ECO on the routed database for the macro inputs and the scan hop,
and then a new tree: smaller leaves for the slew limit, clock gates kept
out of gate cloning, both switch gates on SLVT, the macros on buffers of
their own, and a wider descent from the pins for the insertion target.
