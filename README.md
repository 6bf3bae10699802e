# Bernau-DUC

Bernau-DUC is the transmit digital upconverter of a 2T2R NR small-cell radio.
It takes each carrier's frequency-domain symbol from the digital front end,
transforms it with a row-column inverse FFT, puts raised-cosine edges on its
cyclic extension and overlap-adds the carriers of each antenna into one
sample stream. It is one flat block, `duc`, on ASAP7 at 1228.8 MHz, signed
off at SS and FF in the modes `func_w`, `func_n` and `shift` on one
placement and one clock tree.

| release | macros | state | built by |
|---|---|---|---|
| 1.1 | ten fakeram7_2048x39 | signed off as released (SIGNOFF PASS at `duc-eco`), with the silent-symbol and reset-level faults; its RTL patch carries their mends, whose layout is not finished, and the uneven 30 kHz splits of mode N are not mended | `make signoff-1.1` at commit 6d085be (as released) |
| 2.0 | eleven, the eleventh a staging store for subcarriers | RTL frozen with the ring bound of 2,042 words, the fix of review case G8 and the mends of the silent-symbol horizon and of the register file's reset levels; the eighth pass signs off (SIGNOFF PASS, setup +5.1 ps at SS, hold +6.9 ps at FF), and its deciding build, with every stage from the committed scripts, gave the same database and SIGNOFF PASS again | `make signoff` |

Both releases build from this checkout side by side. Release 1.x's sources
stay where they were (rtl/, flow/, constraints/, eco/, views/, with
signoff/duc.toml and signoff/duc_eco.toml), and `make signoff-1.1` rebuilds
release 1.1 exactly as released. Release 2.0's own files are in duc2/,
which mirrors the root tree: a file in duc2/rtl/ or duc2/flow/ replaces the
file of the same name in rtl/ or flow/, and duc2/design.json lists release
2.0's sources. The testbench, the models and the documents serve both.

## Release 2.0

Release 1.1 carries carrier splits up to 1,800 + 1,500 subcarriers per
antenna at any placement, but not 90 + 10 MHz (2,940 + 288 subcarriers),
because a wide load held its two transform macros for the whole 1,470
sample periods that the bus needs. Release 2.0 writes every beat into a
staging store, a ring of 2,048 subcarriers in an eleventh macro (`u_stage`),
and copies each symbol into its transform macros once they free, so beats
enter while the macros are still busy (Bernau-DUC release 2.0: staging
store). The port list, the pin order and the protocol are release 1.1's;
the outline grows, so the south pins move with it. Release 1.1's clock
switch fix is part of the RTL.

