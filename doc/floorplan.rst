Bernau-DUC floorplan and clocking
=================================

The block is a rectangle with its long side to the south. The ten
fakeram7_2048x39 macros stand upright in one row against the north core edge,
and a logic band runs below them over the full width. Both wide buses leave
on the south edge, the AHB-Lite slave and the scan ports on the west edge, and
the clocks and resets come in at the centre of the north edge, in the gap
between the two halves of the macro row. The flow scripts under ``flow/``
build this floorplan by query from the netlist and the core box, so the
numbers below follow from a handful of settings in ``flow/config.mk`` and
``flow/setup.tcl``.

Outline
-------

The outline comes from the synthesized area at a starting utilization of
52%, counted as cell and macro area over the core area. The first synthesis
of the full RTL gave these figures:

=====================================  ==============
item                                   area (um2)
=====================================  ==============
ten macros, 20.33 by 166.6 um each     33,870
logic after synthesis                  10,199
scan flops replacing plain flops       955
total at the floorplan                 45,024
=====================================  ==============

At 52% this asks for a core of about 86,000 um2. The height is set first:
the macros take 166.6 um and the logic band about 80 um, which gives 912
rows of 0.27 um, or 246.24 um. The width is then 6,467 sites of 0.054 um,
or 349.218 um, for a core of 85,991 um2, and the aspect ratio is 1.42,
inside the range of 1.2 to 1.5. The floorplan check measures 52.2% on the
floorplan database, where synthesis's buffers have been removed again.
The die adds a margin of 1.62 um (six rows) on every side for the pins and
the end caps, so it measures 352.458 by 249.48 um.

The outline is set as ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``.
When the synthesized area moves by more than a point of utilization, the
width is recomputed the same way, and the floorplan check fails until it is.

Macro row
---------

The macro has all its pins on its west edge on M4, with the clock, address
and control pins at the north end and the read data at the south end. In
the row every macro is flipped so that its clock end lies at the south,
next to the logic band: a macro whose pins face east is turned by R180, one
whose pins face west is mirrored by MX. Neighbours whose pins face each
other leave a 12 um channel for the pin wiring, and neighbours back to back
abut.

The row, from west to east:

===========  ======  ======  ===================================
macro        pins    orient  neighbour to the east
===========  ======  ======  ===================================
u_obuf0_0    east    R180    12 um channel
u_obuf0_1    west    MX      abutting
u_obuf0_2    east    R180    12 um channel
u_tbuf0      west    MX      abutting
u_tbuf1      east    R180    centre gap
u_tbuf2      west    MX      abutting
u_tbuf3      east    R180    12 um channel
u_obuf1_0    west    MX      abutting
u_obuf1_1    east    R180    12 um channel
u_obuf1_2    west    MX      core edge
===========  ======  ======  ===================================

The west half starts at the west core edge and the east half ends at the
east core edge, each macro edge snapped to the site grid, so no row keeps a
sliver of a few sites beside a macro. Each half is five macros and two
channels, 125.7 um wide, which leaves a centre gap of 97.71 um. The
gap holds the clock and reset entry, the clock switches at the top of the
band below it, and the engine and loader next to the transform macros,
whose pins (u_tbuf1 and u_tbuf2) face it. The macros' top edges are flush
with the north core edge, so their bottoms stand 166.6 um lower and the
logic band below them is 79.64 um high.

Keep-outs
---------

