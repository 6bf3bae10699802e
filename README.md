# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, to be signed off at SS and FF in the modes
`func_w`, `func_n` and `shift` on one placement and one clock tree.

**The design is not signed off.** The RTL is frozen at commit 08b845f
(rtl/ has not changed since; a later RTL change needs a reason from a
report, a review or a failing test). The block has been taken through the
whole flow to GDS once, and `signoff run` has run on it in every mode:
setup, routing, DRC, LVS, power, IR drop, crossings, equivalence and the
netlist bench pass, while hold at FF, the clock-pin slew, one port buffer
and the RTL proof are still open, as are the insertion and skew targets.
Each miss stands in `signoff/pending` with its figure and cause.

![routed layout](runs/2026-12-25-route.png)

The routed block, M2 to M4 (run "base, macros on M4 tracks" of
runs/index.rst): the ten macros along the north edge with the clock entry
gap at the centre, the logic band below, and the logic spilling into the
centre gap between the transform macros.

## Targets and results

Figures from the first full pass (runs/2026-12-25-first-signoff.rst, flow at
commit e664616, constraints and sign-off at commit 0891e83) unless the row
says otherwise. The whole `signoff run --record` ended SIGNOFF OPEN: 24
checks passed and rtl, slack, clocks and electrical are open; its figures
are in runs/signoff.csv.

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | +7.7 ps worst over func_w, func_n and shift at SS and FF | signoff, first full pass; 0891e83 |
| hold, every mode | at SS and FF | -8.0 ps at FF in func_w and shift on 30 data inputs of u_tbuf0 (open) | signoff, first full pass; 0891e83 |
| skew, core and sample flops | 80 ps, each mode | 153.1 ps in W and in N (open) | make clock-report; 0891e83 |
| insertion delay | 350 ps, each mode | 448.0 ps (W), 481.2 ps (N) (open) | make clock-report; 0891e83 |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 limit) | 264.8 ps, 1,004 of 13,439 pins over (open) | signoff clocks; 0891e83 |
| starting utilization | 52% | 52.4% at the floorplan, 53.2% final | make layout-checks; 0891e83 |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die (87,931 um2), aspect 1.413 | make layout-checks; 0891e83 |
| SLVT share | at most 25% of cells | 6.3% | make layout-checks; 0891e83 |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 | signoff routing, make layout-checks; 0891e83 |
| static IR drop | 2% per rail at SS, macros at 3 mW | 0.67% (4.2 mV), fed at the 416 VDD and 396 VSS crossings of the assumed M8 straps | signoff ir; 0891e83 |
| DRC, LVS | no class of error beyond a stock block's | pass (macros as black boxes) | signoff drc, lvs; 0891e83 |
| power | workload in mode W | 94.5 mW at SS (macros 64.7, clock 6.2, leakage 2.2) | signoff power; 0891e83 |
| size | about 82,500 cells at IQ_BITS = 18, the engine about 35,000 (first estimate 50,000) | 72,956 placed, 82,475 final (8,631 hold buffers), 82,527 synthesized at IQ_BITS = 18 | first full pass; e664616 |
| scan | eight chains, every chain shifts | 8 chains of 136 to 2,140 flops, 13,409 scan flops, 0 errors | make scan-shift; 0891e83 |
| clock switches | no pulse under half the faster input's period | shortest 406.9 ps on the core switch (limit 396.9 with model rounding) | make clock-switch-sim; 0891e83 |
| reset | no control output unknown after reset | pass (Icarus, four-state) | make reset-x; 0891e83 |
| shift timing, scan_en free | no hold or setup miss | SS passes; FF hold -8.0 ps (macro inputs), -1.5 ps on one scan hop (open) | make shift-timing; 0891e83 |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload), 2.0820 (four 30 kHz carriers) | testbench runs workload, four30; 392c31c |
| testbench | every run passes, under 40 s together | 7 of 7 runs pass bit-exactly, on the RTL and on the final netlist | signoff bench, gatesim; 0891e83 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants; 0891e83 |
| coverage | 90% lines and branches (from RTL freeze) | 99.9% lines, 99.9% branches, in CI | signoff coverage; 0891e83 |
| schedule | positive margin for the listed splits | at least 226 samples, splits up to 2,100 + 1,200 subcarriers with ties to the larger count; 90 + 10 MHz is open | make model (Bernau-DUC schedule, section Margins) |

## Open items

- Hold at FF misses by 8 ps on 30 data inputs of one transform macro, and
  by 1.5 ps on one scan hop with `scan_en` free. A hold ECO on the routed
  database is the next step.
- The clock tree misses its targets: 448 ps of insertion against 350 and
  153 ps of skew against 80, with clock-pin slew up to 265 ps at TT. The
  causes are in the clock report's run record; the next tree takes smaller
  leaves, keeps clock gates out of gate cloning, puts both switch gates on
  SLVT and the macros on buffers of their own.
- `scan_in[0]` reaches its first scan flop without an input buffer.
- The RTL check leaves 1,564 registers unproved, most of them without a
  partner in the netlist. Equivalence with the synthesized netlist and the
  bench on the final netlist pass.
- The block is planned at about 82,500 cells at `IQ_BITS` = 18, the engine
  alone about 35,000 (four pipelined complex multipliers and prefix adders),
  against the first estimate of 50,000. `IQ_BITS` = 16 gives 77,855
  synthesized cells against 82,537 at 18 (5.7% fewer), so no setting in the
  accepted range comes near 50,000, and `IQ_BITS` stays at 18.
- The east half of the logic band is thinly used, while the logic fills
  the centre gap up to the north edge.
- The 90 + 10 MHz split (and 45 + 5 MHz in mode N) cannot meet the load
  schedule with four transform macros and one bus: two wide loads and the
  engine need at least 4,612 of the 4,384 sample periods of a symbol period.
  Splits up to 1,800 + 1,500 subcarriers are supported at any placement, and
  splits up to 2,100 + 1,200 only when neither carrier crosses bin N/2,
  because wider splits miss at some placements across it (Bernau-DUC
  schedule, section Margins).
- CI takes about 25 minutes on 8 cores, over the 20-minute aim, mostly in synthesis,
  placement and the mutants.
- The hand-off views (`make handoff`: GDS, abstract LEF, Liberty for each
  mode at SS and FF, netlist, SPEF and the constraints as read) were built
  from this database but not checked against a top. The Liberty models
  include the BUFx4 input driver that the port budgets assume.

## Working with the repository

The tools the project needs are installed on the build machine: Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, rumur (from Debian, for
`make model`) and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS means signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks and the floorplan and scan check, then `signoff run --early` on the placed database |
| `make bench` | every testbench run in Verilator outside `signoff` |
| `make vectors` | regenerates the testbench vectors in tests/cases from the model |
| `make model` | the schedule model and the Murphi model of the macro hand-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages to GDS; each reruns only when its inputs' content changes |
| `make signoff` | the whole rebuild to GDS, `signoff run --record` and the project's own checks: clock report, scan shift, reset simulation, clock switch simulation, shift timing with `scan_en` free, layout targets |
| `make handoff` | GDS, abstract LEF, a Liberty model for each mode and corner, netlist, SPEF and constraints |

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
