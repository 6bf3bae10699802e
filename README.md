# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, to be signed off at SS and FF in the modes
`func_w`, `func_n` and `shift` on one placement and one clock tree.

**The design is not signed off.** The RTL is complete at full size and
passes its testbench, and the flow reaches detailed placement. Clock tree,
routing, GDS and the whole `signoff` run are still to come; each open check
is listed in `signoff/pending`.

![placement](runs/2026-12-24-placement.png)

The placed block (run "base, setup repair" of runs/index.rst): the ten
macros along the north edge with the clock entry gap at the centre, the
logic band below, the AHB and scan pins on the west edge and both wide
buses on the south edge.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup, mode W | 1228.8 MHz at SS | +1.6 ps at detailed placement, ideal clocks (-130.2 ps before the placement's setup repair) | base, setup repair; 86a9bed |
| setup, mode N | 614.4 MHz at SS | +508 ps at detailed placement, ideal clocks | base, setup repair; 86a9bed |
| hold, every mode | at FF | -9.8 ps before the clock tree; not repaired yet | base, setup repair; 86a9bed |
| skew, core and sample flops | 80 ps, each mode | not built yet (no clock tree) | . |
| insertion delay | 350 ps, each mode | not built yet (no clock tree) | . |
| starting utilization | 52% | 52.4% at floorplan, 52.3% placed | base, setup repair; 86a9bed |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die, core aspect 1.42 | base, setup repair; 86a9bed |
| SLVT share | at most 25% of cells | 6.0% of placed cells | base, setup repair; 86a9bed |
| signal layers | M1 to M7 | M2 to M7 set; not routed yet | flow settings |
| static IR drop | 2% per rail at SS | not run yet | . |
| size | about 50,000 placed cells | 72,905 placed (82,537 synthesized, IQ_BITS = 18) | base, setup repair; 86a9bed |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload), 2.0820 (four 30 kHz carriers) | testbench runs workload, four30; 392c31c |
| testbench | every run passes, under 40 s together | 7 of 7 runs pass bit-exactly against the model, 33 to 39 s | signoff --only bench; accd240 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants; accd240 |
| coverage | 90% lines and branches (from RTL freeze) | 99.9% lines, 99.9% branches | signoff --only coverage; accd240 |
| schedule | positive margin for the listed splits | at least 188 samples; 90 + 10 MHz is open | make model (Bernau-DUC schedule, section Margins) |

## Open items

- Clock tree, routing, GDS, the clock report, the scan shift simulation,
  the four-state reset simulation and the netlist simulation of the clock
  switches are not built yet.
- The placed design has about 73,000 cells against the planned 50,000.
  The engine alone takes about 35,000 (four pipelined complex multipliers
  and prefix adders). `IQ_BITS` = 16 gives 77,855 synthesized cells
  against 82,537 at 18 (5.7% fewer), so no setting in the accepted range
  comes near 50,000. `IQ_BITS` stays at 18 for now; 16 would be the nearer
  choice and needs regenerated vectors and a new placement.
- The testbench's seven runs take 33 to 39 s together under `signoff`,
  close to the 40 s limit on a loaded machine.
- The east half of the logic band is thinly used. Antenna 1's accumulator
  is not yet guided under its own macros.
- The 90 + 10 MHz split (and 45 + 5 MHz in mode N) misses the load
  schedule by 239 samples, and splits wider than 1,800 + 1,500 subcarriers
  are not supported (Bernau-DUC schedule, section Margins).
- CI takes about 40 minutes, over the 20-minute aim, mostly in synthesis
  and placement.

## Working with the repository

The tools the project needs are installed on the build machine: Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, rumur (from Debian, for
`make model`) and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS means signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks and the floorplan and scan check, then `signoff run --early` on the placed database |
| `make bench` | every testbench run in Verilator outside `signoff` |
| `make vectors` | regenerates the testbench vectors in tests/cases from the model |
| `make model` | the schedule model and the Murphi model of the macro hand-off |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns only when its inputs' content changes |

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
