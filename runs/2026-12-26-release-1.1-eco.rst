Release 1.1 ECO: the clock switches' reset and hold at FF
=========================================================

Release 1.1 changes the released block by an ECO on release 1.0's final
database (variant ``base``, ``6_final.odb``), so that ``make`` still
rebuilds release 1.0 exactly. It fixes review case C1 in the clock
switches and raises hold at FF to the 6 ps that flat timing in a top needs.
The RTL change is a patch in eco/ that ``make eco-src`` applies to a copy
of the sources, and ``make eco-release`` is the scripted ECO stage
(mk/release_eco.mk, flow/eco_release.tcl). Its sign-off configuration is
signoff/duc_eco.toml, with release 1.0's locked limits and a ``[frozen]``
table whose start is release 1.0's database. This run ended SIGNOFF FAIL;
the ECO stage was changed and run again, and that run is signed off (record
Release 1.1 ECO, second run).

The failing case on release 1.0
-------------------------------

In release 1.0, ``rst_n`` cleared the N side's enable flop of each switch
asynchronously. A reset that reaches that flop shortly before a rising N
edge changes the ICG's enable inside its latch's setup and hold window.
``make clock-switch-sim`` now counts every reset whose enable change falls
in an ICG's window (setup and hold from the kit's Liberty, through the SDF,
at SS and FF), with ``rst_n`` at 512 phases over the N period in modes W
and N and in both directions of a switch, and power-up from random state.
On release 1.0's final netlist it fails::

    clock-switch-sim: SS u_core_switch: window count 16, outside the specification 0 (not counted), shortest pulses high 408.6 ps, low 405.2 ps, FAIL, 16 errors
    clock-switch-sim: SS u_smp_switch: window count 11, ... FAIL, 11 errors
    clock-switch-sim: FF u_core_switch: window count 12, ... FAIL, 12 errors
    clock-switch-sim: FF u_smp_switch: window count 10, ... FAIL, 10 errors

Every hit is a reset with the N input running, asserted 268 to 280 ps
before a rising N edge at SS on the core switch (the reset path of the cut
out switch, without wires). No pulse came out short, since the cell models
cannot go metastable: the window count is what shows the hazard.

The change
----------

The N side's enable (``b_enable``, the register ``sel_b_active``) now has
no clear from ``rst_n``. ``rst_n`` clears only the first stage, and the
enable falls on the next rising N edge, right after the ICG has passed
that edge's pulse. The W side is held clear while ``rst_n`` is low and the
N enable is set, so that the two inputs are never enabled together after
power-up. An N input that has stopped cannot clear its enable, so the W side
counts six of its edges in reset (``a_wait``) and then clears it. That last
clear is asynchronous, which is safe only while the N input is stopped:
the specification therefore lets a stopped N input start again only after
eight W periods of the reset (Bernau-DUC specification, section Clocks). The AHB
root, whose N input never runs, is built without the N side. Two review
rounds and the sweep found the cases behind these choices (Bernau-DUC design
review, section Release 1.1).

ECO stage
---------

Synthesis of the patched RTL gives a netlist whose registers outside the
switches keep their names but not their gates, since ABC maps the whole
block again. scripts/eco_cones.py therefore compares the registers inside
the changed module's instances only, and lists their new cones::

    eco_cones: 13734 registers before, 13746 after; 13720 outside the scope kept; 6 changed, 12 added, 0 removed
    eco_cones: 18 register cells and 20 logic cells written to .../eco/eco_cones.tcl

The equivalence check proves the rest: it compares the ECO's final netlist
with the new synthesis register by register.

The patch session replaces the six changed flops in place, builds the
cones from the new netlist's cells, takes each port or register output
from the buffered copy nearest the switches, and removes what then drives
nothing (37 cells: the old flops, their cones and tie cells, and the
buffer chains that fed only them). Every other cell is locked while the
new ones are legalized, with fill taken out only around them, and the nets
whose pins changed are routed again by an incremental global and detailed
route.

Each round is a patch session, an extraction and a timing session for
each mode, and saves its database and its hold lists. The first round
takes the hold endpoints under 8 ps at FF on release 1.0's database (59 in
func_w, 58 in func_n, 55 in shift, 77 endpoints in all, each 4.8 to 7.9 ps)
and puts a delay buffer in front of each, beside the functional change.
Its timing then showed a fault of its own making::

    ECO timing func_w fast: setup WNS 228.6 ps, hold WNS -11.7 ps, 76 hold endpoints under 8.0 ps
    ECO timing func_w slow: setup WNS 7.2 ps, hold WNS 7.3 ps, 2 hold endpoints under 8.0 ps

