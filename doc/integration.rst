Bernau-DUC integration notes
============================

These notes are for the team that places `duc` in the radio chip. The
ports and registers are in Bernau-DUC interface and the behaviour in the
Bernau-DUC specification.

Pins
----

The block's outline is a rectangle with its long side to the south. Both
wide buses leave on the south edge, facing the digital front end, in the
front end's own port order:

==========  ==================================================
south edge  pins, west to east
==========  ==================================================
west half   ``tx_data[0]`` to ``tx_data[31]``, ``tx_valid``, ``tx_sync``
middle      ``sc_data[0]`` to ``sc_data[63]``, ``sc_valid``, ``sc_last``,
            ``sc_ready``, ``sc_carrier[0]``, ``sc_carrier[1]``
east half   ``tx_data[32]`` to ``tx_data[63]``
==========  ==================================================

The AHB-Lite slave and the scan ports are on the west edge. The six clocks
and both resets enter at the centre of the north edge, between the two
groups of macros.

The pin order is recorded in ``flow/pin_order.tsv``, one row a pin with its
edge, layer and position (the centre of the pin along its edge, in um). The
rows of each edge are in order, the south and north edges from west to east
and the west edge from north to south. A few of its rows, with release
1.x's positions::

    tx_data[0]     south  M5    4.668
    sc_data[0]     south  M5   87.948
    tx_data[63]    south  M5  347.724
    hsel           west   M4   78.876
    core_w         north  M5  169.212

In release 1.x, ``flow/pins.tcl`` places every pin from this file and from
nothing else, and ``scripts/check_pin_order.tcl`` holds a database to it.
The check fails when a pin is missing or extra or lies on another edge,
layer or position, and when the file is out of order. The layout checks run
it on the final database, and the hand-off writes the order back from the
final database, which must give the file again. A change of the pin order
is therefore a change of this file, and the front end's order is kept by
construction. Release 2.0 takes the order, edges and layers from this file
and sets its own positions (section Release 2.0, Outline and pins).

Clocks
------

Each clock must reach its pin as a clean square wave. ``smp_w`` must rise
at its pin with every tenth rising edge of ``core_w`` at its pin, and
``smp_n`` with every tenth of ``core_n``. The block is timed with these
edges exactly together, so an offset between the two pins comes out of the
slack of every transfer between the core and the sample clock, and the
views cannot show it (release 2.0's figures are in section Release 2.0,
Clock pins and port budgets). The block's own tree brings the core and
sample clocks to a mean insertion delay of 350 ps from the pins, to match
the front end's sample-clock tree. Each clock pin drives one BUFx12 inside
the block, 4 um from the pin, so the top sees one buffer input on every
clock pin. The port budgets count from the mean arrival of each clock at
the block's registers. The top must therefore clock the front end's sample
registers at that time, which is its own delay to the block's pin plus the
block's mean insertion. ``hclk`` is asynchronous to all other clocks.
``scan_clk`` runs only in mode shift. ``scan_mode`` is a static test pin
and must not change while ``scan_clk`` runs. Hold ``scan_clk`` low while
``scan_mode`` changes, and for four periods of the slower functional clock
before and after. The switch passes ``scan_clk`` through its output cell
without a synchronizer, so a change of ``scan_mode`` under a running scan
clock can cut a pulse short.

The enables of the functional clock gates in the switches also follow
``scan_mode`` without a synchronizer, so a change while a functional clock
runs can leave an ICG latch metastable and put a short pulse on the core or
sample root. Hold ``rst_n`` low while ``scan_mode`` changes and for at least
100 ns after the change. Such a pulse then reaches only registers in reset.
On leaving test mode the clean edges that follow clear them, and on entering
it the first shift overwrites them.

``rst_n`` may be asserted at any time, in either mode and during a mode
switch. Both switches then move to the W clocks through their own
handshake, so no pulse is cut, and the core and sample roots run on
``core_w`` and ``smp_w`` for the rest of the reset. Both W clocks must
therefore run whenever ``rst_n`` is low, also after the block has been in
mode N with the W clocks stopped.

Both N clocks may stop while the block is in mode W, and both W clocks while
it is in mode N, but only after the mode switch has completed
(``STATUS.mode_n`` shows the active mode). During the switch all four must
run.

Power
-----

The block's supply pins are its M7 straps. The top's grid runs on M8 and M9.
We assume the top's M8 straps to be 2 um wide at a 20 um pitch, crossing the
block's M7 straps, and the block's static IR drop (2% of the supply on each
rail at SS, with each macro taken at 3 mW) was computed with the supply fed
only at those crossings. A coarser top grid needs the drop to be computed
again. The top's own drop adds to the block's, so the two together must stay
within the chip's budget.

