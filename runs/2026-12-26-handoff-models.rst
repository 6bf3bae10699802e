Hand-off models against flat timing
===================================

The read-back of the third pass's second run failed on every Liberty
model: 321 (SS) and 327 (FF) of 434 figures in ``func_w`` and ``func_n``,
and 26 of 44 in ``shift``, differed from flat timing by more than 5 ps. We
took those paths apart on the run's final database, changed how the models
are written (commit eaa3ba1), and wrote and read back the views again with
``make handoff HANDOFF_DEPENDS=`` and ``make handoff-check`` on the same
database, four threads each. The flat side of the comparison is unchanged,
and its figure files are byte for byte those of the failing run. The
handed-off SDC files are unchanged too.

What the models had wrong
-------------------------

The typical input was optimistic on both checks::

    OVER setup haddr[10] (hclk): flat 1671.90, model 1692.84, difference +20.94 ps
    OVER hold haddr[10] (hclk): flat -180.30, model -157.87, difference +22.43 ps

The model's setup constraint for a falling ``haddr[10]`` was -16.14 ps.
Flat timing without the derate gives 224.82 ps of data path from the port
(3.47 ps of it the BUFx4 driver of the port budgets), 259.91 ps of capture
clock and an 18.94 ps library setup, which is exactly -16.14. So the
constraint holds the driver but not the derate. The derate would add 5% of
the data path and of the clock path, 24.24 ps, and the top drives the
model's pin with its own BUFx4 again (3.30 ps), which leaves the +20.94.
Hold is the same with both signs in the model's favour: 19.25 ps of derate
and 3.19 ps of driver, +22.43 ps. The ``scan_en`` setup of +64 ps in
``shift`` is the derate on its 1.3 ns of buffers.

Leaving the driver off in the model's session is not enough on its own: the
port's slew then drops from 11 to 78 ps (15 ps on most inputs, 78 ps on
``rst_n``) to zero, and that moves the constraints by another 6 ps on
``haddr[10]`` and ``sc_data[6]``. OpenSTA keeps a driving cell once it is set
(``set_input_transition`` and ``set_drive`` after it change nothing), so a
session of its own now reads the SDC with the drivers, writes the SDC file
and measures the slew at each input, and the model's session sets those
slews instead of the drivers. ``write_timing_model`` writes the constraints
without the derate, so each is moved by what the derate takes from the
slack of its worst check in the same session (up to 35.3 ps at SS and
20.4 ps at FF in the functional modes, and 68.1 and 46.3 ps in ``shift``).
A pin with a single constraint group for setup or for hold reads its
port's slack, which agreed with ``find_timing_paths`` within 0.005 ps on
every such pin of ``func_w`` and ``shift`` at SS.

Each output had one clock to output arc, the latest, so the earliest
arrival came out up to 401 ps too late. The models now come in pairs,
``duc_MODE_CORNER.lib`` and ``duc_MODE_CORNER_early.lib``, which OpenSTA
reads with ``read_liberty -max`` and ``read_liberty -min``. The remaining
output misses were on long port wires, as at ``tx_data[14]`` at FF::

    output234/Y (BUFx2_ASAP7_75t_L)    46.51 slew   20.14   486.39 ^
    tx_data[14] (out)                  71.56 slew   19.84   506.23 ^

``write_timing_model`` times the port's net as a lumped load on the last
buffer, which gave 499.98 ps at the top against 506.23 ps flat and a 41 ps
slew against 72 ps. Each clock to output table is now moved so that at the
load that a top sees with the budgets' 10 fF it gives the latest arrival
and slew at the pin (the early model the earliest), and keeps
``write_timing_model``'s slope elsewhere.

A second trap turned up on the way. ``write_timing_model`` leaves the last
load of its sweep in the reduced parasitics of the output nets, so the
block timed after it gave ``tx_data[14]`` 7.8 ps early and some slews below
zero at small loads. The session reads the SPEF again after writing the
model.

Read-back
---------

The worst difference of each kind, model less flat, and the number of
figures over 5 ps. A positive difference on a slack means that the model is
optimistic.

=========  =======  ==================  ==================  =======  =======
mode and   figures  input setup         input hold          output   output
corner     over                                             setup    hold
=========  =======  ==================  ==================  =======  =======
before
func_w SS  321      +31.22 htrans[1]    +31.74 sc_data[6]   +4.71    +363.21
func_w FF  327      +18.51 htrans[1]    +19.28 sc_data[6]   +6.25    +205.29
func_n SS  321      +31.22 htrans[1]    +31.67 sc_data[6]   +4.71    +363.21
func_n FF  327      +18.51 htrans[1]    +19.21 sc_data[6]   +6.25    +206.18
shift SS   26       +64.34 scan_en      +28.96 scan_in[7]   +0.64    +29.61
shift FF   26       +45.03 scan_en      +18.95 scan_in[7]   +0.63    +15.89
after
func_w SS  0        -4.94 scan_mode     +4.92 scan_mode     +0.01    +0.00
func_w FF  0        -3.54 scan_mode     +3.68 scan_mode     +0.00    -0.01
func_n SS  0        -4.94 scan_mode     +4.92 scan_mode     +0.01    +0.00
func_n FF  0        -3.54 scan_mode     +3.68 scan_mode     -0.01    -0.01
shift SS   0        -0.20 scan_en       +0.43 scan_en       +0.00    +0.01
shift FF   0        -0.19 scan_en       +0.26 scan_en       +0.00    +0.00
=========  =======  ==================  ==================  =======  =======

::

    liberty read-back func_w SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back shift FF: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    make handoff-check: every view read back

Insertion agreed within 0.01 ps before and after. The output figures now
agree at the budgets' load by the way the tables are set, so for outputs
the comparison tests the derate that the top applies, the pairing of the
two models and the load that the top sees. The rest of the input
differences come from the top's driver, which sees the model's pin as a
lumped capacitance where flat timing drives the port's wire. ``scan_mode``
has the longest input net (7.2 fF) and the largest difference, 4.9 ps at
SS, slower through the model in both checks, so its hold figure is 4.9 ps
optimistic.

``make handoff`` took 23:52, against 7:30 with one session a mode and
corner. The SDC session takes about a minute and the model's session 3:17
to 3:53 in the functional modes and 1:20 to 1:30 in ``shift``. ``make
handoff-check`` took 9:49. No session went above 1.7 GB.

Damaged views
-------------

The model side of ``func_w`` at SS was run once on a copy of the views
with every clock to output value of ``tx_valid`` in the early model 20 ps
later::

    OVER output_min tx_valid (smp_w): flat 506.60, model 525.60, difference +19.00 ps
    liberty read-back func_w SS: FAIL, 1 figures miss or differ by more than 5 ps (434 compared, 24 bounded by exceptions)

and once with the early model missing, when the session stopped with
``Error: cannot read file .../duc_func_w_SS_early.lib`` and failed.

Not checked
-----------

The clock to output tables were compared with flat timing at the budgets'
load only. Away from it they keep ``write_timing_model``'s slope, which at
``hrdata[15]`` (func_w SS) differed from flat timing by 0.2 ps over
5.76 fF; a sweep over the tables' loads costs a SPEF read a load and was
not run. The input constraints hold at the BUFx4's slew, and a top with
another driver was not tried. The models were read only by OpenSTA. The
views in ``views/`` were not written again, since they come from the
deciding database.