The port budgets follow the mean clock arrival of each clock's registers
(``at_mean_arrival`` in the constraints). The six ``a_wait`` flops of the
sample switch sit beside the ``smp_w`` pin at 17 ps of latency, among 140
sample flops at about 350 ps, so they moved the mean at SS from 352.0 to
340.6 ps and every ``sc_*`` and ``tx_*`` budget with it. The loader's beat
registers, timed from the ``sc_*`` inputs, lost 11 to 12 ps of hold at FF,
and setup at SS in func_w lost 7.7 ps on a port path. The second round
sizes a chain of delay buffers to each endpoint's deficit (6 ps a BUFx2 at
FF, counted low): 163 buffers on 76 endpoints, up to four on a beat
register. It left one macro pin, ``u_obuf1_2.u_macro/addr_in[2]``, at
5.9 ps, moved by the route of its neighbours, and a third round put one
buffer there. That route moved another pin of the same macro to 6.0 ps,
where the stage stops after its third round::

    ECO timing func_w fast: setup WNS 228.6 ps, hold WNS 6.0 ps, 1 hold endpoints under 8.0 ps
    ECO timing func_n fast: setup WNS 488.7 ps, hold WNS 6.0 ps, 1 hold endpoints under 8.0 ps
    ECO timing shift fast: setup WNS 488.7 ps, hold WNS 6.0 ps, 1 hold endpoints under 8.0 ps
    eco: hold at FF 6.0 ps over every mode after round 3

=====  ===================  =============  ==========  =========  ===========
round  endpoints (buffers)  nets rerouted  violations  wall time  peak memory
=====  ===================  =============  ==========  =========  ===========
1      77 (77), and the     195            0           26:47      35.7 GB
       functional patch
2      76 (163)             239            0           28:57      35.0 GB
3      1 (1)                2              0           27:44      35.1 GB
=====  ===================  =============  ==========  =========  ===========

Sign-off
--------

``make eco-final`` then wrote the final database and GDS (6 minutes), and
``make signoff`` at commit 9b2e734 wrote release 1.1's views and ran
sign-off and the own checks on it (55 minutes)::

    PASS  frozen       7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 713 s
    PASS  crossings    16 of 16 items passed, 298 s
    PASS  slack        63 of 63 items passed, 401 s
    FAIL  electrical   16 of 19 items passed, 398 s
            fail slew/func_w/SS: 9 pins over; worst eco__134191_/A1 0.4073 ns (at most 0.32), eco__126849_/A1 0.4073 ns (at most 0.32)
    FAIL  constrained  23 of 26 items passed, 1058 s
            fail crossings/func_w: core_w to core_n: no bound on the paths to u_core_switch.sel_b_active$_DFF_PN0_/RESETN; ...
    PASS  routing      6 of 6 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 2269 s
    SIGNOFF FAIL duc-eco (not signed off): 28 passed; failed: electrical, constrained; not applicable: antenna, levels, faults, record
    make signoff: failed: signoff clock-switch-sim

Three faults of the ECO's own making showed here.

*electrical*. The patch placed each new logic cell at the mean of the cells
it connects to, which put the two new OA21 cells that read ``mode_sel``
beside the switches, about 130 um from ``u_ctrl.mode_sel``. Release 1.0
had that logic beside the flop. The flop (SDFHx1) now drives the long wire
itself: 9 pins of its net over the 0.32 ns slew limit at SS, worst
0.407 ns, and the same wire is the worst setup path at SS (below). The
fix is a buffer beside the flop for its far loads, or the new cells placed
beside the cells of the cone that they replace, in the first round. It was
not run: any change to the ECO stage runs its three rounds again (98
minutes), and the sign-off after them did not fit in this run. The miss is
in signoff/pending.

*constrained*. eco/switches.sdc cut the new clear of ``b_enable`` from
``a_wait`` with a false path, and sign-off wants every crossing bounded.
The file now bounds it at one ``core_w`` period, like the switch's other
crossings, and cuts hold only. Sign-off's constrained, sdc, exceptions and slack checks,
run again on the same database with the new file, pass::

    PASS  slack        63 of 63 items passed, 397 s
    PASS  constrained  26 of 26 items passed, 1106 s
    PASS  sdc          34 of 34 items passed, 1106 s
    PASS  exceptions   3 of 3 items passed, 1106 s

*clock-switch-sim*. On the ECO's netlist every case passed at both corners,
but the check failed because Icarus could not match the SETN to QN arc of
``a_wait[0]``, whose SETN and D are both tied high. The extraction now
leaves out the arcs from pins that a tie cell holds (they never switch),
and the check passes on the same netlist::

    clock-switch-sim: SS u_core_switch: window count 0, outside the specification 2 (not counted), shortest pulses high 408.6 ps, low 405.2 ps, PASS
    clock-switch-sim: SS u_smp_switch: window count 0, outside the specification 0 (not counted), shortest pulses high 4070.7 ps, low 4067.3 ps, PASS
    clock-switch-sim: FF u_core_switch: window count 0, outside the specification 3 (not counted), shortest pulses high 406.5 ps, low 407.3 ps, PASS
    clock-switch-sim: FF u_smp_switch: window count 0, outside the specification 1 (not counted), shortest pulses high 4068.6 ps, low 4069.4 ps, PASS
    clock-switch-sim: PASS

On release 1.0's netlist the same check still fails with 16, 11, 12 and 10
window hits. Every other own check passed: clock report, scan shift, reset
simulation, shift timing with ``scan_en`` free, layout targets, hand-off
read-back.