Reset and mode switch
---------------------

Hold ``rst_n`` low at power-up and for at least 100 ns, and ``hresetn`` for
at least 20 ns.
``hresetn`` may fall at any time, but it must rise synchronously to
``hclk``, as AHB-Lite expects. The capture stage of the register file and
``hreadyout`` take it as a synchronous clear, and the constraints time it as
an AHB input with 2.2 ns of input delay.
``rst_n`` returns the radio to idle in mode W and clears its settings.
The N clocks may stop while ``rst_n`` is low, but only low, since the block
leaves reset on the W clocks alone, which must run (see Clocks). A switch
clears its N enable on the next edges of a running N clock, or six W edges
into the reset if that N clock has stopped (Bernau-DUC specification, section
Resets). An N clock that is stopped in a reset may start again only after
``core_w`` has run for eight periods (6.5 ns) and ``smp_w`` for eight
periods (65.1 ns) in that reset. This holds at power-up too: start
``core_n`` and ``smp_n`` at least that long after ``core_w`` and ``smp_w``
while ``rst_n`` is low, or after ``rst_n`` has risen. The hreset run of Bernau-DUC verification (section Runs) stops both
N clocks 32.6 ns into a reset in mode N, and the netlist simulation of the
switches stops the N input at the fall of ``rst_n``.
``hresetn`` alone never disturbs the radio. After ``rst_n`` rises, software
writes ``PLACE_c`` and ``CFG_c`` for every carrier it uses, waits for
``STATUS.cfg_busy`` to clear, and sets ``CTRL.run`` (with ``CTRL.mode`` for
mode N). To change mode while running, write ``CTRL`` with the new mode and
``run`` still set. The front end restarts at symbol 0 when ``tx_valid`` falls,
and the new mode's first sample follows within two symbol periods.

Views
-----

``make handoff`` writes the views of the routed block from the final
database into ``build/handoff`` (``HANDOFF_OUT``). It brings the flow up to
date first, and ``make handoff HANDOFF_DEPENDS=`` writes the views from the
database as it stands.

=============================  ================================================
file                           contents
=============================  ================================================
``duc.gds``                    the final GDS with metal fill, the file that
                               sign-off's DRC and LVS judge; the macros are empty
                               cells, to be merged with their own layout
``duc.lef``                    abstract: the outline, every signal pin on its edge
                               and layer, the supply pins on M7, and the whole
                               outline obstructed on M1 to M7 and nothing above
``duc.v``                      netlist of the logic cells and macros
``duc_lvs.v``                  the same with fill, decap, taps and the supply
                               connections, for the top's LVS
``duc.spef``                   parasitics of the final layout, for SS and FF
``duc_MODE_CORNER.lib``        late timing model of ``func_w``, ``func_n`` and
                               ``shift`` at SS and at FF
``duc_MODE_CORNER_early.lib``  early timing model of the same mode and corner
``duc_MODE.sdc``               each mode's constraints with its port budgets
``duc_pin_order.tsv``          the pin order read back from the final database
``manifest.txt``               commit, database and a checksum of every file
=============================  ================================================

ASAP7's extraction rules hold a single RC corner, so one SPEF serves both
corners. Sign-off's own extractions for SS and FF give the same file apart
from its date line.

Each mode and corner has a late model and an early model. A top reads the
late one for its latest arrivals and the early one for its earliest (in
OpenSTA ``read_liberty -max`` and ``read_liberty -min``). The two have the
same input constraints and clock pins and differ only in their clock to
output tables. Both are written in a session with only their own corner
loaded, so that a fast model never carries slow delays.

Each clock pin carries a ``min_clock_tree_path`` and a
``max_clock_tree_path``. The max figure is the latest register or macro
clock pin behind it. The min figure is the earliest sink, which for the
four core and sample clocks is a flop of the clock switch beside the pin
(about 20 ps at SS), not the tree. Neither figure is the mean arrival that
the port budgets count from. A top's clock tree tool reads them as the
pin's insertion (OpenROAD's ``clock_tree_synthesis`` does unless it is
given ``-no_insertion_delay``), so we suggest switching that off and
placing the pin in the top's tree by the mean insertion and the windows of
section Release 2.0, Clock pins and port budgets. This holds for the views
of every release.

The models are written from the mode's SDC with three changes:

* No port has a driving cell. ``write_timing_model`` counts a port's driver
  into every arc that starts there, into the insertion at a clock port
  (about 10 ps here) and into the setup and hold constraints at a data
  input (3 to 4 ps), and a top then adds its own driver again. OpenSTA
  cannot remove a driving cell once it is set, so a session of its own
  reads the SDC with the driver and measures the slew that it gives at each
  input, and the model's session sets that slew with
  ``set_input_transition`` instead. The slew alone moves a constraint by up
  to 6 ps, so the constraints hold at the budgets' BUFx4, as the output
  tables do at the budgets' 10 fF. The SDC files above keep the driver on
  every data input and leave it off the clock ports, which the top's tree
  drives.
* ``scan_mode`` is held at 0 on the output gates of the three clock
  switches instead of at its port. From the port the constant reaches the
  enable of the AHB switch's clock gate, OpenSTA then passes no rising
  ``hclk`` edge through that gate, and the models had no AHB arc at all. In
  the functional models ``scan_mode`` therefore carries the clock gates'
  enable checks, which go away when the top holds it at 0. The SDC files
  carry this change too.
* In ``shift``, ``scan_en`` is released for the model. Held at 1 it holds
  every clock gate's test enable, OpenSTA passes no ``scan_clk`` edge to the
  registers behind the gates, and four of the eight ``scan_out`` ports had
  no arc.

The block's 5% OCV derate goes wherever a top cannot apply it. A top
derates the model's clock to output and insertion arcs as it derates any
cell, so those hold nominal delays. It cannot reach inside a setup or hold
constraint, which is a data delay less a clock delay, so the input
constraints carry the block's derate. ``write_timing_model`` writes them
nominal, and each is then moved by what the derate takes from the slack of
its worst check in the same session (up to 35 ps at SS and 20 ps at FF in
the functional modes, 68 ps and 46 ps on ``scan_en`` in ``shift``).
The top must therefore not derate the model's check arcs again
(``set_timing_derate -cell_check``).

