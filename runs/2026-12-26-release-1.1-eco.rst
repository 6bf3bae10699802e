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
table whose start is release 1.0's database.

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

=====  ===================  =================  ===============  ============  ==========
round  endpoints (buffers)  nets rerouted      route violations wall time     peak memory
=====  ===================  =================  ===============  ============  ==========
1      77 (77), and the     195                0                26:47         35.7 GB
       functional patch
2      76 (163)             239                0                28:57         35.0 GB
3      1 (1)                2                  0                27:44         35.1 GB
=====  ===================  =================  ===============  ============  ==========
