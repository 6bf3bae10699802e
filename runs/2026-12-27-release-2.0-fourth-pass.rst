Release 2.0, fourth pass
========================

One ``make signoff`` of release 2.0 from an empty build folder, in a clean
clone of commit e5520b0, started at 20:10 UTC while the third pass's
sign-off still ran. Its inputs are the third pass's with two additions:
the ECO stage's hold pass (commit e5520b0) and the hand-off models' input
correction (commit d785c97). It writes the views that release 2.0's
deciding run is to reproduce.

Same database as the third pass up to the hold pass
---------------------------------------------------

Synthesis, floorplan, placement, clock tree and global route wrote the same
metrics as the third pass's, and detailed routing the same database
(checksum 93accf38c442 of 5_2_route.odb in both). Every ECO pass before the
hold pass printed the same lines, the whole-block route ended with no
violation, and the setup pass swapped the same 130 cells to +3.1 ps. The
detailed route took 48 minutes and the whole-block route 42 (33 and 34 in
the third pass), since the two runs shared the machine.

Hold pass
---------

::

    ECO before func_w fast: setup WNS 256.0 ps, 0 failing; hold WNS 5.4 ps, 0 failing, 3 under 6 ps
    ECO func_w: hold 5.4 ps from core_w to u_tbuf2.u_macro/addr_in[6]
    ECO func_w: hold 5.8 ps from sc_data[1] to u_loader.beat_data[1]$_DFF_P_/D
    ECO func_w: hold 5.9 ps from sc_data[0] to u_loader.beat_data[0]$_DFF_P_/D
    ECO func_w: hold 6.5 ps from sc_data[15] to u_loader.beat_data[15]$_DFF_P_/D
    ECO func_w: hold 6.8 ps from sc_data[33] to u_loader.beat_data[33]$_DFF_P_/D
    ECO func_w: hold 6.9 ps from sc_data[36] to u_loader.beat_data[36]$_DFF_P_/D
    ECO func_w: hold 6.9 ps from sc_data[49] to u_loader.beat_data[49]$_DFF_P_/D
    ECO func_w: place6159 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R (hold)
    ECO func_w: input161 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (hold)
    ... five more sc_data input buffers, LVT to RVT
    ECO func_w: hold round 1, 7 paths under 7.0 ps, 7 cells swapped, worst hold 7.3 ps, worst setup 3.1 ps
    ECO after func_w slow: setup WNS 3.1 ps, 0 failing; hold WNS 27.3 ps, 0 failing, 0 under 6 ps
    ECO after func_w fast: setup WNS 256.0 ps, 0 failing; hold WNS 7.3 ps, 0 failing, 0 under 6 ps

The same seven swaps as on the copy of the third pass's database (run
record Release 2.0, third pass).

The reports of func_n and shift then read hold at FF +7.6 ps and setup at
SS +299.7 and +299.3 ps. Finish and GDS ended at 23:21 UTC and the views at
23:39.

Views
-----

The views carry the input correction. Their read-back (``make
duc2-handoff-check`` in the run's clone, started by hand on the views as
written, beside the run's own sign-off)::

    lef read-back: PASS, 247 signal and 2 supply pins of .../6_final.def agree with build/handoff_duc2/duc.lef, obstructions cover M1 to M7
    liberty read-back func_w SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back func_w FF: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back func_n SS: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back func_n FF: PASS, 434 figures within 5 ps, 24 bounded by exceptions
    liberty read-back shift SS: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    liberty read-back shift FF: PASS, 44 figures within 5 ps, 0 bounded by exceptions
    pin sequence: PASS, 247 pins of build/handoff_duc2/duc_pin_order.tsv in the order of flow/pin_order.tsv
    make duc2-handoff-check: every view read back

The worst figure of any model is 0.96 ps (hold of ``sc_valid`` at SS);
``scan_mode`` no longer stands among the worst. The LEF and the pin order
equal the second and third passes'; the twelve Liberty models and the
manifest are committed in duc2/views/ from this run (manifest: commit
e5520b0, final database of 23:20 UTC). This run's own sign-off compares
them with the second pass's committed copies, so its rebuilt check fails
by construction; its verdict and own checks were still running when the
views were committed. Of its checks that had ended by then, slack passed
(63 of 63 items), and its timing reports give setup +3.1 ps at SS in
func_w and hold at FF +7.6 ps in func_w and func_n but +5.6 ps in shift,
on the port path from ``scan_in[0]`` to the first flop of chain 0
(``u_regs.points_value[31]``, SI). The ECO stage's shift report, which
times shift with ``scan_en`` free and the flow's own port budgets, read
+7.6 ps at FF, so the hold pass did not see this path; the two budgets'
difference on ``scan_in`` has not been looked into. This leaves the 6 ps
target at FF missed by 0.4 ps in shift.
