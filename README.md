# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, signed off at SS and FF in the modes `func_w`,
`func_n` and `shift` on one placement and one clock tree.

**Release 1.0. The design is signed off: SIGNOFF PASS at `duc`.** The
fourth full pass (run record Fourth full pass) built the block from an
empty build folder in a clean clone: `make route` at commit bba888a, then
`make signoff` from the ECO stage on at commit 250c0bd, with the views and
sign-off at 7011ba8 (the commits in between change only the ECO stage,
the hand-off scripts, the committed views, the pending list and the
documents). Sign-off passed 29 checks
and found 5 not applicable (frozen, antenna, levels, faults, record), and
every own check passed: the clock report in both modes, scan shift, the
four-state reset simulation, the netlist simulation of the clock switches,
shift timing with `scan_en` free, the layout targets and the read-back of
every hand-off view. `signoff run --release` on the same database at
commit 318c0d7, with the release bars and nothing open, also ended SIGNOFF
PASS (30 checks, record included).

![routed block](runs/2026-12-26-fourth-route.png)

The routed block of the fourth pass (its GDS): the ten macros along the
north edge, the engine in the centre gap under the clock corridor, and the
logic band over the full width below the macros.

## Targets and results

Figures from the fourth full pass (variant base; commits as above). The
sign-off figures are in runs/signoff.csv.

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | +14.9 ps at SS in func_w; func_n and shift +333.0 ps | signoff slack, fourth pass, 7011ba8 |
| hold, every mode | at SS, TT and FF | +4.8 ps at FF (func_w, shift), +4.9 ps (func_n); +13.6 ps at TT, +20.9 ps at SS | signoff slack, fourth pass, 7011ba8 |
| skew, core and sample flops | 80 ps, each mode | 74.8 ps (W), 74.8 ps (N) | make clock-report, fourth pass, 7011ba8 |
| insertion delay | 350 ps, each mode | 352.0 ps (W), 348.2 ps (N) | make clock-report, fourth pass, 7011ba8 |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 limit) | 53.1 ps | signoff clocks, fourth pass, 7011ba8 |
| starting utilization | 52% | 52.5% at the floorplan, 53.1% final | make layout-checks, fourth pass, 7011ba8 |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die (87,931 um2), aspect 1.413 | make layout-checks, fourth pass, 7011ba8 |
| SLVT share | at most 25% of cells | 9.2% | make layout-checks, fourth pass, 7011ba8 |
| signal layers | M1 to M7 | nothing above M7 | make layout-checks, fourth pass, 7011ba8 |
| static IR drop | 2% per rail at SS, macros at 3 mW | 0.83% (5.26 mV) | signoff ir, fourth pass, 7011ba8 |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; the router's rules find nothing on the whole block, the deck nothing beyond a stock block's rules on sign-off's 180 of 900 windows | signoff lvs, routing, drc, fourth pass, 7011ba8 |
| power | workload in mode W | 97.7 mW (macros 64.7 mW, clock 9.8 mW, leakage 2.4 mW) | signoff power, fourth pass, 7011ba8 |
| size | about 82,500 cells at IQ_BITS = 18, the engine about 35,000 (first estimate 50,000) | 83,707 synthesized, 79,261 placed cells | signoff size, fourth pass, 7011ba8 |
| equivalence | final netlist equal to the synthesized one | every register, output, clock, reset and macro input proved | signoff equiv, fourth pass, 7011ba8 |
| RTL proof | every register proved against the RTL | passes; 15 RTL registers without a partner (constant low bits of u_window's products and ramp sum) rest on the random runs | signoff rtl, fourth pass, 7011ba8 |
| scan | eight chains, every chain shifts | 8 chains, 0 errors, every port buffered | make scan-shift, fourth pass, 7011ba8 |
| clock switches | no pulse under half the faster input's period, with rst_n at 16 phases in W, N and both switches, and power-up from random state | 406.9 ps shortest on the core switch (limit 396.9 ps with model rounding), 4,069 ps on the sample switch | make clock-switch-sim, fourth pass, 7011ba8 |
| mode switch under traffic | first valid sample of the new mode within two symbol periods (8,768 samples) | passes, W to N to W in mid-symbol with an unequal split (testbench run switch) | signoff bench, fourth pass, 7011ba8 |
| reset | no control output unknown after reset | pass (Icarus, four-state) | make reset-x, fourth pass, 7011ba8 |
| shift timing, scan_en free | no hold or setup miss | SS hold +20.9 ps, FF hold +4.8 ps, setup +333.0 ps | make shift-timing, fourth pass, 7011ba8 |
| hand-off views | read back against the final database | pin order and LEF exact; every Liberty model within 5 ps of flat timing (434 figures in func_w and func_n, 44 in shift, at SS and FF) | make handoff-check, fourth pass, 7011ba8 |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload), 2.0820 (four 30 kHz carriers) | testbench runs workload, four30 |
| testbench | every run passes, under 40 s together | 8 of 8 runs pass bit-exactly on the RTL (36.3 s), 16 of 16 items on the synthesized and final netlists | signoff bench, gatesim, fourth pass, 7011ba8 |
| mutants | 26 of 30, 14 of 20 | pass (93.3% and 95.0%) | signoff mutants, fourth pass, 7011ba8 |
| coverage | 90% lines and branches | 99.9% lines, 99.9% branches | signoff coverage, fourth pass, 7011ba8 |
| schedule | positive margin for the listed splits | at least 229 samples; splits up to 1,800 + 1,500 at any placement, up to 2,100 + 1,200 when no carrier crosses bin N/2 (647 samples); 90 + 10 MHz is open | make model (Bernau-DUC schedule, section Margins) |
| CI | under 20 minutes | 856 s (14.3 min) on a clean clone with an empty HOME on 15 cores, beside the release sign-off run (commit e20bba9) | .ci/run |