Before and after
----------------

=============================  ==========================  ==========================
figure                         release 1.0                 release 1.1
=============================  ==========================  ==========================
hold at FF, func_w             +4.8 ps                     +6.0 ps
hold at FF, func_n             +4.9 ps                     +6.0 ps
hold at FF, shift              +4.8 ps                     +6.0 ps
hold at FF, shift timing       +4.8 ps                     +6.0 ps
(``scan_en`` free)
C1 window count, SS            16 (core), 11 (sample)      0, 0
C1 window count, FF            12 (core), 10 (sample)      0, 0
setup at SS, func_w            +14.9 ps                    +7.2 ps
setup at SS, func_n and shift  +333.0 ps                   +181.3 ps
insertion delay, W / N         352.0 / 348.2 ps            354.3 / 347.8 ps
skew, W / N                    74.8 / 74.8 ps              74.9 / 74.9 ps
slew over the limit            none                        9 pins, 0.407 ns worst
cells added / removed          .                           277 / 37
cells resized / moved          .                           0 / 0
nets rerouted                  .                           505
placed cells                   79,261                      79,501
power, IR drop                 97.7 mW, 0.83%              97.7 mW, 0.83%
=============================  ==========================  ==========================

Setup in func_n and shift moved from +333.0 to +181.3 ps on the same
wire: the worst path there runs from ``u_ctrl.mode_sel`` to
``u_smp_switch.b_stage0``, bounded at one ``core_w`` period by the switch
constraints.

Worst setup path at SS in func_w (sign-off's report, trimmed)::

    Startpoint: u_ctrl.mode_sel$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_w)
    Endpoint: u_core_switch.a_stage0$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_w)
        8   70.7610    0.0461    0.0615    0.2029 ^ clock_core_tree/Y (BUFx24_ASAP7_75t_SL)
       13    8.2008    0.0286    0.0317    0.3878 ^ clock_core_leaf_53_3/Y (BUFx4_ASAP7_75t_SL)
        8   28.0073    0.3656    0.1880    0.5763 ^ u_ctrl.mode_sel$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        1   10.2042    0.0909    0.2017    0.7780 ^ eco__126849_/Y (OA21x2_ASAP7_75t_R)
                       0.0923    0.0065    0.7845 ^ u_core_switch.a_stage0$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)
        9    6.0044    0.0146    0.0213    0.8380 ^ core_w_pin_buffer/Y (BUFx12_ASAP7_75t_SL)
                       0.0158    0.0019    0.8398 ^ u_core_switch.a_stage0$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
                                           0.0072   slack (MET)

The select is launched from the tree (388 ps) and captured beside the
``core_w`` pin (26 ps), so this path has one period less the tree. Release
1.0 had the same skew on it, with the OA21 beside the flop.

Worst hold path at FF (func_w; func_n and shift give the same pin)::

    Startpoint: u_accum1.ram_addr[23]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_w)
    Endpoint: u_obuf1_2.u_macro (rising edge-triggered flip-flop clocked by core_w)
                       0.0118    0.0014    0.2474 ^ u_accum1.ram_addr[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2581    0.0198    0.0337    0.2810 ^ u_accum1.ram_addr[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5814    0.0078    0.0067    0.2877 v _085169_/Y (INVx1_ASAP7_75t_R)
        2   14.4155    0.0271    0.0131    0.3008 v place7781/Y (BUFx3_ASAP7_75t_L)
                       0.0456    0.0173    0.3181 v u_obuf1_2.u_macro/addr_in[1] (fakeram7_2048x39)
                       0.0194    0.0026    0.2890 ^ u_obuf1_2.u_macro/clk (fakeram7_2048x39)
                                           0.0060    slack (MET)

Left open or not run
--------------------

- The electrical miss above, and the setup path on the same wire.
- Hold at FF ends at 6.0 ps, the margin itself. Each round's route moved a
  neighbouring pin of ``u_obuf1_2`` (``addr_in[2]``, then ``addr_in[1]``)
  by 2 ps, and the stage stops after its third round.
- The ECO stage took 98 minutes. Each detailed route, although only the
  changed nets lose their wires, passes twice over the whole die (26 to 29
  minutes and 35 GB a round). With release 1.0's flow at about 3.6 hours,
  one ``make signoff`` from a clean checkout takes about 6.9 hours, more
  than the six it should. Routing only the regions around the changed nets
  with the rest held, and predicting the move of the port budgets so that
  one round suffices, were not tried.
- The port budgets follow the mean clock arrival of each clock's
  registers. The flops that the patch adds beside a clock pin move them,
  11.4 ps for ``smp_w`` here, which a top that integrates release 1.1 must
  take from release 1.1's views.
- ``make signoff`` did not run from an empty build folder: it took release
  1.0's released database, which a clean ``make signoff`` of release 1.0's
  commit had repeated with the same figures.
- The netlist sweep runs the switches cut out of the netlist with the
  libraries' delays and no wires, and cannot show metastability itself.