Standard-cell rows stop 1.08 um (four rows) short of every macro
(``MACRO_ROWS_HALO_X`` and ``_Y``). Each of the four 12 um channels is
covered by a placement blockage over the full macro height. It is hard
during global placement, so no logic lands in a channel, and turns soft
after it, so that the buffers that repair puts on the long macro nets (and
later the macros' hold buffers) can stand there. A soft blockage alone was
not enough: the legalizer filled the channel tops beside the read data pins
with logic. The centre gap has no blockage.

Pins
----

The south edge carries the two wide buses in the front end's port order,
read from west to east. Each group is spread evenly over the stretch of the
edge under its macros: antenna 0's samples under antenna 0's output
macros, the subcarrier bus under the transform macros and the centre gap,
and antenna 1's samples under antenna 1's output macros.

==========  =====  ===========================================================
edge        layer  pins in order
==========  =====  ===========================================================
south       M5     ``tx_data[0]`` to ``tx_data[31]``, ``tx_valid``, ``tx_sync``
                   (west of the east edge of u_obuf0_2, from 2 um inside the core)
south       M5     ``sc_data[0]`` to ``sc_data[63]``, ``sc_valid``, ``sc_last``,
                   ``sc_ready``, ``sc_carrier[0]``, ``sc_carrier[1]``
                   (from the west edge of u_tbuf0 to the east edge of u_tbuf3)
south       M5     ``tx_data[32]`` to ``tx_data[63]``
                   (from the west edge of u_obuf1_0 to 2 um inside the core)
west        M4     from north to south: ``hsel``, ``haddr[0..11]``,
                   ``htrans[0..1]``, ``hwrite``, ``hsize[0..2]``,
                   ``hwdata[0..31]``, ``hready``, ``hreadyout``,
                   ``hrdata[0..31]``, ``hresp``, ``scan_en``, ``scan_mode``,
                   ``scan_in[0..7]``, ``scan_out[0..7]``, all beside the
                   logic band, 2 um clear of its ends
north       M5     ``core_w``, ``core_n``, ``smp_w``, ``smp_n``, ``hclk``,
                   ``scan_clk``, ``rst_n``, ``hresetn``, 2 um apart,
                   centred on the centre gap
==========  =====  ===========================================================

The south stretches give pitches of 2.09 um (antenna 0), 2.60 um
(subcarriers) and 2.22 um (antenna 1), and the west edge a pitch of
0.73 um. ``flow/pins.tcl`` places the pins and
``scripts/check_floorplan.tcl`` holds the placed block to this order.

Power grid
----------

The grid reaches M7, where its straps are the block's supply pins. The top's
M8 straps are taken to be 2 um wide at a 20 um pitch, and they cross every
M7 strap of the block.

=====  ==========  =========  ========  ===============================
layer  direction   width      pitch     role
=====  ==========  =========  ========  ===============================
M1     horizontal  0.018 um   0.54 um   rails along the rows
M2     horizontal  0.018 um   0.54 um   rails along the rows
M5     vertical    0.12 um    5.4 um    straps over logic and macros
M6     horizontal  0.288 um   5.4 um    straps over logic and macros
M7     vertical    0.544 um   10.8 um   straps and supply pins
=====  ==========  =========  ========  ===============================

The pitch is that of one net; VDD and VSS alternate at half of it. Over the
macros the M5 straps cross the macros' M4 supply bars and connect to them.
The vias between M6 and M7 are placed with a cut pitch of 0.34 by 0.08 um,
because pdngen's own spacing of 34 nm breaks the rule of 45 nm between V6
cuts. Signals route on M2 to M7.

Clocking
--------

Six clocks are defined on their ports, with no generated clocks. The periods
and uncertainties are those of the locked limits; all constraints are in ps
and fF.

========  ========  =================================================
clock     period    waveform
========  ========  =================================================
core_w    813.8     0 to 406.9
core_n    1,627.6   0 to 813.8
smp_w     8,138     0 to 4,069, so it rises with every tenth core_w edge
smp_n     16,276    0 to 8,138, so it rises with every tenth core_n edge
hclk      4,000     0 to 2,000
scan_clk  10,000    0 to 5,000
========  ========  =================================================

Each switch ends in the AO211 cell ``u_out`` (Y = A1&A2 | B | C, with
A1 = scan_clk, A2 = scan_mode, B the gated W input or hclk and C the gated
N input). Each mode sets constants there by case analysis, so that it sees
exactly one core clock and one sample clock:

============  ======================================  =========================
mode          case analysis                           roots
============  ======================================  =========================
``func_w``    ``u_out/C`` = 0 on the core and sample  core_w, smp_w, hclk
              switches, ``scan_mode`` = ``scan_en``
              = 0
``func_n``    ``u_out/B`` = 0 on the core and sample  core_n, smp_n, hclk
              switches, ``scan_mode`` = ``scan_en``
              = 0
``shift``     ``u_out/B`` and ``C`` = 0 on all three  scan_clk on all three
              switches, ``scan_mode`` = ``scan_en``
              = 1
flow          ``u_out/C`` = 0 on the core and sample  core_w, smp_w, hclk and
              switches, ``scan_mode`` and             scan_clk, exclusive
              ``scan_en`` free
============  ======================================  =========================

Core-to-sample transfers are timed at one core period in both modes without
a multicycle path: the sample clock's rising edges fall on core edges, so
the timer takes the core period between a core launch and the next sample
edge. The AHB crossings use the request and acknowledge handshake with held
data. They are bounded by ``set_max_delay -ignore_clock_latency`` at one
core period and cut for hold, from the ``cfg_req``, ``cfg_target`` and
``cfg_data`` registers of duc_regs into the core clock, and from the core
clock into the first stages of duc_regs' acknowledge and status
synchronizers and its ``busy_value`` and ``points_value`` registers. The
clock switches' own synchronizers and duc_ctrl's ``u_active_sync`` take
the same bound from every clock but their own. ``rst_n`` and ``hresetn``
are asynchronous inputs with a bound of their own. Every budget at a port
counts from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off library).

