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

The exact placement of every pin is in the floorplan description, and the
pin script holds to it. The AHB-Lite slave and the scan ports are on the
west edge. The six clocks and both resets enter at the centre of the north
edge, between the two groups of macros.

Clocks
------

Each clock must reach its pin as a clean square wave. ``smp_w`` must rise
together with every tenth rising edge of ``core_w``, and ``smp_n`` with every
tenth of ``core_n``, within the skew that the top allots to these pins. The
block's own tree brings the core and sample clocks to a mean insertion delay
of 350 ps from the pins, to match the front end's sample-clock tree. The top
must therefore deliver ``smp_w``/``smp_n`` to the front end's sample
registers with the same insertion as it delivers them to this block's pins,
so that the port budgets hold. ``hclk`` is asynchronous to all other clocks.
``scan_clk`` runs only in mode shift. ``scan_mode`` is a static test pin
and must not change while ``scan_clk`` runs. Hold ``scan_clk`` low while
``scan_mode`` changes, and for four periods of the slower functional clock
before and after. The switch passes ``scan_clk`` through its output cell
without a synchronizer, so a change of ``scan_mode`` under a running scan
clock can cut a pulse short.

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
``hresetn`` alone never disturbs the radio. After ``rst_n`` rises, software
writes ``PLACE_c`` and ``CFG_c`` for every carrier it uses, waits for
``STATUS.cfg_busy`` to clear, and sets ``CTRL.run`` (with ``CTRL.mode`` for
mode N). To change mode while running, write ``CTRL`` with the new mode and
``run`` still set. The front end restarts at symbol 0 when ``tx_valid`` falls,
and the new mode's first sample follows within two symbol periods.

Views
-----

``make handoff`` writes the views of the routed block into
``build/handoff``: the GDS (the macros as empty cells, to be merged with
their own layout), an abstract LEF, the netlist, the extracted SPEF, one
Liberty model for each mode (``func_w``, ``func_n``, ``shift``) at SS and at
FF, and each mode's constraints as the timer read them. Each model is
written in a session with only its own corner loaded, so that a fast model
never carries slow delays. The input arcs include the BUFx4 driver that the
port budgets assume. The pin order is the one in the pin table above.
