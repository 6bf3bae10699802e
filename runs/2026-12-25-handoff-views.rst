Hand-off views of the first routed database and their read-back
================================================================

We wrote the hand-off views again from the final database of the first
full pass (flow at commit e664616), with ``make handoff HANDOFF_DEPENDS=``
at commit 6334aeb on 4 threads, and read every view back with ``make
handoff-check``. The views in ``views/`` are the ones from this run. The
database is not the deciding one, so the figures below describe the
scripts and the models as much as the block.

What the first views had wrong
------------------------------

The first ``make handoff`` (commit 71fe11b) wrote the abstract LEF as
``write_abstract_lef`` gives it: 92,944 lines, nearly all of them
obstructions that follow every shape on M1 to M7 and on the six implant
layers, so a top could have routed M1 to M7 through the gaps. Its Liberty models had no arc on any AHB
pin in either functional mode, and the shift models had arcs on only four
of the eight ``scan_out`` ports. Two OpenSTA traps were behind the arcs.
The functional SDC holds ``scan_mode`` at 0 on its port, the constant
reaches the enable of the AHB switch's clock gate as a 1, and OpenSTA
passes no rising edge through a clock gate whose enable is held at 1. In an
OpenROAD session on the final database the same SDC gives::

    at_mean_arrival hclk: -clock hclk
    report_checks -from hsel:  No paths found.

and with the constant moved onto the switches' output gates::

    at_mean_arrival hclk: -clock hclk -reference_pin ...
    hclk rise -> rise latency 254.38 to 311.12 ps

In shift, ``scan_en`` at 1 holds every clock gate's test enable in the same
way, and the chains that end behind a gate lost their ``scan_out`` arc.

The views now obstruct the whole outline on M1 to M7 and nothing else,
move the ``scan_mode`` constant onto the switch gates, release ``scan_en``
for the shift models, and leave the clock ports without a driving cell,
which ``write_timing_model`` counted into every arc. The integration notes
(section Views) give the reasons.

===============================  =============  =============
view                             first views    this run
===============================  =============  =============
LEF lines (bytes)                92,944         2,216
                                 (3,863,452)    (44,910)
obstruction layers               M1 to M7 and   M1 to M7
                                 six implants
arcs, functional model           219            352
AHB pins with an arc             0              81
``scan_out`` with an arc, shift  4 of 8         8 of 8
core_w insertion, func_w SS      87.2 to 519.7  78.7 to 509.6
``tx_valid`` clock to output at  806.6 ps       768.4 ps
1.44 fF, func_w SS
===============================  =============  =============

Leaving the driver off the clock ports takes 8 to 10 ps off the insertion.
The rest of the change in the clock to output delay was not taken apart.

Read-back
---------

The pin order of the final database and the one written back both equal
``flow/pin_order.tsv`` (247 pins). The LEF read beside the final DEF
agrees on the outline and on every shape of the 247 signal pins and the two
supply pins, all on M7::

    lef read-back: PASS, 247 signal and 2 supply pins of .../6_final.def agree with .../duc.lef, obstructions cover M1 to M7

Each model was timed in OpenSTA against the netlist and SPEF of the view
set, flat and then through a wrapper holding only the model, with the same
port budgets and the mode's 5% OCV derate. The table gives the model's
slack or insertion less the flat one, worst over the ports, and how many
ports lie within the 5 ps that the check allows. A positive difference
means the model is optimistic.

==========  ==========  ==========  ==========  ==========  ============
mode        insertion   input       input       output      output
corner                  setup       hold        setup       hold
==========  ==========  ==========  ==========  ==========  ============
func_w SS   0.0, 10/10  +32.7,      +31.1,      +10.2,      +405.8,
                        0/110       0/110       89/102      0/102
func_w FF   0.0, 10/10  +18.0,      +19.1,      +13.7,      +204.5,
                        0/110       0/110       76/102      0/102
