Runs
====

One row a run that decided something. Figures at SS with ideal clocks
unless the stage says otherwise. Each row names its record in this folder.

==========  ===================  ===============  ========  ==========  ========  =========  =====  =========  ==================================
date        run                  stage reached    WNS (ps)  TNS (ps)    hold (ps) overflow   DRC    area (um2)  record
==========  ===================  ===============  ========  ==========  ========  =========  =====  =========  ==================================
2026-12-24  base, first          global place     -146.0    -5,141.7    -11.5     0          .      44,069     First placement of the full RTL
2026-12-24  keep (accumulators   global place     -281.4    -10,098.1   -11.3     0          .      .          Setup repair at placement, and flat
            kept apart)                                                                                         synthesis kept
2026-12-24  base, setup repair   detailed place   +1.6      0           -9.8      0          .      44,305     Setup repair at placement, and flat
                                                                                                                synthesis kept
==========  ===================  ===============  ========  ==========  ========  =========  =====  =========  ==================================

WNS and TNS are for mode func_w (mode func_n and shift had over 470 ps of
slack in every run). Hold is at FF before any hold repair, since no clock
tree has been built yet. Overflow is that of global routing on the placed
database. No run has reached detailed routing, so no DRC count exists yet.
Area is the synthesized area with the ten macros (33,870 um2 of it).
