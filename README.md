# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, to be signed off at SS and FF in the modes
`func_w`, `func_n` and `shift` on one placement and one clock tree.

**The design is not signed off.** The RTL changed after the first full pass
for three reasons from the design review and the RTL check (the clock
switch's reset handshake, the load order by count, and constant bits wired
instead of registered), and the block went through the whole flow again
with a designed clock tree (run record Second full pass). The clock tree now
comes within a few ps of its skew target; the insertion delay, hold at FF
and an equivalence fault of the scan reorder are open. Each miss stands in
`signoff/pending` with its figure and cause.

![placement by unit](runs/2026-12-25-place-units.png)

The second pass's placement with the flops coloured by unit (variant v2):
the ten macros along the north edge, the engine (red) in the centre gap
where the data pins of the inner transform macros are, the clock corridor
down its middle, the scheduler (purple) and loader in the band above the
subcarrier pins, each accumulator (greens) partly under its own macros, and
the register file (blue) at the west end.

## Targets and results

Figures from the second full pass (runs/2026-12-25-second-pass.rst, variant
v2, flow at commit 2bb61d5, sign-off at commit 25dde1c) unless the row
says otherwise. The whole `signoff run --record` ended SIGNOFF FAIL: 21 checks passed, gatesim and equiv fail on the scan reorder fault, power and ir could not run because the workload fails on that netlist, and rtl, slack, clocks and electrical are open; its figures
are in runs/signoff.csv.

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | -3.2 ps at SS in func_w on one clock-gating check; func_n and shift +276.1 ps (open) | signoff slack, second pass |
| hold, every mode | at SS and FF | -12.6 ps at SS (4 endpoints), -15.6 ps at FF on macro data inputs, -22.1 ps at FF in shift (open; no hold ECO in this pass) | signoff slack, second pass |
| skew, core and sample flops | 80 ps, each mode | 81.8 ps (W), 80.0 ps (N) (W open) | make clock-report, second pass |
| insertion delay | 350 ps, each mode | 314.0 ps (W), 310.5 ps (N) before the root-delay ECO (open) | make clock-report, second pass |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 limit) | 53.6 ps at TT, passes (first pass 264.8 ps) | signoff clocks, second pass |
| starting utilization | 52% | 52.5% at the floorplan, 53.0% final | make layout-checks, second pass |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die (87,931 um2), aspect 1.413 | make layout-checks, second pass |
| SLVT share | at most 25% of cells | 9.1% | make layout-checks, second pass |
| signal layers | M1 to M7 | nothing above M7 | signoff routing, make layout-checks, second pass |
| static IR drop | 2% per rail at SS, macros at 3 mW | not measured: the workload fails on this netlist (first pass 0.67%) | signoff ir, second pass |
| DRC, LVS | no class of error beyond a stock block's | pass (macros as black boxes) | signoff drc, lvs, second pass |
| power | workload in mode W | not measured: the workload fails on this netlist (first pass 94.5 mW) | signoff power, second pass |
| size | about 82,500 cells at IQ_BITS = 18, the engine about 35,000 (first estimate 50,000) | 83,707 synthesized, 78,805 placed cells | signoff size, second pass |
| equivalence | final netlist equal to the synthesized one | 1 of 13,532 registers differs (scan reorder fault, fixed in the script, open in this database) | signoff equiv, second pass |
| RTL proof | every register proved against the RTL | 1 of 13,816 registers differs (the scan reorder fault), 15 RTL registers without a partner; 0 of 13,831 unproved on the synthesized netlist | signoff rtl, second pass |
| scan | eight chains, every chain shifts | 8 chains, 0 errors, every port buffered | make scan-shift, second pass |
| clock switches | no pulse under half the faster input's period, with rst_n at 16 phases in W, N and both switches, and power-up from random state | 406.9 ps shortest on the core switch (limit 396.9 ps with model rounding), 4,069 ps on the sample switch | make clock-switch-sim, second pass |
| reset | no control output unknown after reset | pass (Icarus, four-state) | make reset-x, second pass |
| shift timing, scan_en free | no hold or setup miss | SS passes; FF hold -22.1 ps on 65 endpoints, -11.0 ps on a scan hop (open) | make shift-timing, second pass |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload), 2.0820 (four 30 kHz carriers) | testbench runs workload, four30 |
| testbench | every run passes, under 40 s together | 8 of 8 runs pass bit-exactly on the RTL; on the final netlist 8 of 16 items fail on the scan reorder fault | signoff bench, gatesim, second pass |
| mutants | 26 of 30, 14 of 20 | pass (three known survivors listed) | signoff mutants, second pass |
| coverage | 90% lines and branches | 99.9% lines, 99.9% branches | signoff coverage, second pass |
| schedule | positive margin for the listed splits | at least 229 samples; splits up to 1,800 + 1,500 at any placement, up to 2,100 + 1,200 when no carrier crosses bin N/2 (647 samples); 90 + 10 MHz is open | make model (Bernau-DUC schedule, section Margins) |
| CI | under 20 minutes | 1,095 s on a clean clone with an empty HOME, pinned to 6 of the 15 cores while the flow ran beside it | .ci/run |