## Hand-off views

`make handoff` writes them from the final database into `build/handoff`;
the LEF, the Liberty models and the manifest are committed in views/, and
sign-off's rebuilt check finds them equal to the ones just built. The
integration notes describe their use.

| view | file | read back |
|---|---|---|
| GDS with fill | duc.gds | the GDS that sign-off's drc and lvs judged |
| abstract LEF | duc.lef (views/) | into OpenROAD beside the final DEF: 247 signal and 2 supply pins agree, obstructions on M1 to M7 |
| Liberty, late and early, each mode at SS and FF | duc_MODE_CORNER.lib, duc_MODE_CORNER_early.lib (views/) | into OpenSTA in a wrapper, against flat timing of the final netlist with SPEF: every figure within 5 ps |
| constraints of each mode | duc_func_w.sdc, duc_func_n.sdc, duc_shift.sdc | written by OpenSTA from the mode's constraints with the port budgets; not read back on their own |
| pin order | duc_pin_order.tsv, equal to flow/pin_order.tsv | against the final database: 247 pins in order |
| netlists | duc.v, duc_lvs.v (with physical-only cells) | written from the final database; duc.v is the netlist of the read-back's flat timing, duc_lvs.v is not read back |
| parasitics | duc.spef | one SPEF serves SS and FF, since the kit has one set of RC rules; read by the read-back's flat timing |

## Open items

- The 90 + 10 MHz split (and 45 + 5 MHz in mode N) cannot meet the load
  schedule with four transform macros and one bus: two wide loads and the
  engine need at least 4,612 of the 4,384 sample periods of a symbol period.
  Splits up to 1,800 + 1,500 subcarriers are supported at any placement, and
  splits up to 2,100 + 1,200 only when neither carrier crosses bin N/2,
  because wider splits miss at some placements across it (Bernau-DUC
  schedule, section Margins). Row schedule_split in signoff/pending.
- Hold at FF is +4.8 ps inside the block, under the ECO's 6 ps margin for
  a top that times the block flat (hold inside a block read 4 to 6 ps worse
  there). The whole-block route after the hold passes moved it from
  +5.4 ps, and no hold pass follows that route.
- The deciding run was two make calls in one clean clone (`make route`,
  then `make signoff` after the ECO stage's commit); one `make signoff`
  from an empty build folder at the release commit has not run end to end.
  The release commit changes no input of any stage.
- Sign-off's deck ran on 180 of the die's 900 windows, its own sample.
- The hand-off models carry the block's derate in the input constraints
  and set the clock-to-output tables at the port budgets' load; their
  remaining limits are in the integration notes (run record Hand-off
  models against flat timing).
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
| `make handoff` | GDS, abstract LEF, a late and an early Liberty model for each mode and corner, netlist, SPEF, constraints and the pin order; `make handoff-check` reads them back, `make handoff-commit` copies the LEF and the models into views/ |

Build results go to `build/`, which may be a link to a folder outside the
checkout. In the fourth pass the flow took 79 minutes from an empty build
folder to routing and `make signoff` 145 minutes from there (ECO stage 87,
sign-off 39), on eight threads with a peak of 34.5 GB of memory in
detailed routing.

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
