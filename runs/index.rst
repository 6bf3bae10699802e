Runs
====

One row a run that decided something. Figures at SS with ideal clocks
unless the stage says otherwise. Each row names its record in this folder.

==========  ===================  ===============  ========  ==========  =========  =========  =====  ==========  ====================================
date        run                  stage reached    WNS (ps)  TNS (ps)    hold (ps)  overflow   DRC    area (um2)  record
==========  ===================  ===============  ========  ==========  =========  =========  =====  ==========  ====================================
2026-12-24  base, first          global place     -146.0    -5,141.7    -11.5      0          .      44,069      First placement of the full RTL
2026-12-24  keep (accumulators   global place     -281.4    -10,098.1   -11.3      0          .      .           Setup repair at placement, and flat
            kept apart)                                                                                          synthesis kept
2026-12-24  base, setup repair   detailed place   +1.6      0           -9.8       0          .      44,305      Setup repair at placement, and flat
                                                                                                                 synthesis kept
2026-12-25  base, stock tree     clock tree       -6.3      -41.1       -40.9      .          .      .           Clock tree: switches held in place,
                                                                                                                 port nets unbuffered, roots balanced
2026-12-25  e1 to e5 (tree       clock tree       .         .           .          .          .      .           Clock tree: switches held in place,
            alone)                                                                                               port nets unbuffered, roots balanced
2026-12-25  base, tree e3        detailed route   -33.6     .           +8.7       0          .      .           First detailed route: macro pins off
            settings             (stopped)                                                                       the M4 tracks
2026-12-25  base, macros on      GDS, sign-off    +7.7      0           -8.0       0          0      46,006      First full pass to GDS and the whole
            M4 tracks                                                                                            sign-off
2026-12-25  base, hand-off       hand-off views   .         .           .          .          .      .           Hand-off views of the first routed
            views                                                                                                database and their read-back
2026-12-25  clk1 to clk11, v2d   clock tree       .         .           .          .          .      .           Designed clock tree
            (tree alone)
2026-12-25  v2, designed tree    GDS, sign-off    -3.2      -3.2        -22.1      0          0      .           Second full pass: new RTL, designed
                                                                                                                 clock tree
2026-12-25  base, clean make     GDS, sign-off    +2.9      0           +5.2       0          0      .           Third full pass: clean make signoff
            signoff                                                                                              with the clock and hold ECO
2026-12-25  base, second run     GDS, sign-off    +1.8      0           +5.4       0          0      .           Third full pass: clean make signoff
            from clock stage                                                                                     with the clock and hold ECO
2026-12-26  second run's         hand-off views   .         .           .          .          .      .           Hand-off models against flat timing
            database, models
            written again
2026-12-26  base, clean make     GDS, sign-off    +14.9     0           +4.8       0          0      .           Fourth full pass: whole-block route
            route and signoff                                                                                    after the hold ECO
2026-12-26  eco, ECO on the      GDS, sign-off    +7.2      0           +6.0       0          0      .           Release 1.1 ECO: the clock switches'
            fourth pass                                                                                          reset and hold at FF
2026-12-26  eco, second run      GDS, sign-off    +14.9     0           +8.9       0          0      .           Release 1.1 ECO, second run: the
            (buffer chain,                                                                                       select path's wire and the hold
            hold aim 10 ps)                                                                                      margin
2026-12-27  base and eco, one    GDS, sign-off    +14.9     0           +8.9       0          0      .           Release 1.1 from an empty build
            make signoff from                                                                                    folder: one make signoff
            an empty build
            folder
2026-12-27  duc2, first full     GDS, sign-off    -60.8     -456.8      -0.9       0          0      49,302      Release 2.0, first full pass
            pass (ECO stage
            reports only)
2026-12-27  duc2, second pass    ECO stage        +2.7      0           +6.4       0          0      .           Release 2.0, second pass
            (bound 2,042, read   (flow's timing)
            data to the band)
2026-12-27  duc2, third pass     GDS, sign-off    +3.1      0           +5.4       0          0      .           Release 2.0, third pass
            (G8 fixed, one
            make signoff from
            an empty build
            folder)
2026-12-27  duc2, fourth pass    ECO stage,       +3.1      0           +7.3       0          0      .           Release 2.0, fourth pass
            (hold pass, views    views
            committed)
2026-12-28  duc2, fifth pass     GDS, sign-off    -33.1     -62.7       +7.0       0          0      .           Release 2.0, fifth pass
            (mends of the
            horizon and reset
            levels, one make
            signoff from an
            empty build folder)
2026-12-28  duc2, fifth pass's   ECO by hand,     +4.7      0           +7.0       0          0      .           Release 2.0, fifth pass
            ECO database, skew   sign-off timing
            pass on a copy
2026-12-29  duc2, sixth pass     GDS, sign-off    +5.1      0           +7.0       0          0 (5)  .           Release 2.0, sixth pass
            (skew pass; views
            build, then the
            deciding run from
            an empty build
            folder)
2026-12-29  duc2, seventh pass   GDS, sign-off    +4.9      0           +7.0       0          0(41)  .           Release 2.0, seventh pass
            (find, reroute and
            verify passes by
            hand on the sixth
            pass's database)
2026-12-30  duc2, eighth pass    GDS, sign-off    +5.1      0           +6.9       0          0      .           Release 2.0, eighth pass
            (reroute pass with
            no net held, by
            hand on the sixth
            pass's database;
            SIGNOFF PASS)
2026-12-30  duc2, eighth pass,   GDS, sign-off    +5.1      0           +6.9       0          0      .           Release 2.0, eighth pass
            deciding build
            (ECO stage whole
            at 78d5902; same
            database; SIGNOFF
            PASS)
2026-12-31  base, rebuilt on a   GDS              +14.9     0           +4.8       0          0      .           Release 1.0 rebuilt on a new machine,
            new machine (1.1's                                                                                   as the base of release 1.1's mends
            mends not laid out)
2026-12-31  release 1.1 pair     schedule model   .         .           .          .          .      .           Release 1.1 pair sharing in the
            sharing (model                                                                                       schedule model
            only)
==========  ===================  ===============  ========  ==========  =========  =========  =====  ==========  ====================================

WNS and TNS are for mode func_w (mode func_n and shift had over 470 ps of
slack in every run before the clock tree). Up to placement, hold is at FF
before any hold repair. From the clock tree on, WNS, TNS and hold are the
flow's own figures on placement estimates after repair, and for the rows
that reach sign-off they are sign-off's on extracted parasitics (worst of
every mode at SS, TT and FF; in the first of them the hold figure leaves out
the mode N switch path that its run record describes). Overflow is that of global routing. DRC is the router's
count after detailed routing (sign-off's deck judged no class beyond a stock
block's), with sign-off's count of the released wires in parentheses where
it differs. Area is the synthesized area with the ten macros (33,870 um2 of
it) up to placement, and the flow's design area at the end.

The RTL was frozen at commit 08b845f at the first full pass (record First
full pass to GDS and the whole sign-off). It changed before the second pass
for reasons from the design review and the RTL check (commits 30b3b48,
9e67611, 59c1c64 and 983de57).