## Open items

- The insertion delay is 36 ps under 350 in both modes: the root delay was
  set on placement estimates, which read the tree about 40 ps slower than
  the routed database. `flow/clock_eco.tcl` measures the roots on the
  routed database and adds the missing BUFx4 cells after the switch outputs
  (two on the core root and three on the sample root gave 354.3 and
  348.1 ps in its session); its incremental route has not been run to the
  end, and it is not yet a make stage.
- Skew in mode W is 81.8 ps against 80: a few small gate shares far from
  their tap arrive early, and shares under the nodes farthest from the root
  late.
- The clock ports now reach the switches' own flops with no buffer between
  (sign-off's clocks and electrical checks): the designed structure dropped
  the pin buffers of the first pass. One enable net of the accumulator's
  gate copies has 395 ps of slew against 320.
- Hold at FF with `scan_en` free misses by 22.1 ps on 65 endpoints. The hold
  ECO on the routed database (`flow/eco.tcl`) is written but was not part of
  this pass.
- The scan reorder of the clock stage moved a buffer shared by `scan_out`
  and functional logic, so `u_accum1.drain_data[7]` differs from the
  synthesized netlist in this database and the gate-level bench fails. The
  script is fixed (the next run of the clock stage carries the fix).
- The Liberty models do not read back within 5 ps: `write_timing_model`
  gives each output only its late clock-to-output arc and leaves the
  block's derate out of the input constraints (run record Hand-off views).
- The 90 + 10 MHz split (and 45 + 5 MHz in mode N) cannot meet the load
  schedule with four transform macros and one bus: two wide loads and the
  engine need at least 4,612 of the 4,384 sample periods of a symbol period.
  Splits up to 1,800 + 1,500 subcarriers are supported at any placement, and
  splits up to 2,100 + 1,200 only when neither carrier crosses bin N/2,
  because wider splits miss at some placements across it (Bernau-DUC
  schedule, section Margins).
- `make signoff` has not been run as one command from a clean checkout on
  the present scripts: the second pass ran its stages one by one in
  variant v2 (`make place`, `make cts`, `make grt`, `make route`, the
  finish and GDS steps, `make handoff`, `signoff run --record` and each own
  check).
- The accumulators are placed partly in the centre gap. A placement region
  for each accumulator's flops under its own macros stopped global placement
  (GPL-0307), and was not tried again.

## Working with the repository

The tools the project needs are installed on the build machine: Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, rumur (from Debian, for
`make model`) and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS means signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests and `signoff run --only lock,design,bench,mutants,coverage` beside the flow through placement, then the flow's checks, the floorplan and scan check and `signoff run --early` on the placed database; cores from `nproc` |
| `make bench` | every testbench run in Verilator outside `signoff` |
| `make vectors` | regenerates the testbench vectors in tests/cases from the model |
| `make model` | the schedule model and the Murphi model of the macro hand-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages to GDS; each reruns only when its inputs' content changes |
| `make signoff` | the whole rebuild to GDS, the hand-off views, `signoff run --record` on the variant built (`FLOW_VARIANT`, default base) and the project's own checks: clock report, scan shift, reset simulation, clock switch simulation, shift timing with `scan_en` free, layout targets, hand-off read-back |
| `make handoff` | GDS, abstract LEF, a Liberty model for each mode and corner, netlist, SPEF, constraints and the pin order; `make handoff-check` reads them back, `make handoff-commit` copies the LEF and the models into views/ |

Build results go to `build/`, which may be a link to a folder outside the
checkout.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification |
| doc/engine.rst | the engine and its exact arithmetic |
| doc/schedule.rst | load order, macro ownership, buffer layouts and margins |
| doc/interface.rst | ports and registers |
| doc/floorplan.rst | outline, macros, pins, power grid and clocking |
| doc/integration.rst | integration notes |
| doc/verification.rst | the test plan |
| doc/design_review.rst | the design review table |
| runs/index.rst | the run table and the record of each run that decided something |