func_n SS   0.0, 10/10  +32.7,      +31.2,      +10.2,      +405.8,
                        0/110       0/110       89/102      0/102
func_n FF   0.0, 10/10  +18.0,      +19.2,      +13.7,      +204.5,
                        0/110       0/110       76/102      0/102
shift SS    0.0, 10/10  +75.2, 4/9  +51.5, 0/9  +43.1, 0/8  -14.5, 1/8
shift FF    0.0, 10/10  +47.2, 2/9  +29.5, 0/9  +44.4, 0/8  -26.7, 1/8
==========  ==========  ==========  ==========  ==========  ============

The insertion agrees exactly, once the flat side is read without derate,
because the model carries the tree's delay as it is. Some clocks reach only
the switches' own flops in a mode (the other pair in a functional mode, all
four functional clocks in shift), and OpenSTA reports no internal latency
for them through the model, so their figures are read from the model's
clock tree paths.

The input constraints are optimistic by 8 to 33 ps at SS (mean 24 ps for
setup, 26 for hold) because ``write_timing_model`` writes them without the
derate on the data path and the tree inside the block, about 5% of their
sum. The ``scan_en`` path in shift runs through 1.3 ns of buffers, hence
its 75 ps. Every output has a single arc, the late one, so the early
arrival at ``hrdata[16]`` comes out at 793.9 ps of slack against 388.1 flat.
The remaining output differences sit on ports whose last buffer drives a
long wire (``tx_data[54]``, and ``scan_out[2]`` with 102 ps of wire and a
307 ps slew at the pin), which the model holds as a pin capacitance. In
the functional modes 24 figures of ``scan_in`` and ``scan_out`` were left
out because only a set_max_delay or a hold cut bounds them flat.

Every mode and corner therefore fails the 5 ps bar::

    liberty read-back func_w SS: FAIL, 335 figures miss or differ by more than 5 ps (434 compared, 24 bounded by exceptions)
    liberty read-back shift SS: FAIL, 29 figures miss or differ by more than 5 ps (44 compared, 0 bounded by exceptions)
    make handoff-check: failed: func_w_SS func_w_FF func_n_SS func_n_FF shift_SS shift_FF

These misses stay listed until the models carry the derate in their
constraints and an early clock to output. The integration notes give the
top the margins above in the meantime.

Damaged views
-------------

Each comparison was run once on a damaged copy:

* ``flow/pin_order.tsv`` with ``sc_data[5]`` moved by 0.5 um::

      differs: sc_data[5] recorded on south M5 at 101.456, placed on south M5 at 100.956
      pin order: FAIL, 1 differences between .../6_final.odb and .../pin_order_moved.tsv

* ``duc.lef`` with the shape of ``sc_data[5]`` moved by 0.216 um::

      differs: sc_data[5] has 1 shapes in the LEF, 1 in the DEF, and they differ (first LEF M5 101160 0 101184 480, first DEF M5 100944 0 100968 480)
      lef read-back: FAIL, 1 differences between .../duc_moved_pin.lef and .../6_final.def

* ``duc_func_w_SS.lib`` with the rise of ``core_w``'s max_clock_tree_path
  10 ps later and every clock to output value of ``tx_valid`` 20 ps later,
  against the undamaged run::

      OVER insertion_max core_w (core_w): flat 509.60, model 519.60, difference +10.00 ps
      OVER output_max tx_valid (smp_w): flat 3388.83, model 3368.52, difference -20.31 ps

The floorplan built with the new ``flow/pins.tcl`` from the first full
pass's netlist has all 249 pins of that pass's floorplan on the same layer,
box and status.

Not checked
-----------

The GDS is a copy of the flow's, whose checksum the manifest gives, and
was not read back. ``duc_lvs.v`` was not compared with the GDS, and the SDC
files were not read by a top. The SPEF was not read back apart from the
flat timing above. Sign-off's rebuilt check was run alone (``--only
rebuilt``) against this run's folder, and passed on the LEF, the six models
and the pin order.
