Designed clock tree
===================

The stock tree of the first full pass gave 448 ps of mean insertion and
153 ps of skew, with clock-pin slew up to 265 ps at TT. This record covers
the tree that replaced it (Bernau-DUC floorplan and clocking, section Clock
tree): the switches under the clock pins, a trunk down the clock corridor,
our own tree to 64 taps, a gate level with a copy of each clock gate per
tap, leaves of 16 registers and a buffer for each macro.

Budget
------

At SS an SLVT buffer stage with its wire takes 30 to 35 ps, and the path
from the pin is: the switch's gate and output cell (about 45 ps), the trunk
buffer, the tree nodes, the gate-level cell and the leaf buffer. Each stage
we take out is worth about 33 ps, so the first trials went from two-way
nodes (six tree stages) to four-way and finally eight-way nodes (two), and
from two trunk buffers to one.

Trials on the first-pass placement
----------------------------------

Each trial ran the clock stage alone (``DUC_CTS_REPAIR=0``) on the first
full pass's placement, variants ``clk1`` to ``clk11``, and was judged with
placement estimates (M5 clock wires) by the clock report's earlier measure,
which counted the 5% late derate and the pin's driver. Skew is over the
flops.

=====  =========================================================  =========  =========
run    structure                                                  mean (ps)  skew (ps)
=====  =========================================================  =========  =========
clk1   two-way nodes to 16 taps, tree builder for the leaves      438.6      202.0
clk2   four-way nodes to 16 taps, own leaves of 16                388.2      153.5
clk3   small shares of a gate join their neighbour                374.1      152.5
clk4   shares down to 8 registers, ungated level on BUFx8         376.5      91.1
clk5   shares above 96 registers halved                           373.1      75.9
clk8   four-way nodes to 64 taps, BUFx24 nodes, one trunk buffer  378.3      82.3
clk9   no wire repair of the tree builder on our nets             374.5      74.0
clk10  eight-way nodes to 64 taps, sizing towards the median      365.5      64.5
clk11  clk10 without the sizing                                   367.0      67.4
=====  =========================================================  =========  =========

What each step found. In clk1 a tap drove 82 gate-level cells over 94 um,
with 180 to 230 ps of slew at its far end, and the tree builder's leaves
under each gate were one to three levels deep. Our own leaves (clk2) give
every register exactly one gate-level cell and one leaf buffer. The
accumulators' 36 gates have their registers spread over 140 um by the
placer, so a gate kept whole drove leaves 60 um away (clk3); copies for
every share of at least eight registers fixed that (clk4), and halving the
largest shares evened the gate level's load (clk5). The remaining skew came
from the nodes' long wires (a four-way node 90 um from its children saw
111 ps of slew at their inputs). The tree builder's wire repair also put a
BUFx6f into our trunk (clk8), so it now builds the AHB tree only, without
that repair. Eight-way nodes (clk10) take one stage out and keep the wires
short enough.

New netlist
-----------

On the new netlist's placement (variant ``v2``) the same scripts gave
106.5 ps of skew: single registers of a gate, too far from any other share
to join it, sat on their own gate copy and leaf and arrived 60 ps early,
while shares under the nodes farthest from the root came late. Shares
below eight registers now join a share up to 60 um away, and sizing runs
from the nodes above the taps down to the leaves (``v2d``: 87.4 ps).

The clock report now measures the latency that the port budgets count from
(sign-off's clock arrival procedures): without the 5% OCV derate, which is a
margin of the timing checks and not part of the tree, and without the
driver outside the pin. It prints the derated arrival beside it.

Routed
------

On the routed and extracted database of the second full pass the tree
gives 314.0 ps (W) and 310.5 ps (N) of mean latency and 81.8 and 80.0 ps of
skew (run record Second full pass). The estimates read it about 40 ps slow,
so the root delay set at the clock stage fell short; the missing delay now
goes in on the routed database (``flow/clock_eco.tcl``).

The layout picture of that database, M2 to M4:

.. image:: 2026-12-25-second-route.png

Scan on the built tree
----------------------

Every chain was walked again over its own flops one leaf cluster at a time.
Hops between leaf clusters fell from 9,239 to 1,689 (``v2``), and 2,843 hold
buffers were added at the clock stage.

Not done
--------

The accumulators stay where the placer puts them, partly in the centre gap.
A region for each accumulator's flops under its own macros (1,420 flops each,
type INCLUSIVE) stopped global placement (GPL-0307, divergence), and was
not tried again.
