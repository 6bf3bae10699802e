Clock tree: switches held in place, port nets unbuffered, roots balanced
========================================================================

The first tree on the placed database (commit 0ff9dfe, 72,905 placed
cells) came out at 604 ps of mean insertion on the core root, against the
specification's 350 ps. Five runs of the clock tree step alone, without
timing repair, found where the time went and took 127 ps of it back. All
figures are the mean clock arrival at SS in mode W, with placement
estimates and clock wires taken as M5.

Where the time went
-------------------

The late clock path of an accumulator flop in the first run::

    core_w (in)                              52.1    52.1
    wire8930/Y (BUFx12f)                     28.5    80.5   repair buffer on the port net
    clkbuf_0_core_w, clkbuf_1_0__f_core_w    51.3   146.6   tree builder's buffers on the port net
    u_core_switch.u_gate_a/GCLK (ICGx1)      75.3   222.2   slew 166 ps, 15 fF of wire
    u_core_switch.u_out/Y (AO211x2)          50.5   287.4
    delaybuf_32..34, clkbuf_regs_1           87.7   415.2   balancing against the gated subtrees
    clkbuf_0_clk_core_regs .. leaf          261.5   676.7   eight levels

Two faults of the flow stood out. The tree builder moved the switch's output
cell ``u_out`` from beside its gates to the middle of the centre gap, 80 um
north, so each gate drove 15 fF of wire. It also built a tree on each clock
port net and delayed the switches' own flops to the depth of the whole tree
behind the switch: 24 delay buffers in a chain through the centre gap, and
661 ps of latency on ``u_core_switch.a_enable``.

Runs
----

=======  ================================================  ========  ========
run      change                                            core ps   sample ps
=======  ================================================  ========  ========
base     stock tree, SLVT buffers, macros on leaves        604.3     397.1
e1       switch cells placed under the clock pins, port    566.6     410.3
         nets unbuffered after the tree
e2       e1 and leaves of up to 40 sinks within 80 um      550.9     410.3
e3       e2 and the switch cells locked                    477.1     350.7
e4       e3 with leaves of up to 60 sinks within 100 um    475.9     350.7
e5       e3 and every clock gate on ICGx3 SLVT             470.6     350.7
=======  ================================================  ========  ========

e3 was taken. e4 and e5 gained 1 and 6 ps, too little for larger leaves or
larger gates. In e3 the root balancing then diverged: its first buffer
after the sample switch made the root 8 ps faster (it takes the tree's load
off ``u_out``), so the per-buffer estimate came out too small, the next
round put 13 buffers on the sample root and the two roots chased each other
up to 708 and 809 ps before the run was stopped. The loop now adds as many
buffers as the gap holds at 30 ps each, an upper bound, and converged in
five rounds::

    [INFO FLW-0732] core_w: 12853 sinks, mean insertion 477.1 ps
    [INFO FLW-0732] smp_w: 140 sinks, mean insertion 350.7 ps
    [INFO FLW-0733] 4 BUFx4_ASAP7_75t_SL added on the smp_w root
    ...
    [INFO FLW-0732] core_w: 12853 sinks, mean insertion 477.1 ps
    [INFO FLW-0732] smp_w: 140 sinks, mean insertion 484.5 ps

Timing repair on the built tree (base variant, flow/cts_post.tcl)::

    [INFO RSZ-0094] Found 142 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 4025 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7109 hold buffers.
    worst slack max -33.64
    worst slack min 8.67

What is left
------------

The core root still arrives about 127 ps after the 350 ps target. Of the
path above, the descent from the pins to the switches (now one BUFx16f and
about 170 um of wire, 75 ps with its slew) and the eight-level register
tree (250 ps) are most of it, and the tree builder adds 66 to 88 ps on the
ungated registers to match the engine's gated subtree. Shortening the
descent needs a wide trunk on M7, and the tree needs fewer levels or a
trunk of our own. Both wait for a later run, and the target stays open in
signoff/pending. The 7,109 hold buffers (about 9% of the cells) come mostly
from scan hops between the gated and ungated subtrees, which the flow times
with ``scan_en`` free.
