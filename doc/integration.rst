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
The N clocks may stop while ``rst_n`` is low, since the block leaves reset on
the W clocks alone, which must run (see Clocks). The hreset run of Bernau-DUC
verification (section Runs) stops both N clocks 32.6 ns into a reset in mode
N, once both switches are on W, and a stop earlier in the reset is not
simulated.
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

=========================  ====================================================
file                       contents
=========================  ====================================================
``duc.gds``                the final GDS with metal fill, the file that
                           sign-off's DRC and LVS judge; the macros are empty
                           cells, to be merged with their own layout
``duc.lef``                abstract: the outline, every signal pin on its edge
                           and layer, the supply pins on M7, and the whole
                           outline obstructed on M1 to M7 and nothing above
``duc.v``                  netlist of the logic cells and macros
``duc_lvs.v``              the same with fill, decap, taps and the supply
                           connections, for the top's LVS
``duc.spef``               parasitics of the final layout, for SS and FF
``duc_MODE_CORNER.lib``    timing model of ``func_w``, ``func_n`` and
                           ``shift`` at SS and at FF
``duc_MODE.sdc``           each mode's constraints, as the models read them
``duc_pin_order.tsv``      the pin order read back from the final database
``manifest.txt``           commit, database and a checksum of every file
=========================  ====================================================

ASAP7's extraction rules hold a single RC corner, so one SPEF serves both
corners. Sign-off's own extractions for SS and FF give the same file apart
from its date line.

Each model is written in a session with only its own corner loaded, so that
a fast model never carries slow delays. Its input arcs include the BUFx4
driver and its output arcs the 10 fF load of the port budgets, and each
clock pin carries the tree's insertion to the registers and macros as
``min_clock_tree_path`` and ``max_clock_tree_path``. The models are written
from the mode's SDC with three changes, which the SDC files above also
carry except the last:

* The clock ports have no driving cell. ``write_timing_model`` counts a
  clock port's driver into every arc (about 10 ps on the insertion here),
  and the top's own tree drives these pins. OpenSTA cannot remove a driving
  cell once it is set, so the driver is left off the clock ports while the
  SDC is read.
* ``scan_mode`` is held at 0 on the output gates of the three clock
  switches instead of at its port. From the port the constant reaches the
  enable of the AHB switch's clock gate, OpenSTA then passes no rising
  ``hclk`` edge through that gate, and the models had no AHB arc at all. In
  the functional models ``scan_mode`` therefore carries the clock gates'
  enable checks, which go away when the top holds it at 0.
* In ``shift``, ``scan_en`` is released for the model. Held at 1 it holds
  every clock gate's test enable, OpenSTA passes no ``scan_clk`` edge to the
  registers behind the gates, and four of the eight ``scan_out`` ports had
  no arc.

The models carry nominal delays, without the block's OCV derate. A top
applies its own 5% derate to the model as to any cell, and then the clock
to output delays agree with flat timing. Two limits of
``write_timing_model`` remain, and ``make handoff-check`` shows them in
every mode and corner:

* The setup and hold constraints at the inputs leave out the derate on the
  data path and the tree inside the block, so through the model they are
  optimistic by about 5% of that delay.
* Each output has a single clock to output arc, the late one, so the early
  arrival at an output comes out as late as the late one, and output hold
  through the model is optimistic.

Until the models carry these, the top must leave the following margins on
the block's boundary paths, or time them flat with ``duc.v`` and
``duc.spef``:

==================  ======  ======  ==========
path                SS      FF      mode
==================  ======  ======  ==========
input setup         33 ps   18 ps   functional
input hold          31 ps   19 ps   functional
output setup        10 ps   14 ps   functional
output hold         406 ps  205 ps  functional
input setup         75 ps   47 ps   shift
input hold          52 ps   30 ps   shift
output setup        43 ps   44 ps   shift
==================  ======  ======  ==========

In ``shift`` the output differences come from the long wires between the
last flop of some chains and their ``scan_out`` pins, which a model holds
only as a pin capacitance.

``make handoff-check`` reads the views back. It compares the final database
with ``flow/pin_order.tsv`` and with the pin order written back, reads the
LEF beside the final DEF (outline, every pin's layer and shapes,
obstructions), and times each model in OpenSTA against the final netlist
with its SPEF, port by port: clock insertion, input setup and hold, and
clock to output at both ends. Every figure must agree within 5 ps. Both
sides count the budgets from the clock edge at the pin, because the model
has no register to refer to, and ports that only a timing exception bounds
(``scan_in`` and ``scan_out`` in the functional modes) are left out.

``make handoff-commit`` copies the LEF, the models and the manifest into
``views/``, and sign-off's rebuilt check holds those copies, and
``flow/pin_order.tsv``, to the files that ``make handoff`` has just
written. The copies in ``views/`` now come from the first routed database
and are written again from the final one.