``write_timing_model`` gives each output its latest arrival only, and it
times the port's net as a lumped load on the last buffer, which leaves out
most of the wire's delay and slew between that buffer and the pin (up to
6 ps and 42 ps at FF). Each clock to output table is
therefore moved so that, at the load a top sees with the budgets' 10 fF
(the port load and the pin's capacitance), it gives the block's latest
arrival and slew at the pin in the late model and the earliest in the early
model. Away from that load the tables keep the slope that
``write_timing_model`` found. At ``hrdata[15]`` that slope and flat timing's
differ by 0.2 ps over 5.76 fF. A sweep of flat timing over the table's
loads was not done, because OpenSTA times a port load set after
``read_spef`` only once the SPEF is read again.

Two limits remain in the models. An input pin is a lumped capacitance to
the top's driver, while flat timing drives the port's own wire, whose
resistance the lumped pin hides. In release 1.x's views that differs by up
to 4.9 ps on ``scan_mode``, whose port net holds 7.2 fF. Release 2.0's
``scan_mode`` wire runs 68 um from its pin to the first buffer (2.1 kOhm,
7.1 fF), which read 6.25 ps off at SS in the second pass's views. Release
2.0's models therefore move each input constraint by the difference
between the slack that a top computes with the budgets' BUFx4 driving the
lumped pin and flat timing's slack with the BUFx4 on the wire
(``HANDOFF_INPUT_DRIVERS``, set for release 2.0 only). With the budgets'
driver the models then agree with flat timing to within 1 ps on every
input; a top with another driver keeps an error of up to about 6 ps on
``scan_mode`` and under 5 ps elsewhere. In the same way, the input
constraints are single values at the BUFx4's slew, so a top with a
different driver sees them as if driven by a BUFx4.

The views of every release also leave out some things that a top's tools
may look for. The Liberty models list ``VDD`` and ``VSS`` as plain inputs
without capacitance, while the LEF has them as INOUT pins of use POWER and
GROUND on M7. A top's timing netlist leaves these two pins unconnected, and
its grid connects the supply through the LEF pins (section Power). The
Liberty area (48,771 um² in release 2.0) counts only the cells and macros,
and the block's area is the LEF outline (96,019 um² in release 2.0). The
models set no ``max_transition`` or ``max_capacitance``, so a top's
electrical check sees no limit at the block's pins, and the top should stay
near the budgets' BUFx4 at every input and 10 fF on every output. The LEF
marks the clock pins USE SIGNAL, so a top names its clock nets itself. It
carries no antenna data either, so a top's antenna check sees neither gate
nor diffusion area behind a pin, and the top must protect its wire to each
input pin by its own rule.

``make handoff-check`` reads the views back. It compares the final database
with ``flow/pin_order.tsv`` and with the pin order written back, reads the
LEF beside the final DEF (outline, every pin's layer and shapes,
obstructions), and times each pair of models in OpenSTA against the final
netlist with its SPEF, port by port: clock insertion, input setup and hold,
and clock to output at both ends. Every figure must agree within 5 ps. Both
sides count the budgets from the clock edge at the pin, because the model
has no register to refer to, and ports that only a timing exception bounds
(``scan_in`` and ``scan_out`` in the functional modes) are left out. Since
the clock to output tables are set at the budgets' load, the output figures
agree there by construction, and for them the comparison tests the derate
that the top applies, the pairing of the late and early models and the load
that the top sees.

``make handoff-commit`` copies the LEF, the models and the manifest into
``views/``, and sign-off's rebuilt check holds those copies, and
``flow/pin_order.tsv``, to the files that ``make handoff`` has just
written. The copies in ``views/`` come from the final database of the
fourth pass, release 1.0 (views written at commit 7011ba8). Release 1.1's
views come from the ECO's final database and are committed in
``eco/views/``, where the ECO's own sign-off configuration holds them.

The port budgets are set against the mean clock arrival of each clock's
registers. Release 1.1 adds six flops beside each of the ``core_w`` and
``smp_w`` pins (the switches' count of W edges in reset), which moved the
mean of ``smp_w`` by about 11 ps at SS (to 340.9 ps in release 1.1's
sign-off). A top that integrates release 1.1 must
take the port budgets from release 1.1's views and constraints.

Sign-off status
---------------

This section covers release 1.x. Release 2.0's state is given at the
start of section Release 2.0.

Release 1.0 is signed off: SIGNOFF PASS at ``duc`` on the fourth pass
(run record Fourth full pass). Release 1.1, its ECO, is signed off too:
SIGNOFF PASS at ``duc-eco`` on the ECO's second run, with every own check
passed (run record Release 1.1 ECO, second run). The figures that matter
at the top:

=============================  ======================  ======================
figure                         release 1.0             release 1.1
=============================  ======================  ======================
setup, worst                   +14.9 ps (func_w, SS)   +14.9 ps (func_w, SS)
hold, worst                    +4.8 ps (FF)            +8.9 ps (FF, shift),
                                                       +9.7 ps (func_w),
                                                       +9.8 ps (func_n)
clock insertion at the pins    352.0 / 348.2 ps        354.3 / 347.8 ps
                               (W / N), mean at SS     (W / N), mean at SS
skew, core and sample flops    74.8 ps in each mode    74.9 ps in each mode
static IR drop                 0.83% of the 2% budget  0.83% of the 2% budget
power                          97.7 mW (mode W)        97.7 mW (mode W)
=============================  ======================  ======================

Release 1.1 keeps at least 8.9 ps of hold at FF inside the block in every
mode, over the 6 ps that flat timing in a top needs: hold inside a block
has read 4 to 6 ps worse there than alone. Release 1.0 keeps 4.8 ps, so a
top that uses it should time the block's boundary flat or with the early
models, and keep that margin on the paths that enter it.

Open in release 1.1: the 90 + 10 MHz split (45 + 5 MHz in mode N) does
not meet the load schedule, nor do the 30 kHz pairs of mode N with a
carrier of 40 or 45 MHz, and splits wider than 1,800 + 1,500 subcarriers
are supported only where no carrier crosses bin N/2 (Bernau-DUC schedule,
section Margins). Release 2.0 carries these splits and every other NR
carrier pair of its modes at every placement of the schedule model's sweep
(section Release 2.0, Supported carriers).

Release 2.0
-----------

**Sign-off status.** Release 2.0 is not yet signed off. Its third pass,
one ``make signoff`` from an empty build folder with the fix of review case
G8 in the RTL (run record Release 2.0, third pass), ended SIGNOFF FAIL with
every timing item met: its views differ from the committed ones, which are
the second pass's, and a pending row of the second pass was stale. Hold at
FF came out at 5.4 ps there, under the 6 ps that a top timing the block
flat needs, on u_tbuf2's address and two ``sc_data`` inputs; the ECO stage
has had a hold pass since, which swaps six of ``sc_data``'s input buffers
to RVT and so moves their hold constraints. The committed views are
the fourth pass's, written with the hold pass and the input correction of
section Views (run record Release 2.0, fourth pass); the deciding run is to
reproduce them, and a top should not take views from an earlier pass.

Release 2.0 (Bernau-DUC release 2.0: staging store) puts an eleventh
fakeram7_2048x39 macro, the staging store, between the subcarrier bus and
the transform buffer, so that a carrier's beats can enter before the
transform macros of its load are free. It keeps the port list, the pin
order, the bus protocol and the clock switches of release 1.1, so a front
end built for release 1.1 works unchanged. The outline and the pin
positions do change, and a top takes release 2.0's own views. None of
release 1.1's views fit it.

Outline and pins
~~~~~~~~~~~~~~~~

The die measures 372.384 by 257.85 um with its long side to the south
(Bernau-DUC release 2.0 floorplan and clock tree, sections Outline and
Pins). Every pin keeps its edge, its layer and its place in the order of
``flow/pin_order.tsv`` (section Pins above). Each group is spread evenly
over its stretch of the edge and snapped to a track, so the gaps within a
group differ by up to one track (0.048 um) around the pitch below.
Positions are pin centres in um from the south-west corner of the die,
along the edge.

=====  =====  ======================================  ===================  ==========
edge   layer  pins, in order                          first to last        pitch (um)
=====  =====  ======================================  ===================  ==========
south  M5     ``tx_data[0]`` to ``tx_data[31]``,      4.668 to 73.596      2.09
              ``tx_valid``, ``tx_sync``
south  M5     ``sc_data[0]`` to ``sc_data[63]``,      88.092 to 284.268    2.88
              ``sc_valid``, ``sc_last``,
              ``sc_ready``, ``sc_carrier[0]``,
              ``sc_carrier[1]``
south  M5     ``tx_data[32]`` to ``tx_data[63]``      298.812 to 367.644   2.22
west   M4     AHB-Lite and scan, 104 pins from        87.180 to 4.044      0.81
              ``hsel`` (north) to ``scan_out[7]``
              (south)
north  M5     the six clocks and both resets          195.372 to 209.340   2.00
=====  =====  ======================================  ===================  ==========

The clock and reset pins lie over the middle of the macro row's centre gap,
16.2 um east of the die's centre. The figures above agree with the
committed views, their LEF and ``duc2/views/duc_pin_order.tsv``, which
have not changed since the second pass.

The exact positions are in ``duc2/views/duc_pin_order.tsv``, committed with
the views, and that file is the authority for a top.
Its rows keep the order of ``flow/pin_order.tsv``. The flow writes the
positions as placed into its results folder (``pin_order.tsv``), the layout
check holds the final database to that record, and the hand-off check
requires the pin order written back from the final database to equal it.

The pins lie on ASAP7's M4 and M5 tracks, which are 0.048 um apart and
0.012 um from the block's origin. A top places the block in R0, the
orientation that the pin edges and order assume, with its origin on a
multiple of 0.048 um in x and in y, so that every pin meets the top's own
tracks. In a route trial, with the block alone in a 480 by 380 um top and
the top's pins facing its edges (OpenROAD's ``place_pins``,
``global_route`` and ``detailed_route`` on M2 to M7), the origin at y =
62.0 um left the router without access to the west pins (DRT-0073 on
``haddr[0]``), while at y = 61.92 um every net routed without a violation.

Subcarrier bus
~~~~~~~~~~~~~~

The beats of an admitted symbol enter the staging store ahead of its load,
so ``sc_ready`` can be high while no load is open. The store counts every
beat that has been asked for and may still arrive, and ``sc_ready`` stays
low while one more beat would take it past its bound of 2,042 words, one
subcarrier a word. The bound is the macro's 2,048 words less the six words
of the three beats that can be in flight. ``sc_ready`` is also low while no
admitted symbol has beats left, and, as in release 1.1, while ``rst_n`` is
low, while the radio is idle and during a mode switch. ``sc_carrier`` names
the carrier of the oldest admitted symbol that still has beats to take, and
keeps its last value while there is none. The loads, and so the values of
``sc_carrier``, come in the same order as in release 1.1 (Bernau-DUC
interface, section Subcarrier port).

The bus moves on to the next symbol only after every beat of the present
one has arrived. A symbol's last beat is asked for alone, with ``sc_ready``
low for one sample period after it, so ``sc_ready`` is low for one sample
period before each change of ``sc_carrier``. A front end may hold back a
last beat like any other. ``sc_ready`` then rises again for that beat, and
``sc_carrier`` keeps its value until the beat has been taken (Bernau-DUC
release 2.0: staging store, section Bus side).

A symbol is admitted, and its place in the order and its settings (``F``,
``K``, ``W`` and spacing) are fixed, up to ``HORIZON`` = 6,144 samples
before its start. ``HORIZON`` is unchanged from release 1.1 (Bernau-DUC
schedule, section Symbols and load order), but admission can come up to one
symbol earlier than release 1.1 opened the load. A settings transfer that
lands more than 6,144 samples and three core cycles before a symbol's start
(50 us in mode W, 100 us in mode N) reaches that symbol in both releases.
The exception is an odd 30 kHz symbol that a change to 15 kHz holds back
(same section). A later transfer may reach the symbol in release 1.1 and
miss it in release 2.0.

Supported carriers
~~~~~~~~~~~~~~~~~~

Release 2.0 carries the pairs of NR channel bandwidths that each mode
allows, two carriers an antenna. In mode W these are two 30 kHz carriers of
5 to 90 MHz with a sum of at most 100 MHz, and 100 MHz alone. In mode N
they are 15 and 30 kHz carriers in any mix with a sum of at most 50 MHz,
and 50 MHz alone at either spacing. Each carrier has the subcarriers of its
maximum transmission bandwidth configuration, 12 for each resource block,
from 3GPP TS 38.104, Base Station (BS) radio transmission and reception,
Table 5.3.2-1:

=========  ============  ============
bandwidth  15 kHz        30 kHz
(MHz)      subcarriers   subcarriers
=========  ============  ============
5          300           132
10         624           288
15         948           456
20         1,272         612
25         1,596         780
30         1,920         936
35         2,256         1,104
40         2,592         1,272
45         2,904         1,428
50         3,240         1,596
60         none          1,944
70         none          2,268
80         none          2,604
90         none          2,940
100        none          3,276
=========  ============  ============

In the schedule model every such pair passes around DC with both antennas
loaded alike, and the widest pairs also with the antennas loaded
differently. The least margin is 258 samples in mode W (5 + 90 MHz), and
185 samples in mode N, where antenna 0 carries 5 + 45 MHz at 15 kHz and
antenna 1 45 MHz at 15 kHz with 5 MHz at 30 kHz. The sweep of every NR
configuration over every placement (``make model-nr``) finds no miss
either (Bernau-DUC release 2.0: staging store, section NR carriers). The
model puts an antenna's second carrier 10 bins above the end of its first,
and it loads the two antennas differently only around DC. Other gaps
between the carriers, and antennas loaded differently away from DC, have
not been run. Of the splits that the model runs beyond the
NR configurations, as the design's envelope, W 3,200 + 100 misses by 2
samples and is open (same document, section Supported splits). It is not an
NR configuration.

Clocks and resets
~~~~~~~~~~~~~~~~~

The clock switches are release 1.1's, and so are the rules for the top in
sections Clocks and Reset and mode switch above. These hold for release 2.0
(Bernau-DUC design review, case C2 of section Third round and cases E1 and
E7 of section Release 1.1):

* ``scan_mode`` is static. Hold ``scan_clk`` low from four periods of the
  slower functional clock before a change of ``scan_mode`` until four
  periods after it, and hold ``rst_n`` low from before the change until at
  least 100 ns after it.
* ``core_w`` and ``smp_w`` must run whenever ``rst_n`` is low, also after
  the block has been in mode N with the W clocks stopped. At power-up,
  ``rst_n`` stays low for at least 100 ns after the later W clock has
  started.
* The N clocks may stop only low, while ``rst_n`` is low or once a switch
  to mode W has completed (``STATUS.mode_n`` shows the active mode). The W
  clocks may stop once a switch to mode N has completed. All four run
  during a switch.
* An N clock stopped in a reset, the one at power-up included, may start
  again only after its switch's W clock has run for eight periods in that
  reset (6.5 ns of ``core_w``, 65.1 ns of ``smp_w``), counted from the
  later of the fall of ``rst_n`` and the start of the W clock, or else
  after ``rst_n`` has risen.

Clock pins and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of this section that comes from a model is from the second
pass's views (commit 258fbb7). The committed views are now the fourth
pass's, whose clock tree paths differ by up to about 15 ps (``core_w``'s
max at SS is 376.2 ps there against 387.2), and the table has not been
read again from them. For each clock that a mode runs, the models give these
clock tree paths (section Views) for the rising edge, in ps:

==========  ==============  ======  ======  ======  ======
clock       modes           SS min  SS max  FF min  FF max
==========  ==============  ======  ======  ======  ======
``core_w``  func_w          20.4    387.2   14.4    289.2
``smp_w``   func_w          20.0    378.1   13.8    273.8
``core_n``  func_n          19.0    381.5   13.2    285.1
``smp_n``   func_n          18.7    374.5   12.9    271.3
``hclk``    func_w, func_n  256.7   291.9   183.9   211.4
scan_clk    shift           248.4   371.5   180.0   280.5
==========  ==============  ======  ======  ======  ======

The clocks that a mode does not run reach only their switch's flops beside
the pin, with 13 to 22 ps for both figures. The falling edge reads up to
38 ps later at SS. The mean arrival that the budgets count from is each
clock's own and is not in the committed views. The clock report on the
second pass's final database gives 347.8 ps in mode W and 341.7 ps in mode
N at SS over the core and sample flops together (Bernau-DUC release 2.0
floorplan and clock tree, section Second pass).

The port budgets are those of ``constraints/ports.sdc`` in the functional
modes and ``constraints/shift.sdc`` in shift, with the periods of
``constraints/clocks.sdc``. Every budget counts from the mean arrival of
its clock at the block's registers in the corner that is timed
(``at_mean_arrival`` in those files, which sign-off's SDC library measures
on the layout). Every input is driven by a BUFx4_ASAP7_75t_R, and every
output carries 10 fF. The delays are in ps, and a min of 0 lets an input
change at the reference edge and asks an output to hold until it.