The sign-off modes are in ``constraints/func_w.sdc``, ``func_n.sdc`` and
``shift.sdc``. The flow reads ``constraints/flow.sdc``, which is mode W with
the scan clock live on every root and ``scan_en`` left free: with
``scan_en`` held at 1, OpenSTA passes no clock through the clock gates, and
hold repair would then miss the gated chains. It reads the switches'
synchronizer bounds as the modes do; without them the flow's repair chased
paths into the first synchronizer stages that sign-off bounds by a period
(-124 ps into ``u_smp_switch.a_stage0`` in the second pass). The shared parts are
``clocks.sdc`` (clocks, uncertainty, derates), ``ports.sdc`` (functional
port budgets), ``crossings.sdc``, ``switches.sdc`` and
``scan_functional.sdc`` (the chain ports in the functional modes).

Derates are 5% early and late on cells and nets, and 10% on the
fakeram7_2048x39 macros, whose only view is typical.

Clock tree
----------

The core and sample trees are built by our own scripts (``flow/cts_pre.tcl``
with the procedures in ``flow/clock_tree.tcl`` and ``flow/clock.tcl``), and
the tree builder only builds the AHB tree. Both roots have the same
structure, so that core-to-sample transfers see matched trees in modes W
and N.

* **Pin buffers.** Each clock pin (``core_w``, ``core_n``, ``smp_w``,
  ``smp_n``, ``hclk``, ``scan_clk``) drives one BUFx12 SLVT 4 um below it,
  and that buffer drives the short wire down to the switch gates and the
  switch's own synchronizer flops, so no clock port meets a gate or a flop
  directly. The second pass lacked them (sign-off's port buffer and clock
  tree checks flagged the four switch inputs and ``scan_clk``).
* **Switches.** The three switches sit together right under the clock pins,
  at the top of the clock corridor, and are locked there. Both gates and the
  output cell of every switch are SLVT, so the W and N paths through a
  switch differ only by their input wires (a few um).
* **Trunk.** One BUFx24 beside each switch output drives the wire down the
  corridor (about 140 um) to the root node.
* **Tree.** Each root node splits its registers into eight groups of equal
  count by halving across the longer side three times, and each group gets
  a BUFx24 at the centroid of its registers. The second level splits again
  in eight, which gives 64 taps. Gated registers count at their own place,
  not at their gate.
* **Gate level.** Below each tap, every group of registers hangs on exactly
  one cell: its clock gate or, for ungated registers, a BUF. A gate whose
  registers fall under several taps is copied once for each tap (the copies
  share the enable nets), a share below eight registers joins the nearest
  share of the same gate within 60 um, and a share above 96 registers is
  halved. So every register sits below its tap behind one gate-level cell
  and one leaf buffer, and gated subtrees are balanced by where the taps
  are, not by delay chains.
* **Leaves.** BUFx4 leaf buffers drive clusters of at most 16 registers
  within a 30 um half-perimeter, which keeps the clock-pin slew under the
  60 ps that sign-off allows at TT.
* **Macros.** Each macro clock pin has a BUFx8 of its own beside it, fed by
  the nearest tap, so a macro is clocked one stage before its flops, which
  helps hold on its inputs.
* **Balance and insertion.** With the constraints read on the built tree,
  the nodes above the taps, the taps, the gate-level cells and the leaves,
  in that order, take one size up or down where the mean arrival at their
  leaves lies more than 6 ps from the median. Delay
  buffers (BUFx4, about 18 ps each) after a switch output bring each
  root's mean to 350 ps, in one place shared by W and N. The arrivals in
  the clock stage are placement estimates, which read the routed tree
  slow: by 40.2 ps on the core root and 56.1 ps on the sample root in the
  second pass, where the sample root's 138 registers hang on long wires.
  The loop therefore aims the estimate at 350 ps plus that excess, a root
  at a time, with the target fixed in its first round, and leaves a root
  within 10 ps of it (half a buffer). Setup and hold are repaired after
  that, and neither repair may copy or resize a clock gate.
  ``flow/clock_eco.tcl`` can still measure the roots on the routed and
  extracted database and add delay there, in the same place; it is not a
  stage of the flow.
* **AHB tree.** The tree builder builds the AHB tree from the end of a
  trunk of two BUFx24, the first beside the AHB switch and the second half
  way to the centroid of the AHB registers at the west end: the switch's
  output cell alone gave 340 ps of slew at the tree's first buffer across
  the die in the second pass.

The clock corridor is a strip 8 um wide from the band to the north edge,
with 24 by 14 um at its top for the switches. Global placement keeps logic
out of it (a hard blockage that turns soft afterwards, like the channels).
The run record Designed clock tree gives the budget that the structure
came from and the runs that decided it.

Scan
----

