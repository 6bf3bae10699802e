# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, to be signed off at SS and FF in the modes
`func_w`, `func_n` and `shift` on one placement and one clock tree.

**The design is not signed off.** The third full pass ran as one `make
signoff` in a clean clone and then, after fixes to the clock stage and the
ECO stage, once more from the clock stage on the same placement (run
record Third full pass). On that second run's database, 26 sign-off checks
pass: every mode meets setup and hold at SS, TT and FF (worst setup
+1.8 ps, worst hold +5.4 ps), placement, LVS, equivalence, the RTL proof,
the gate-level bench, power (97.7 mW), IR drop (0.83%), clocks and
electrical all pass, the clock tree meets both of its targets in both
modes (insertion 351.7 ps in W and 348.0 ps in N against 350 +- 17.5 ps,
skew 73.8 ps against 80 ps), and the project's own checks that were run on
it pass. Sign-off ended SIGNOFF FAIL on routing and drc: 59 router-rule
misses and 30 corner-spacing markers where the hold ECO routed new nets
beside nets that it held as fixed wiring (the full route before the ECO
had none). The hand-off views were open in that run (written by the same
command) and compare equal once committed.

![routed block](runs/2026-12-25-fourth-route.png)

The routed block of the third pass's second run (its GDS): the ten macros
along the north edge, the engine in the centre gap under the clock
corridor, and the logic band over the full width below the macros.

## Targets and results

Figures from the second run of the third full pass (run record Third full
pass): `make signoff` in a fresh clone whose build folder held the first
run's results up to placement (flow to placement at commit c3216a2), so it
ran from the clock stage on, the clock stage at commit ff64014 and the ECO
stage, finish, views, sign-off and own checks at commit ae62f14 (variant
base). Sign-off ended SIGNOFF
FAIL: 26 checks passed, routing and drc failed, rebuilt was open (the views
it compares were committed after the run; `signoff run --only rebuilt` then
passes every view). Its figures are in runs/signoff.csv.

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | +1.8 ps at SS in func_w; func_n and shift +328.6 ps | signoff slack, third pass |
| hold, every mode | at SS, TT and FF | +5.4 ps at FF (shift), +5.7 ps (func_w), +6.0 ps (func_n); +20.3 ps at SS | signoff slack, third pass |
| skew, core and sample flops | 80 ps, each mode | 73.8 ps (W), 73.8 ps (N) | make clock-report, third pass |
| insertion delay | 350 ps, each mode | 351.7 ps (W), 348.0 ps (N) | make clock-report, third pass |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 limit) | passes (signoff clocks, every item) | signoff clocks, third pass |
| starting utilization | 52% | 52.5% at the floorplan, 53.1% final | make layout-checks, third pass |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die (87,931 um2), aspect 1.413 | make layout-checks, third pass |
| SLVT share | at most 25% of cells | 9.2% | make layout-checks, third pass |
| signal layers | M1 to M7 | nothing above M7 | make layout-checks, third pass |
| static IR drop | 2% per rail at SS, macros at 3 mW | 0.83% (5.26 mV) | signoff ir, third pass |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; DRC fails on 30 corner-spacing markers (M2.S.6, M3.S.6) and routing on 59 router-rule misses, where the hold ECO routed beside held nets | signoff drc, lvs, routing, third pass |
| power | workload in mode W | 97.7 mW (macros 64.7 mW, clock 9.8 mW, leakage 2.4 mW) | signoff power, third pass |
| size | about 82,500 cells at IQ_BITS = 18, the engine about 35,000 (first estimate 50,000) | 83,707 synthesized, 79,261 placed cells | signoff size, third pass |
| equivalence | final netlist equal to the synthesized one | every register, output, clock, reset and macro input proved | signoff equiv, third pass |
| RTL proof | every register proved against the RTL | passes; 15 RTL registers without a partner (constant low bits of u_window's products and ramp sum) rest on the random runs | signoff rtl, third pass |
| scan | eight chains, every chain shifts | 8 chains, 0 errors, every port buffered | make scan-shift, third pass |
| clock switches | no pulse under half the faster input's period, with rst_n at 16 phases in W, N and both switches, and power-up from random state | 406.9 ps shortest on the core switch (limit 396.9 ps with model rounding), 4,069 ps on the sample switch | make clock-switch-sim, third pass |
| reset | no control output unknown after reset | pass (Icarus, four-state) | make reset-x, third pass |
| shift timing, scan_en free | no hold or setup miss | SS hold +20.3 ps, FF hold +6.0 ps, setup +328.6 ps | make shift-timing, third pass |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload), 2.0820 (four 30 kHz carriers) | testbench runs workload, four30 |
| testbench | every run passes, under 40 s together | 8 of 8 runs pass bit-exactly on the RTL (29.1 s), 16 of 16 items on the synthesized and final netlists | signoff bench, gatesim, third pass |
| mutants | 26 of 30, 14 of 20 | pass (93.3% and 95.0%) | signoff mutants, third pass |
| coverage | 90% lines and branches | 99.9% lines, 99.9% branches | signoff coverage, third pass |
| schedule | positive margin for the listed splits | at least 229 samples; splits up to 1,800 + 1,500 at any placement, up to 2,100 + 1,200 when no carrier crosses bin N/2 (647 samples); 90 + 10 MHz is open | make model (Bernau-DUC schedule, section Margins) |
| CI | under 20 minutes | 666 s (11.1 min) on a clean clone with an empty HOME on the 15 cores (commit c9703d8); 810 s pinned to 6 cores beside the ECO stage (commit 344d6bd) | .ci/run |

## Open items

- Routing and DRC after the hold ECO: 59 router-rule misses (corner
  spacing on M2 and M3, end-of-line on M3) and 30 corner-spacing markers at
  the deck, most by the south pins where the ECO put hold buffers on the
  input ports' paths. The ECO routes new and changed nets while every other
  net is held as fixed special wiring (to keep the router's memory down),
  and the router likely does not keep these rules to special wiring. Not
  yet tried: routing the nets of each marker again with their neighbours
  free, or a final detailed route of the whole block over the ECO's guides.
- The hand-off read-back (`make handoff-check`) fails on the second run's
  views: the pin order and the LEF read back exactly, the Liberty models
  miss flat timing by more than 5 ps on 321 (SS) and 327 (FF) of 434
  figures in func_w and func_n and on 26 of 44 in shift. `make signoff`
  ended with "failed: signoff handoff-check".
- The Liberty models in `views/` still come from that run and do not read
  back within 5 ps. The hand-off scripts have since been changed (commit
  eaa3ba1, run record Hand-off models against flat timing): written again
  from the second run's final database, every mode and corner reads back
  within 5 ps, worst 4.9 ps on `scan_mode`. The next `make signoff` writes
  the views again.
- The 90 + 10 MHz split (and 45 + 5 MHz in mode N) cannot meet the load
  schedule with four transform macros and one bus: two wide loads and the
  engine need at least 4,612 of the 4,384 sample periods of a symbol period.
  Splits up to 1,800 + 1,500 subcarriers are supported at any placement, and
  splits up to 2,100 + 1,200 only when neither carrier crosses bin N/2,
  because wider splits miss at some placements across it (Bernau-DUC
  schedule, section Margins).
- The setup slack of func_w at SS is 1.8 ps, inside the flow's 5 ps setup
  margin: global-route repair ended at -22.8 ps on estimates, and detailed
  routing and extraction came out better.
- The second run of the third pass started from the first run's placement
  (copied with its stamps), not from an empty build folder; `make signoff`
  from a clean checkout at the present commit has not run end to end.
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