=============================  ====  =============  ==========  ==========  ====
ports                          dir   clock, W / N   max, W      max, N      min
=============================  ====  =============  ==========  ==========  ====
``sc_data``, ``sc_valid``,     in    smp_w / smp_n  3,255.2     6,510.4     0
``sc_last``
``sc_ready``, ``sc_carrier``   out   smp_w / smp_n  3,255.2     6,510.4     0
``tx_data``, ``tx_valid``,     out   smp_w / smp_n  3,662.1     7,324.2     0
``tx_sync``
``hsel``, ``haddr``,           in    hclk           2,200       2,200       0
``htrans``, ``hwrite``,
``hsize``, ``hwdata``,
``hready``
``hresetn``                    in    hclk           2,200       2,200       none
``hreadyout``, ``hrdata``,     out   hclk           2,000       2,000       0
``hresp``
=============================  ====  =============  ==========  ==========  ====

In shift, ``scan_en``, ``scan_mode`` and ``scan_in`` have 4,000 ps of
input delay and ``scan_out`` 4,000 ps of output delay on scan_clk, min 0,
and every functional port is bounded at one scan period (10,000 ps) with no
hold check. In the functional modes ``scan_mode`` and ``scan_en`` are held
at 0, and ``scan_in`` and ``scan_out`` carry nothing and are bounded at one
scan period with no hold check (``constraints/scan_functional.sdc``).