**RTL freeze.** Release 2.0's RTL is frozen at commit 2d08d6f: the files
of duc2/rtl/ and the release 1.x files that duc2/design.json lists. One
change followed, at commit 3832e3d: the ring's bound `RING_BOUND` in
duc2/rtl/duc_loader.sv went from 1,536 to 2,042 words, the staging store's
2,048 less the six words of the three beats that can be in flight. Its
reason is the schedule model's report (Bernau-DUC release 2.0: staging
store, sections Supported splits and NR carriers): 1,536 stopped the splits
of 3,100 + 200 and wider and the widest mode N mixes, while at 2,042 every
case of release 1.1 keeps at least its release 1.1 margin, the ring never
holds more than the store's 2,048 words (the model's run at a bound of
2,050 fails on an overwritten word, as it must) and every NR carrier
configuration of the requirements passes at every placement (`make
model-nr`: 19,200 runs, least margin 258 samples in mode W and 299 in mode
N). The RTL assertion bounds the ring at `RING_BOUND`, the restart run now
stops with the ring at about 2,031 words, and mutants (93.3% and 95.0%) and
coverage (99.9% of lines and branches) stay at release 1.1's bars
(`signoff run signoff/duc2.toml --only lock,design,bench,mutants,coverage`
at 27a98cc: 5 passed). A second change followed at commit 1ab2524, for review
case G8: the scheduler's launch check read the earliest time of the slot
that stood at the head of its queue before a push into an empty queue, for
two cycles, and with the engine idle it launched a transform up to 1,044
samples before the `TAIL_LIMIT` rule of the specification allows, in 6 of
the 12 testbench runs (the output stayed bit-exact). Two flops now block
the check for those two cycles; `make duc2-launch-probe` checks every
launch of the twelve runs against the rule and finds none early. A third
change followed at commit b0ba166, for two defects of both releases. A silent symbol was passed over as soon as it was next in
order, so with every carrier silent the carriers' starts ran ahead of the
drain and a carrier enabled later was sent late or not at all, with no
flag; it is now passed over only within `HORIZON`, like a sent symbol's
admission (duc2/rtl/duc_sched.sv). And `hresetn` or `rst_n` falling inside
the cycle that completes a `CTRL` or `CFG_c` write could commit part of it,
since the write strobes and the wait states read the asynchronously
cleared reset levels; the register file now takes them through a flop each
(duc2/rtl/duc_regs.sv, release 2.0's own copy). The testbench run counts
and the control unit test reset_inside_write fail on the RTL before the
change and pass after it (Bernau-DUC verification, sections Release 2.0
runs and Register file and resets); mutants (93.3% and 95.0%) and coverage
(99.9%) stay at their bars (`signoff run signoff/duc2.toml --only
lock,design,bench,mutants,coverage` at c066de5: 5 passed). The first synthesis had 84,171 cells and 47,882 um²
with the eleven macros, against the planned 85,000; with the new bound it
has 83,971. The die is 372.384 by 257.85 um (96,019 um², aspect 1.44, long
side south), derived from the first synthesis at 52% (doc/floorplan2.rst),
and 51.7% at the floorplan.

**Layout.** Release 2.0 runs release 1.x's flow with its own floorplan
(Bernau-DUC release 2.0 floorplan and clock tree): u_tbuf0, u_stage and
u_tbuf2 stand R0 with their read data toward the band, every stage reads
the clock switches' constraints as sign-off does, repair keeps 30% of the
slew limit in hand, and both detailed routes run on twelve threads. The ECO
stage runs, in order, the clock pass, a hold repair and a mend pass in
each mode, a route of the whole block from its guides, a setup pass (cells
moved to a faster threshold voltage), two skew passes (a chain of BUFx2 in
front of a capture flop's clock pin where the paths it launches and the
hold into its data pins have room), mend passes for the scan inputs, a slew
pass and hold passes (cells moved to a slower threshold voltage). The
passes after the whole-block route route their nets beside held nets, and
the router does not judge the corners and line ends of held nets, so the
stage ends with the router's check of those nets' wires in a session of
its own, a route again of the nets of each marker with no net held (the
router then keeps every other net's wires and changes only what its check
needs), a check of every net whose wires that route changed, and a verify
pass that fails on any marker left.

The eighth pass (run record Release 2.0, eighth pass) is the latest and
is signed off: the ECO stage's find, reroute and verify passes at commit
78d5902, run by hand on the sixth pass's ECO database, routed the seven
nets of the five corner spacings again with no net held (three more nets
changed beside them), and `make signoff` on the result gave SIGNOFF PASS
(29 passed) with every own check passed: setup +5.1 ps at SS in func_w,
hold +6.9 ps at FF, routing and drc without a marker. duc2/views holds its
views. It is not yet the deciding run: a `make signoff` whose ECO stage runs
whole from the committed scripts must reproduce these views (review case
F5). The build started for it ran its ECO stage whole at 78d5902 and
gave a database identical to the eighth pass's (same MD5), and its `make
signoff` at 9cb359d gave SIGNOFF PASS against the committed views
(rebuilt 14 of 14), with every own check passed.
The run table (runs/index.rst) lists every pass, and each
pass's run record gives its changes and figures.

![layout of release 2.0's eighth pass](runs/2026-12-30-release-2.0-eighth-pass.png)

Release 2.0's layout after its eighth pass, drawn by `make release-image`
from its final database: the eleven macros along the north edge with the
staging macro (STAGE) beside the transform macros, u_tbuf0, u_stage and
u_tbuf2 turned with their read data to the band, the standard cells
coloured by unit, each accumulator under its own output macros, and the
core (black), sample (magenta) and AHB (blue) clock trunks with their tree
and tap buffers. The die is 372.4 by 257.9 um.

| target | requirement | release 2.0, eighth pass | run |
|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | +5.1 ps at SS in func_w, +371.7 ps in func_n, +368.9 ps in shift | signoff slack |
| hold, every mode | at SS, TT and FF; at least 6 ps at FF | +6.9 ps at FF in shift, +7.0 ps in func_w and func_n, +12.5 ps at TT, +23.7 ps at SS | signoff slack |
| electrical | slew, capacitance and fanout within the limits | no pin over a limit (19 of 19 items) | signoff electrical |
| skew, core and sample flops and macro clock pins | 80 ps, each mode | 79.3 ps (W), 79.3 ps (N) | make duc2-clock-report |
| insertion delay | 350 ps +- 5%, each mode | 351.1 ps (W), 345.2 ps (N) | make duc2-clock-report |
| clock switches | no enable change inside an ICG's window, no short pulse | window count 0 at SS and FF on every switch, shortest pulse 405.2 ps | make clock-switch-sim |
| shift timing, `scan_en` free | no miss, hold at least 6 ps at FF | hold +23.0 ps at SS, +5.5 ps at FF (under 6 ps; scan hop the same) | make shift-timing |
| scan, reset | every chain shifts, no control output unknown | every chain shifts (13,615 scan flops), reset passes | make scan-shift, make reset-x |
| starting utilization | 52% | 51.7% at the floorplan, 52.3% final | make layout-checks |
| outline | long side south, aspect 1.2 to 1.5; 95,000 to 97,000 um² | 372.384 x 257.85 um (96,019 um²), aspect 1.444 | make layout-checks, signoff goals |
| SLVT share, layers | at most 25%, signals on M1 to M7 | 8.8%, nothing above M7 | make layout-checks |
| size | about 85,000 cells planned | 83,880 synthesized, 78,975 placed cells by sign-off's count | signoff size |
| schedule | the NR carrier pairs of the requirements at every placement | every one passes (19,200 runs; least margin 258 samples in W, 299 in N); the envelope split W 3,200 + 100 misses by 2 | make model |
| testbench | every run passes | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists; no launch before the `TAIL_LIMIT` rule (launch probe) | signoff bench, gatesim; make duc2-launch-probe |
| engine cycles per point | at most 2.1 | 2.0585 | testbench run workload |
| mutants, coverage | release 1.1's bars | 93.3% and 95.0%; 99.9% of lines and branches | signoff mutants, coverage |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; the router's rules find nothing, the deck nothing beyond a stock block's rules | signoff lvs, routing, drc |
| static IR drop | 2% per rail at SS | 1.02% (6.4 mV) | signoff ir |
| power | workload in mode W | 104.9 mW (macros 71.2 mW, clock 9.2 mW, leakage 2.5 mW) | signoff power |
| hand-off views | each Liberty model within 5 ps of flat timing, LEF and pin order exact | LEF and pin order exact; every Liberty figure within 5 ps (largest difference 0.98 ps, the hold of `scan_mode` at SS) | make duc2-handoff-check |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed, in the views build and in the deciding build | signoff run signoff/duc2.toml |

Every figure in this table is from the eighth pass (run record Release
2.0, eighth pass), `make signoff` at commit 78d5902 on a database whose ECO
stage's last passes ran by hand, except the launch probe (commit 1ab2524,
on the RTL) and the schedule model (commit 3832e3d); the earlier passes'
figures are in their own records.

### Hand-off views of release 2.0

`make signoff` writes release 2.0's views from its final database into
`build/handoff_duc2` (`make duc2-handoff`) and reads them back (`make
duc2-handoff-check`); `make duc2-handoff-commit` copies the LEF, the
Liberty models, the pin order and the manifest into duc2/views/, which
sign-off's rebuilt check compares with the views just built. The views are
those of release 1.1 (section Hand-off views of release 1.1): GDS, abstract
LEF, a late and an early Liberty model for each mode (`func_w`, `func_n`,
`shift`) at SS and FF, the constraints of each mode, the netlists, one SPEF
and the pin order. The block has six clocks: `core_w` at 1228.8 MHz
(813.8 ps) in mode W and `core_n` at 614.4 MHz in mode N, the sample
clocks `smp_w` and `smp_n` at a tenth of them, rising with every tenth
core edge, `hclk` at 250 MHz for the registers, asynchronous to the rest,
and `scan_clk` at 100 MHz in shift. The port budgets, the clock pins'
insertion figures, the windows for the front end's registers, the reset
rules and the outline and pin positions are in the integration notes,
section Release 2.0.

## Release 1.1

**Release 1.1, signed off: SIGNOFF PASS at `duc-eco` (30 checks passed,
4 not applicable) and every own check passed, in `make signoff` at commit
7971b5b** (the target is named `make signoff-1.1` since release 2.0 took
`make signoff`). Release 1.1 is release 1.0 changed by an ECO on its final
database, for two reasons:

- Review case C1. Release 1.0's clock switches cleared the N side's enable
  asynchronously with `rst_n`, so a reset shortly before a rising N edge
  could change a clock gate's enable inside its latch's setup and hold
  window and cut a pulse on the core or sample root, which also clocks the
  ten macros. In 1.1 each enable changes only on an edge of its own clock
  while it runs, a stopped N input is cleared by a count of six W edges,
  and the specification states which clocks must run in a reset
  (Bernau-DUC specification, sections Resets and Clocks).
- Hold at FF was +4.8 ps, under the 6 ps that a top needs when it times
  the block flat. 1.1 adds delay buffers until every mode keeps at least
  6 ps.

The RTL change is a patch in eco/ that make applies to a copy of the
sources, so `make` still rebuilds release 1.0 as it was. `make signoff-1.1`
rebuilds release 1.0's database to GDS, runs the ECO stage on it
(mk/release_eco.mk) and signs off the result with signoff/duc_eco.toml,
which has release 1.0's locked limits, a `[frozen]` table that holds
placement, clock tree, pins and outline to release 1.0's database, and the
patched RTL's synthesis as `files.synth`.

The deciding run, in the build folder that held release 1.0's released
database: `make eco-release` and `make eco-final` at commit 98bf585 (52 and
5 minutes), then `make signoff` at 7971b5b (views, sign-off and own checks,
55 minutes; the commit between them takes the first run's slew row out of
signoff/pending). Sign-off passed every check, among them frozen, equiv,
rtl, crossings, electrical, slack, clocks, routing, drc, lvs, ir and
gatesim, and `make signoff` ended "every step passed" (run record Release
1.1 ECO, second run). The first run of the ECO (run record Release 1.1
ECO) had failed on slew: its new select logic hung 180 um of wire on
`u_ctrl.mode_sel`. The ECO stage now runs a buffer chain from a far
driver into the new logic and counts slew in each of its timing passes.
One `make signoff` from an empty build folder at commit dfff8f3 (the same
scripts and inputs) then rebuilt release 1.0 to GDS, ran the ECO stage and
sign-off again: SIGNOFF PASS at `duc-eco` with every own check passed and
every figure the same, in 6 hours 15 minutes (run record Release 1.1 from
an empty build folder). Release 1.0 (signoff/duc.toml, views/) stays
reproducible with `make signoff-1.0`.

**Mends after the release, layout open.** Release 1.1's patch also
carries two mends of its RTL. A silent symbol is passed over only within
`HORIZON`, read from a flag that a flop takes of the compare, so that the
subtract stays out of the scheduler's take path; the register file takes
both reset levels into its write strobes and wait states through a flop
each, so a reset inside a write's last cycle takes it whole or not at all.
The testbench run counts (in release 1.1's bench list) and the control unit
test reset_inside_write fail on the RTL before them and pass after, and
counts also fails when the flag is read in the cycle after a take. Their
layout is not finished, so release 1.1's last finished layout is still the
one signed off at commit 6d085be, and that layout has both faults: a
silent symbol is taken without the `HORIZON` compare, and a reset that
falls in the last cycle of a CTRL or CFG write can commit part of it and
hang the bus. The ECO stage compares each register input of the
scheduler, the register file and the switches by its function (random
vectors, then a yosys proof of the inputs that agree) and builds a small
patch (scripts/eco_cones.py) whose new cones end where the database already
has the function they need; the patched netlist is proved against the
patched RTL's synthesis, and a failed proof's counterexamples send the
search round again. A new register takes the clock net of a register that
its output reaches and is placed beside the cells that it drives, and a
new cell that drives more than 24 pins is placed at x4. In a trial on
release 1.0's globally routed database, standing in for its final one,
with the patch pass stopped before its route, the patch had 19 register
cells, 102 logic cells, 5 driven nets and 3 rewired registers (proved on
all 4,062 register inputs and output ports that it can reach), and the
patched database's netlist proved equal to the patched RTL's synthesis.
Its placement estimate of setup at SS in func_w reads +20.5 ps on the take
path (the stand-in itself +37.6 ps) and +89.4 ps from the flag's flop, with
the stand-in's own 9 slew violations. On release 1.0's final database, rebuilt
at commit ec742f3 (run record Release 1.0 rebuilt on a new machine), the
search gave the same patch and proof, and the patch pass placed 372 cells
(with the delay buffers of the hold repair) and removed 33; the `[frozen]`
table of signoff/duc_eco.toml lists those 33 and the 19 new registers from
that pass's log. On a second rebuild of the same database, the first round
also routed its 702 changed nets with 0 routing violations, and its timing
read setup +0.2 ps at SS in func_w and hold at FF of -9.4 ps in func_w (73
endpoints under the 10 ps aim) and 4.7 ps in func_n and shift, with no slew
or capacitance violation. The second round's hold repair, the setup pass,
finish, GDS and views did not run to their end, eco/views holds the views
of the layout signed off at 6d085be, and `make signoff-1.1` has not run at
this commit. Release 1.1
also misses the uneven 30 kHz splits of mode N with a larger carrier above
1,160 subcarriers (40 + 5, 40 + 10 and 45 + 5 MHz among them), which its
schedule does not carry (Bernau-DUC schedule, section Margins; `make
model-long`); the testbench run wide_n shows it and must fail on release
1.1.

![layout of release 1.1](runs/2026-12-26-release-1.1.png)

Release 1.1's layout, drawn by `make release-image` from the ECO's final
database: the ten fakeram7_2048x39 macros along the north edge, the
standard cells coloured by unit (most cells lost their unit names in flat
synthesis, so their colour follows their connections), and the core
(black), sample (magenta) and AHB (blue) clock trunks with their tree and
tap buffers. The die is 352.5 by 249.5 um.

### Targets and results of release 1.1

Figures of release 1.1 from the ECO's database (variant `eco`), with
`make signoff` at commit 7971b5b and sign-off's figures in runs/signoff.csv
(name duc-eco). Release 1.0's figures stay in the run table (runs/index.rst)
and its run records.

| target | requirement | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| setup, every mode | 1228.8 MHz (W), 614.4 MHz (N), scan at SS | +14.9 ps at SS in func_w (release 1.0's own scheduler path); func_n and shift +320.9 ps | +14.9 ps (func_w, SS) | signoff slack |
| hold, every mode | at SS, TT and FF; at least 6 ps at FF for flat timing in a top | +9.7 ps at FF in func_w, +9.8 ps in func_n, +8.9 ps in shift; +16.2 ps at TT, +22.9 ps at SS | +4.8 ps at FF (func_w, shift), +4.9 ps (func_n) | signoff slack |
| clock switches, reset | no enable change inside an ICG's setup or hold window, rst_n at 512 phases over the N period in W, N and both switch directions, power-up from random state, at SS and FF | 0 in every case at SS and FF, on the ECO's netlist (counted cases; starts outside the specification's rule are reported apart, 1 on the core switch at SS and FF, 1 on the sample switch at FF) | 16 and 11 resets in the window at SS (core, sample), 12 and 10 at FF | make clock-switch-sim |
| clock switches, pulses | no pulse under half the faster input's period | 405.2 ps shortest on the core switch (limit 396.9 ps), 4,067.3 ps on the sample switch | 405.2 ps shortest (limit 396.9 ps with model rounding) | make clock-switch-sim |
| electrical | slew, capacitance and fanout within the limits | passes | passes | signoff electrical |
| constraints | every crossing bounded | passes (the clear of `b_enable` from `a_wait` bounded at one core period) | passes | signoff constrained |
| skew, core and sample flops | 80 ps, each mode | 74.9 ps (W), 74.9 ps (N) | 74.8 ps (W), 74.8 ps (N) | make clock-report |
| insertion delay | 350 ps, each mode | 354.3 ps (W), 347.8 ps (N) | 352.0 ps (W), 348.2 ps (N) | make clock-report |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 limit) | 53.1 ps | 53.1 ps | signoff clocks |
| frozen | release 1.0's ports, pins, pin order, outline, placement and clock tree, except the listed cells | passes: 468 cells added, 37 removed, none resized or moved, 878 nets rerouted; ports, pins, pin order and outline unchanged | . | signoff frozen |
| starting utilization | 52% | 52.5% at the floorplan, 53.1% final | 52.5% at the floorplan, 53.1% final | make layout-checks |
| outline | rectangle, long side south, aspect 1.2 to 1.5 | 352.458 x 249.48 um die (87,931 um2), aspect 1.413 | the same | make layout-checks |
| SLVT share | at most 25% of cells | 9.2% | 9.2% | make layout-checks |
| signal layers | M1 to M7 | nothing above M7 | nothing above M7 | make layout-checks |
| static IR drop | 2% per rail at SS, macros at 3 mW | 0.83% (5.26 mV) | 0.83% | signoff ir |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; the router's rules find nothing, the deck nothing beyond a stock block's rules on its sample of windows | LVS passes, routing and deck clean | signoff lvs, routing, drc |
| power | workload in mode W | 97.7 mW (macros 64.7 mW, clock 9.8 mW, leakage 2.4 mW) | 97.7 mW | signoff power |
| size | about 82,500 cells at IQ_BITS = 18 | 83,714 synthesized, 79,692 placed cells | 79,261 placed cells | signoff size |
| equivalence | final netlist equal to the patched RTL's synthesis | every register, output, clock, reset and macro input proved | passes against 1.0's synthesis | signoff equiv |
| RTL proof | every register proved against the patched RTL | passes | passes (15 constant registers on random runs) | signoff rtl |
| crossings | every crossing listed with its scheme | passes (890 crossings), with entries for the new clears of the switches | passes | signoff crossings |
| scan | eight chains, every chain shifts | 8 chains, 0 errors | 8 chains, 0 errors | make scan-shift |
| reset | no control output unknown after reset | pass | pass | make reset-x |
| shift timing, scan_en free | no hold or setup miss, hold at least 6 ps at FF | SS hold +22.9 ps, FF hold +8.9 ps, setup +320.9 ps | SS hold +20.9 ps, FF hold +4.8 ps | make shift-timing |
| hand-off views | read back against the final database | pin order and LEF exact; every Liberty model within 5 ps of flat timing | every figure within 5 ps | make handoff-check |
| testbench | every run passes, under 40 s together | 8 of 8 runs on the patched RTL, 16 of 16 items on the RTL and netlists | 8 of 8 runs on the RTL, 16 of 16 items on the netlists | signoff bench, gatesim |
| mutants, coverage | 26 of 30, 14 of 20; 90% lines and branches | 93.3% and 95.0%; 99.9% lines and branches | pass | signoff mutants, coverage |
| engine cycles per point | at most 2.1 | 2.0585 (mode W workload) | the same | testbench run workload |
| schedule | positive margin for the listed splits | unchanged: splits up to 1,800 + 1,500 at any placement, up to 2,100 + 1,200 when no carrier crosses bin N/2; 90 + 10 MHz is open | the same | make model |
| ECO stage | minutes, no whole-block route after the last hold change | two routed rounds, 52 minutes, each with an incremental route of the changed nets (about 20 minutes and 36.7 GB at 12 threads); no whole-block route | . | make eco-release |
| CI | under 20 minutes | 1,026 s (17.1 min) on a clean clone with an empty HOME at commit dfff8f3, on 15 cores shared with an eight-thread flow run (807 s alone at c8e88b2, before the ECO stage's change) | 856 s | .ci/run |

### Release 1.1 ECO

The ECO stage (run records Release 1.1 ECO and Release 1.1 ECO, second
run) works in saved rounds on release 1.0's final database. Round 1
replaces the six changed flops of the core and sample switches, adds the
twelve `a_wait` flops and 20 logic cells from the patched RTL's synthesis,
removes 37 cells that then drive nothing, runs a chain of three buffers
from `u_ctrl.mode_sel` to the new select logic 182 um away, and puts delay
buffers at the 236 hold endpoints under 10 ps at FF. The flops added beside
the `smp_w` pin move the port budgets of the sample clock by about 11 ps,
which round 2 makes up with 193 more delay buffers; a third round runs only
where hold at FF reads under 7 ps, and did not. Every other cell keeps its
place. Each round routes only the nets whose pins changed (incremental
global and detailed route), and no whole-block route follows. Each timing
pass also counts slew and capacitance violations, and the stage stops if
its last round leaves any. The frozen figures: 468 cells added, 37 removed,
none resized or moved, 878 nets rerouted.

### Hand-off views of release 1.1

`make handoff` writes them from a final database into a build folder, and
`make signoff-1.1` writes release 1.1's from the ECO's database into
`build/handoff_eco`. The LEF, the Liberty models and the manifest of
release 1.1 are committed in eco/views/, release 1.0's in views/, and each
sign-off configuration's rebuilt check compares its own. The integration
notes describe their use.

| view | file | read back (release 1.1) |
|---|---|---|
| GDS with fill | duc.gds | the GDS that sign-off's drc and lvs judged |
| abstract LEF | duc.lef (eco/views/) | into OpenROAD beside the final DEF: 247 signal and 2 supply pins agree, obstructions on M1 to M7 |
| Liberty, late and early, each mode at SS and FF | duc_MODE_CORNER.lib, duc_MODE_CORNER_early.lib (eco/views/) | into OpenSTA in a wrapper, against flat timing of the final netlist with SPEF: every figure within 5 ps (worst 4.93 ps, scan_mode at SS) |
| constraints of each mode | duc_func_w.sdc, duc_func_n.sdc, duc_shift.sdc | written by OpenSTA from the mode's constraints, with release 1.1's switch constraints, and the port budgets; not read back on their own |
| pin order | duc_pin_order.tsv, equal to flow/pin_order.tsv | against the final database: 247 pins in order |
| netlists | duc.v, duc_lvs.v (with physical-only cells) | written from the final database; duc.v is the netlist of the read-back's flat timing, duc_lvs.v is not read back |
| parasitics | duc.spef | one SPEF serves SS and FF, since the kit has one set of RC rules; read by the read-back's flat timing |

## Open items

- Release 2.0's eighth pass (run record Release 2.0, eighth pass) has
  SIGNOFF PASS with every own check passed, and its deciding build, whose
  stages before the ECO stage came from an empty build folder and whose
  ECO stage ran whole at 78d5902, gave the same database and SIGNOFF PASS
  against the committed views at 9cb359d, with every own check passed.
  Still to run: `signoff run
  signoff/duc2.toml --release`, which the open pending row
  schedule_envelope stops. Shift timing's hold at FF with `scan_en` free is
  5.5 ps, under the project's 6 ps aim, and clock skew is 79.3 ps against
  80 ps with no skew guard in the skew pass. The hand-off was read by a reviewer
  with no part in it (review cases H1 to H12); H11 (one ID for both
  releases) and H12 (`make -n` runs nested makes) stay open.
- Review case G8 (doc/design_review.rst) stays open in release 1.1, which
  is kept as released: its engine can launch a transform up to about 1,040
  samples before the `TAIL_LIMIT` rule after a push into an empty queue
  (the probe on release 1.1's patched RTL, run by hand, found it in hreset,
  split and counts; the output stayed bit-exact). Release 2.0 has the fix.
- Review case C2: `scan_mode` changes reach the switches' clock gate
  enables without a synchronizer, so a change while a functional clock runs
  can put a short pulse on a root. The integration notes ask the top to
  hold `rst_n` low around every change; it is a rule for the top and is
  not simulated.
- Review cases C5 and C6: the testbench run counts changes a count
  between tied loads and writes 1,651 and a count of 1, and passes in both
  releases (release 1.1's bench list gained counts with the mends of the
  silent-symbol horizon and the reset levels).
- Release 1.1's mends: its patched RTL carries the mends of the
  silent-symbol horizon and of the register file's reset levels and passes
  their tests, but their layout is not finished (section Release 1.1) and
  `make signoff-1.1` has not run at this commit. Release 1.1's signed-off
  layout (commit 6d085be) has both faults.
- Release 1.1 underruns at the uneven 30 kHz splits of mode N with a
  larger carrier above 1,160 subcarriers (the testbench run wide_n), and
  this is not mended. A load holds its two transform macros for half its
  count in sample periods, so two wide loads and four 2,048-point
  transforms need about A + 852 of a symbol's 2,192 samples for a larger
  carrier of A subcarriers, and no load order carries A above about 1,340.
  A mend changes release 1.1's architecture, which an ECO of its layout
  cannot do. Release 2.0's staging store is one mend but needs an eleventh
  macro. The schedule model runs another within release 1.1's ten macros
  (`python3 model/schedule.py --release 1.1 --pair-sharing`; run record
  Release 1.1 pair sharing in the schedule model): while every carrier is
  at 30 kHz in mode N, two 2,048-point symbols share a pair of macros, one
  in each half. It carries every split tried from 1,650 + 0 to 826 + 824
  at 32 placements (least margin 2,171 samples) and 1,272 + 288 and 1,200
  + 450 over 12.75 half subframes with no loss. It exists only in the
  model, and its design review left three cases open (review cases P1 to
  P3): the change into and out of sharing is not defined, a start with
  less than about 3,800 samples of lead is late for many symbols because
  the engine holds a readout, and the rule's text leaves choices that move
  margins. Its RTL and a new layout of release 1.1 are still to do.
- The testbench's twelve runs of release 2.0 take about 52 s, over
  sign-off's advice of 40 s, since counts and wide_n carry the segments of
  the silent-symbol horizon and of the uneven 30 kHz splits.
- The switches' rule for a stopped N clock: it may start again in a reset
  only after eight W periods (Bernau-DUC specification, section Clocks).
  An earlier start can meet the switch's own asynchronous clear inside a
  clock gate's window, as the netlist sweep shows in groups kept outside
  the specification. The rule binds the top's clock generator at power-up.
- The ECO stage takes 52 minutes, not a few: each round's detailed route
  on the routed block, though it reroutes only the changed nets, passes
  over the whole die twice (about 20 minutes and 36.7 GB a round at 12
  threads), and the port budgets' move costs a second round. Routing only
  the regions around the changed nets, and predicting the budgets' move so
  that one round suffices, were not tried.
- One `make signoff` from an empty build folder takes 6 hours 15 minutes
  (run record Release 1.1 from an empty build folder), over the six hours
  that it should: release 1.0's flow to its final database 3 hours 40
  minutes, the ECO stage 68 minutes, finish 8, views, sign-off and own
  checks 79. In that run sign-off found no locked limits beside the clone
  and reported lock as not applicable; lock alone passed in the project's
  checkout.
- The port budgets follow the mean clock arrival of each clock's
  registers, and release 1.1's `a_wait` flops sit at the switches: a top
  that integrates release 1.1 takes its budgets from release 1.1's views
  and constraints.
- Release 1.1 cannot carry the 90 + 10 MHz split (or 45 + 5 MHz in mode
  N) with four transform macros and one bus: two wide loads and the engine
  need at least 4,612 of the 4,384 sample periods of a symbol period. It
  supports splits up to 1,800 + 1,500 subcarriers at any placement, and up
  to 2,100 + 1,200 only when neither carrier crosses bin N/2 (Bernau-DUC
  schedule, section Margins). Release 2.0 carries every NR carrier
  configuration of the requirements at every placement of the model's
  sweep, 90 + 10 MHz and 45 + 5 MHz among them (least margin 258 samples
  in mode W and 299 in mode N, 185 in mode N with the antennas loaded
  differently), and every split of the design's envelope but W 3,200 +
  100, which misses by 2 samples at the start of each half subframe
  (Bernau-DUC release 2.0: staging store, sections Supported splits and NR
  carriers). `make model` fails on it. Row schedule_envelope in
  signoff/pending.
- Sign-off's deck ran on its own sample of the die's windows.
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
| `make ci` | the test command: release 2.0's unit tests and `signoff run signoff/duc2.toml --only lock,design,bench,mutants,coverage` beside release 2.0's flow through placement, then the flow's checks, the floorplan and scan check and `signoff run --early` on the placed database, and release 1.1's unit tests and testbench on its patched RTL; cores from `nproc` |
| `make bench` | every testbench run in Verilator outside `signoff` |
| `make vectors` | regenerates the testbench vectors in tests/cases from the model |
| `make model` | release 2.0's schedule model with the staging store (`model/schedule.py --release 1.1` gives release 1.1's) and the Murphi model of the macro hand-off with ring and copy; fails while a listed split misses |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages to GDS; each reruns only when its inputs' content changes |
| `make signoff` | release 2.0: its flow from synthesis to GDS (each stage reruns only when its inputs' content changes), its hand-off views (`make duc2-handoff`), `signoff run signoff/duc2.toml --record` and the own checks on its final database: clock report with the eleven macro clock pins, scan shift, reset simulation, clock switch simulation, shift timing with `scan_en` free, layout targets, the views' read-back (`make duc2-handoff-check`) |
| `make duc2-handoff`, `make duc2-handoff-check`, `make duc2-handoff-commit` | release 2.0's hand-off views from its final database into build/handoff_duc2, their read-back against the database and flat timing, and the copy of the LEF, the Liberty models, the pin order and the manifest into duc2/views/ |
| `make duc2-synth`, `make duc2-floorplan`, `make duc2-place`, `make duc2-cts`, `make duc2-grt`, `make duc2-route`, `make duc2-final` | release 2.0's flow stages (variant `duc2`) |
| `make duc2-testbench`, `make duc2-testbench-1.1` | the twelve testbench runs on release 2.0's RTL, and on release 1.1's, where wide_w and wide_n must fail |
| `make ctrl-unit` | the control unit tests, with reset_inside_write on release 2.0's register file; `ctrl-levels-bad` requires it to fail on release 1.0's |
| `make model-long` | long runs of the 30 kHz splits of mode N in both releases (Bernau-DUC schedule, section Margins) |
| `make duc2-rtl-ring`, `make duc2-rtl-sched` | release 2.0's unit tests of the ring and of loader and scheduler, each seen to fail on broken copies of the RTL |
| `make signoff-1.1` | release 1.1, as released: release 1.0's flow to GDS, the release 1.1 ECO on its database (`make eco-release`, `make eco-final`), the hand-off views of 1.1, `signoff run signoff/duc_eco.toml --record` and the project's own checks on the ECO's database: clock report, scan shift, reset simulation, clock switch simulation, shift timing with `scan_en` free, layout targets, hand-off read-back |
| `make signoff-1.0` | the same for release 1.0 alone, with signoff/duc.toml on its own database; its clock switch simulation fails on review case C1 |
| `make eco-src`, `make eco-synth`, `make eco-release`, `make eco-final` | the patched sources in build/eco/src, their synthesis, the ECO stage in rounds (each round's database and hold lists are kept, and a later round starts from the last one up to date), finish and GDS of the ECO's variant `eco` |
| `make eco-unit` | the control unit tests on the patched RTL (CI runs them, and the testbench through `signoff run signoff/duc_eco.toml --only lock,design,bench`) |
| `make release-image` | the README's picture from a database (`RELEASE_IMAGE_ODB`) |
| `make handoff` | GDS, abstract LEF, a late and an early Liberty model for each mode and corner, netlist, SPEF, constraints and the pin order; `make handoff-check` reads them back, `make handoff-commit` copies the LEF and the models into views/ (release 1.0) or, with the ECO's variables of the Makefile, into eco/views/ (release 1.1) |

`make -n` is no dry run for `make signoff`, `make ci` and the flow stages:
their recipes call make again on the same shell line as other commands,
and make runs such lines even under -n (review case H12).

Build results go to `build/`, which may be a link to a folder outside the
checkout. Release 1.0's flow took 79 minutes from an empty build folder to
routing and 87 for its ECO stage in the fourth pass, on eight threads with
a peak of 34.5 GB of memory in detailed routing. Release 1.1's ECO stage
took 52 minutes (36.7 GB, detailed routes on 12 threads), finish and GDS 5,
and its sign-off with the views and own checks 55 minutes. One `make
signoff` from an empty build folder took 6 hours 15 minutes (run record
Release 1.1 from an empty build folder). Release 2.0's `make signoff` from an
empty build folder took 3 hours 52 minutes in its third pass: 2 hours 25
minutes to GDS with both detailed routes on 12 threads (33 and 34 minutes,
35.4 GB at the peak), views, sign-off and own checks the rest (run record
Release 2.0, third pass). In its fifth pass it took 4 hours 44 minutes, 3
hours 22 minutes to GDS, with CI and other work beside it (run record
Release 2.0, fifth pass). In its sixth pass the flow took 3 hours 28
minutes to GDS and 9 more to the views, not counting a 37-minute wait
before its detailed route, and its sign-off 72 minutes beside another
sign-off (run record Release 2.0, sixth pass).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification |
| doc/engine.rst | the engine and its exact arithmetic |
| doc/schedule.rst | load order, macro ownership, buffer layouts and margins |
| doc/staging.rst | release 2.0's staging store: admission, bus side, copy, supported splits, hand-off model |
| doc/interface.rst | ports and registers |
| doc/floorplan.rst | outline, macros, pins, power grid and clocking |
| doc/floorplan2.rst | release 2.0's outline, macro row, placement regions and clock tree |
| doc/integration.rst | integration notes |
| doc/verification.rst | the test plan |
| doc/design_review.rst | the design review table |
| runs/index.rst | the run table and the record of each run that decided something |
