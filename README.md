# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, with ten
fakeram7_2048x39 macros, signed off at SS and FF in the modes `func_w`,
`func_n` and `shift` on one placement and one clock tree.

The design is not signed off. What is open is listed in `signoff/pending`
and below.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock, mode W | 1228.8 MHz at SS | not yet measured | |
| engine cycles per point | at most 2.1 | not yet measured | |

## Layout

## Working with the repository

The tools the project needs are installed on the build machine: Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3, rumur (from Debian, for `make model`) and
the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make model` | the schedule model and the Murphi model of the macro hand-off |
| `make signoff` | the whole flow to GDS and the full sign-off run |

## Documents

- doc/plan.rst: the specification
- doc/interface.rst: ports and registers
- doc/integration.rst: integration notes
- doc/design_review.rst: the design review table
- runs/: the run table and the record of each run that decided something
