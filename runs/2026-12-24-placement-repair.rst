Setup repair at placement, and flat synthesis kept
==================================================

The first placement missed mode W by 146 ps (see First placement of the
full RTL). Two changes were tried against it: keeping the hierarchy of the
two accumulators in synthesis, so that their equal registers stay apart,
and a setup repair after detailed placement. The second was taken.

Keeping the accumulators apart
------------------------------

The worst path of the first run went from ``u_accum1.drain_macro[0]`` into
u_accum0, because flat synthesis had kept one register for both antennas.
Yosys merges equal flops even when they carry a keep attribute (tried on a
two-instance test case), so the RTL alone cannot stop it. A run with
``SYNTH_KEEP_MODULES`` naming the two duc_accum instances (variant
``keep``) kept them apart, but timed worse::

    mode func_w: setup WNS -281.4 ps, TNS -10098.1 ps, 218 failing endpoints at SS
    u_ctrl -> u_accum1                        27     -281.4  u_accum1/g_lane[1].stored[8]$_SDFF_PP0_/D
    u_ctrl -> u_accum0                        24     -158.2  u_accum0/g_lane[0].stored[8]$_SDFF_PP0_/D
    u_loader -> u_sched                      156      -63.8  u_sched.tbuf_wdata[117]$_DFFE_PP_/D

u_accum1 moved east, toward its macros, and ``u_ctrl.buffer_clear``, which u_ctrl
sends to both accumulators from beside the register file at the west end,
became the worst path. The variant was dropped, and synthesis stays flat.
The accumulator RTL has since given each antenna its own request, drain
and input registers (commit 08b845f).

Setup repair after detailed placement
-------------------------------------

``flow/place_detail.tcl`` now runs ``repair_timing -setup`` on placement
parasitics after detailed placement, legalizes again and connects the new
cells' supplies. Hold waits for the clock tree. On the first run's
database, ORFS's own repair step (setup and hold) had already shown the
reach: 146 ps to 2 ps in 66 s.

The run with the new hook (RTL as of commit 91a071e, 82,537 cells and
44,305 um2 after synthesis, 13,439 scan flops) before and after the repair,
at SS with ideal clocks:

==================  ========  ========  ========  ===========
mode func_w         WNS (ps)  TNS (ps)  failing   hold at FF
==================  ========  ========  ========  ===========
after repair_design -130.2    -941.3    34        -10.0
after setup repair  +1.6      0         0         -9.8
==================  ========  ========  ========  ===========

The repair resized 37 cells (35 of them to a faster Vt), inserted 5
buffers and removed 1, in 60 s. Modes N and shift kept +508 ps. Before the
repair the failing endpoints were::

    start -> end unit                  endpoints   worst ps  worst endpoint
    u_accum0 -> u_accum0                       6     -130.2  u_accum0.ram_wdata[14]$_SDFF_PN0_/D
    u_loader -> u_sched                       25      -26.9  u_sched.tbuf_wdata[79]$_DFFE_PP_/D
    u_loader -> u_loader                       2       -8.0  u_loader.next_ready$_SDFFE_PP0P_/D
    u_sched -> u_loader                        1       -2.0  u_loader.length_seen$_SDFFE_PP0P_/D

The accumulator's worst path is an 18-bit sum from ``g_lane[0].sample2``
into ``ram_wdata``: eight gate levels, then 250 ps of wire buffers toward
the register beside the macro pins, then four more levels. Moving the
final add next to ``ram_wdata``, or registering the sum before the long
wire, would give the 130 ps back without repair.

Congestion and Vt
-----------------

.. image:: 2026-12-24-placement.png

The placement (macros grey, logic blue, flops red, pins orange) keeps the
engine, window and scheduler in the centre gap and the register file at the
west end. Antenna 1's half of the band is still thinly used.

Global routing found no overflow (8.5% of M2 to M7 used, RUDY peak 0.23,
map in ``2026-12-24-rudy.png``, white empty, red full).
After placement 4,366 of 72,905 cells are SLVT (6.0%), against the limit
of 25%. The floorplan check and the placement checks passed, and a copy of
the constraints with ``u_regs.cfg_req*`` misspelt failed the placement
checks::

    FAIL: constraints/flow.sdc: [WARNING STA-0349] instance 'u_regs.cfg_request*' not found.
    [ERROR FLW-0731] 3 placement checks failed

``signoff run signoff/duc.toml --early`` on the first run's placed database
passed lock, placement (taps), constrained, exceptions and sdc in 2 min 48 s.

Not checked: timing with a clock tree and extracted parasitics, and the
AHB root in the functional modes, where OpenSTA passes no clock through the
AHB switch's gate while scan_mode is held at 0 (the flow's own constraints
time it, with scan_mode free).