``rst_n`` asserts asynchronously and is released through a synchronizer in
every domain, so the block bounds it from its pin at one core period (813.8
ps in mode W, 1,627.6 ps in mode N, one scan period in shift) with no hold
check (``constraints/crossings.sdc``). The models carry this as setup arcs
to five clock pins. At SS in func_w they are 192.1 ps (rise) and 216.6 ps
(fall) to ``core_w``, 228.7 and 263.9 ps to ``smp_w``, about 75 ps to the N
clocks and -38.0 ps to ``hclk``. A top gives ``rst_n`` an input delay
against the mode's core clock, equal to its own delay from the reset source
to the pin, and cuts hold from the port (``set_false_path -hold``), so that
the models check it. The arc to ``hclk`` lies between asynchronous clocks
and is not timed. In the trial top below, with that input delay at 0, the
tightest arc leaves 542.8 ps at SS in mode W (to ``smp_w``) and 590.1 ps in
mode N. ``hresetn`` takes the AHB inputs' 2,200 ps on ``hclk`` with no hold
check, and its arcs go to ``hclk`` alone (53.5 and 73.5 ps at SS).
``hresp`` is tied low inside the block, so the models give it no arc, and a
top sees it as an unconstrained endpoint that needs no timing.

The block was closed with the edges of ``core_w`` and ``smp_w`` (and of
``core_n`` and ``smp_n``) exactly together at its pins. Inside, the core
and sample flops and the macro clock pins spread over 71.1 ps in each mode
against the requirements' 80 ps, at a mean insertion of 347.8 ps (W) and
341.7 ps (N) at SS (the README's table of release 2.0). The block's worst
paths keep +2.7 ps of setup at SS and +6.4 ps of hold at FF. An offset
between the two pins moves every core-to-sample and sample-to-core
transfer by its size, towards setup in one direction and towards hold in
the other, so the block's figures cover an offset of no more than 2.7 ps
either way. A wider offset needs the block's crossings timed again with
it. The views carry no arc between a core and a sample clock pin, so a
top's timing with the models cannot see such an offset. The top checks it
in its own clock report instead, as the arrival of each rising edge at the
``smp_w`` pin against that at the ``core_w`` pin, and at ``smp_n`` against
``core_n``, at SS and at FF.

The budgets put the front end's registers at the block's mean arrival. How
far they may move from it was found with a trial top timed with the views.
The trial holds ``duc`` alone with every pin on a port of its own and times
it in OpenSTA (``sta``) with ASAP7's RVT INVBUF library of the corner and
the mode's late and early models (``read_liberty -max`` and ``read_liberty
-min``). The six clocks are created on the top's ports with the periods of
``constraints/clocks.sdc`` and propagated, so each clock pin of the block
sees its edge at time 0. These six clocks get 8 ps of hold uncertainty, the
cells 5% OCV (``set_timing_derate -early 0.95`` and ``-late 1.05``) and the
models' checks none (``set_timing_derate -cell_check`` at 1.0). The
registers of the front end, of the AHB master and of the scan tester are
virtual clocks of the same periods with an ideal latency L
(``set_clock_latency``), in three asynchronous groups as in the
requirements, and the budgets of the table above are set against them, with
the BUFx4 drivers and the 10 fF loads. ``scan_mode`` and ``scan_en`` are
held at 1 in shift and at 0 otherwise. One run with L at 0 gives both ends
of each window, since every input check gains what L adds and every output
check loses it (``report_checks -path_delay min -group_path_count 1 -format
end``, and the same for max). L is thus the arrival at the far registers
after the same edge at the block's clock pin:

==========  ==============  ==============  ==============  ===================
clock       modes           SS (ps)         FF (ps)         ends set by hold of
==========  ==============  ==============  ==============  ===================
``smp_w``   func_w          270.2 to 454.7  212.9 to 305.0  ``sc_data``,
                                                            ``tx_data``
``smp_n``   func_n          266.4 to 450.2  210.3 to 301.8  ``sc_data``,
                                                            ``tx_data``
``hclk``    func_w, func_n  202.1 to 385.6  169.9 to 252.6  ``hwdata``,
                                                            ``hrdata``
scan_clk    shift           258.4 to 420.9  213.3 to 270.3  ``scan_in``,
                                                            ``scan_out``
==========  ==============  ==============  ==============  ===================

Setup keeps more than a nanosecond at every port across these windows.
Under these assumptions one tree must meet both corners, so in mode W the
front end's sample registers must sit 270 to 455 ps after the block's
``smp_w`` pin at SS and 213 to 305 ps after it at FF. These windows are the
trial's result, not a guarantee. A top's own wires and drivers, OCV on its
tree and clock uncertainty between the two ends narrow them, and a top must
time its own netlist.

Hand-off views
~~~~~~~~~~~~~~

Release 2.0's views are the same set as release 1.1's (section Views
above), written by the same scripts from release 2.0's final database, with
the modes' constraints and release 1.1's switch constraints as sign-off
reads them: the GDS, the LEF, a late and an early Liberty model for each of
``func_w``, ``func_n`` and ``shift`` at SS and FF, the netlist and the
netlist for LVS, the SPEF, each mode's SDC, the pin order with its
positions, and a manifest.

``make duc2-handoff`` writes them into ``build/handoff_duc2``, bringing
release 2.0's flow up to date first. ``make duc2-handoff-check`` reads them
back as ``make handoff-check`` does, holding the pins to the flow's record,
the LEF to the final DEF and each model to flat timing of the netlist with
its SPEF within 5 ps. It also requires the pin order view to keep the
names, edges, layers and sequence of ``flow/pin_order.tsv``. ``make
duc2-handoff-commit`` copies the LEF, the Liberty models, the manifest and
``duc_pin_order.tsv`` into ``duc2/views/``. ``make signoff`` writes the
views and reads them back as two of its steps.

The copies in ``duc2/views/`` are the fourth pass's, and their manifest
names commit e5520b0 and that pass's final database (run record Release
2.0, fourth pass). They carry the input correction of section Views, and
they read back with every figure within 1 ps of flat timing (the worst
0.96 ps, hold of ``sc_valid`` at SS), LEF and pin order exact. The second
pass's read-back had missed on ``scan_mode`` at SS by 6.25 and 5.77 ps,
for the reason given in section Views. The GDS, netlists, SPEF and SDC
files are not committed. A top takes them from the deciding run, whose
``make signoff`` writes every view from one run of the flow, lists their
checksums in the manifest in ``build/handoff_duc2`` and compares the
models with these copies.