Synthesis maps every flop to DFFHQN (DFFHQx4 is barred on the make command
line, because it has no scan twin). Before the constraints are read, the
flow swaps each DFFHQN for the SDFH of the same drive and Vt and ties its
scan enable to ``scan_en``. The first stage of every synchronizer (named
``stage0`` in duc_sync and duc_reset_sync), the reset synchronizers and the
clock switches' own flops stay plain.

After global placement the flops are stitched into eight chains from
``scan_in[i]`` to ``scan_out[i]``. Each chain stays on one clock root, so no
chain needs a lockup latch. A root gets chains in proportion to its scan
flops, at least one. Within a root the flops are cut into vertical stripes
of equal count, one for each chain, and each stripe is walked in a
serpentine of 10 um bands. SDFH has only an inverted output, so each link
inverts; the shift test accounts for it. Every ``scan_in`` and ``scan_out``
port gets a BUFx4 of its own beside its pin.

Once the clock tree is built, each chain is walked again over the same
flops, one leaf cluster at a time (``flow/scan_reorder.tcl``), clusters and
flops nearest first. A hop then nearly always stays under one leaf buffer,
where both clock arrivals match, so shift hold needs few buffers.

Flow
----

``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make
grt``, ``make route`` and ``make final`` run the stages through
OpenROAD-flow-scripts with ``flow/config.mk``, into
``build/flow/results/asap7/duc/base``. Every stage saves its database. A
stage reruns only when the content of its inputs changes: synthesis on the
RTL and the synthesis settings, the floorplan on the flow's constraints
(``flow.sdc`` and the files it sources) and the floorplan scripts, placement
on the placement scripts, the tree on its scripts and settings. The mode
constraints are read only by the reports and by sign-off, so a change there
rebuilds nothing. Placement ends with
a setup repair on placement parasitics (``flow/place_detail.tcl``); hold is
repaired only once the clock tree exists. Every repair keeps 20% of the
slew limit and 5 ps of setup in hand (``SLEW_MARGIN``,
``SETUP_SLACK_MARGIN``), since routed wires came out up to 23% slower
than their global-route estimates in the second pass.

The routed and filled database then goes through a hold ECO
(``flow/eco.tcl``, ``make eco``), one OpenROAD session a mode and pass, on
the database extracted with the kit's RC rules and both corners loaded:

#. *clock*: in func_w (whose tree below the switches mode N shares), a
   BUFx2 SLVT in front of each leaf buffer whose earliest flop lies more
   than 74 ps under the latest flop, which took the skew from 84.7 to
   73.8 ps in the third pass;
#. *repair*: ``repair_timing -hold`` with a 6 ps margin in each of func_w,
   func_n and shift (``scan_en`` free) whose hold lies under it;
#. *mend*: a BUFx2 delay buffer in front of each endpoint that is still
   under 2 ps once extracted, where setup at SS keeps 40 ps after it
   (``repair_timing`` judges its changes on estimated wires, on which such
   an endpoint already reads above the margin);
#. *route*: every net loses its wires and the whole block is routed
   again from its guides with the flow's router settings
   (``flow/eco_route.tcl``);
#. *setup*: in func_w, the cells on each path under 2 ps at SS move one
   threshold voltage faster (RVT to LVT, LVT to SLVT), unless their hold
   at FF would come within 4 ps of the hold margin;
#. *report*: setup and hold of every mode at SS and FF on the result.

After each change of the clock, repair and mend passes, the new and moved
cells are legalized with everything else locked, and the nets on their
pins and the signal nets with M1 or M2 wires over them lose their wires
and are routed again by the global router's incremental mode and the
detailed router, while every other net is held as fixed wiring for the
route. That keeps each pass's route to a few minutes and the extracted
timing of the next pass exact, but the router keeps only plain spacing to
held wiring: in the third pass these routes left 59 router-rule misses and
30 corner-spacing markers (run record Third full pass). The *route* pass
therefore routes the block once more as a whole, from the global route's
guides and those of the passes' incremental global routes. In a trial on the
third pass's second-run database this took 37 minutes at 32.5 GB and left no
violation, and it moved setup at SS in func_w from +1.8 to -3.2 ps, which is why the
*setup* pass follows it. A threshold-voltage swap keeps the cell's
footprint and pins, so the routing stands. Extraction runs in a session of
its own on the saved database (``flow/eco_extract.tcl``), because
``extract_parasitics`` drops the router's patch records from the wires it
reads. A timing miss left after the report pass is sign-off's to judge; the
stage fails on an error or a routing violation. ``make place`` also
writes ``build/flow/reports/asap7/duc/base/modes.rpt`` with the setup and
hold slack of every mode, the failing paths by unit, the global routing
overflow and a wire density (RUDY) map, and a picture of the placement.
``make ci-place`` adds the checks that CI needs: constraints that match
nothing, unconstrained endpoints, illegal macros and unconnected supplies,
and then ``scripts/check_floorplan.tcl``.
