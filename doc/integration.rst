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
and the west edge from north to south. A few of its rows::

    tx_data[0]     south  M5    4.668
    sc_data[0]     south  M5   87.948
    tx_data[63]    south  M5  347.724
    hsel           west   M4   78.876
    core_w         north  M5  169.212

``flow/pins.tcl`` places every pin from this file and from nothing else,
and ``scripts/check_pin_order.tcl`` holds a database to it. The check fails
when a pin is missing or extra or lies on another edge, layer or position,
and when the file is out of order. The layout checks run it on the final
database, and the hand-off writes the order back from the final database,
which must give the file again. A change of the pin order is therefore a
change of this file, and the front end's order is kept by construction.

Clocks
------

Each clock must reach its pin as a clean square wave. ``smp_w`` must rise
together with every tenth rising edge of ``core_w``, and ``smp_n`` with every
tenth of ``core_n``, within the skew that the top allots to these pins. The
block's own tree brings the core and sample clocks to a mean insertion delay
of 350 ps from the pins, to match the front end's sample-clock tree. Each
clock pin drives one BUFx12 inside the block, 4 um from the pin, so the top
sees one buffer input on every clock pin. The top
must therefore deliver ``smp_w``/``smp_n`` to the front end's sample
registers with the same insertion as it delivers them to this block's pins,
so that the port budgets hold. ``hclk`` is asynchronous to all other clocks.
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
loaded, so that a fast model never carries slow delays. Each clock pin
carries the tree's insertion to the registers and macros as
``min_clock_tree_path`` and ``max_clock_tree_path``.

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
the top's driver, while flat timing drives the port's own wire, which
differs by up to 4.9 ps on ``scan_mode``, whose port net holds 7.2 fF.
The input constraints are single values at the BUFx4's slew, so a top with
a different driver sees them as if driven by a BUFx4.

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

Open: the 90 + 10 MHz split (45 + 5 MHz in mode N) does not meet the load
schedule, and splits wider than 1,800 + 1,500 subcarriers are supported
only where no carrier crosses bin N/2 (Bernau-DUC schedule, section
Margins).

Release 2.0
-----------

Release 2.0 (Bernau-DUC release 2.0: staging store) keeps the port list,
the pin order and the protocol of release 1.1, so a front end built for
release 1.1 works unchanged. Three things differ for the top:

* The outline grows to 372.384 by 257.85 um (Bernau-DUC release 2.0
  floorplan and clock tree), and the pins keep their order but move with
  the edges. A top takes release 2.0's own LEF and floorplan; release
  1.1's views do not fit it.
* ``sc_ready`` can be high while no load is open, because beats enter the
  staging store ahead of their transform macros, and it falls for one
  sample period before each change of ``sc_carrier``. A front end that
  follows ``sc_carrier`` and ``sc_ready`` as the interface defines them
  needs no change.
* A symbol's settings are fixed at its admission, which can come up to one
  symbol earlier than release 1.1 opened its load. A settings transfer
  that lands more than ``HORIZON`` samples (6,144) and three core cycles
  before a symbol's start reaches it in both releases.

Release 2.0 has no hand-off views yet. They follow its closure.
