Top route 4
===========

This run rebuilt the top on the tile's new views: position models in both
modes, written with the top's constant inputs held, and combined under a
condition on ``scan_en`` (run tile-models-1). It also moved the top's share of
each scan chain between its tile's two chains (design review S8) and fixed
both outlines. It took three layouts, each about five minutes from the
netlist to GDS on 8 threads::

    make tile-top-views
    make layout-top
    make top-timing TOP_STAGE=6_final TOP_CORNER=ss
    make top-clock scan-sim-top flat-timing
    signoff run signoff/mlse_top.toml --only timing -j 4 --out build/signoff-top-timing

Layouts
-------

=====  =============================================  ===========================================
Run    Change                                         Result
=====  =============================================  ===========================================
t1     combined views in the flow, new scan order     flow's func setup -56.4 ps at SS on the
                                                      configuration broadcast into tile 14;
                                                      placement read -407 ps on paths that
                                                      only shift has (below)
t2     the flow reads the func views                  setup -390.7 ps gone at placement
                                                      (+43.9 ps); the router left two shorts on
                                                      M2 between stacked OA332x2 gates in the
                                                      middle of the north band, and the final
                                                      report stopped on them (RCX-0577)
t3     the top's synthesis and repair bar the 3-3     router 0 violations; flow's func setup
       complex gates                                  +29.2 ps at SS, hold +13.9 ps at FF
=====  =============================================  ===========================================

The flow leaves ``scan_en`` free, so that shift paths get hold repair. With
the combined views, the arcs that only shift has (lanes into registers whose
clock gates never open in func at that position) were timed at the func
period. The worst was a level 3 lane from tile 11 through ten tiles into tile
0, at -320.8 ps, which no repair can mend, and repair left the configuration
broadcast short. The flow now reads the func views, which equal the combined
views with ``scan_en`` low. The sign-off and the flat comparison read the
combined views.

The shorts of t2 sat at x 354 um, y 193 um, where two OA332x2 gates stood
one above the other among the state-metric logic. The padding of one site
beside each 3-3 gate (run top-route-3) keeps them apart only sideways. It was
the third time the router left a short on the pins of such a gate there, so
the top's synthesis and its repair no longer use them. The top's netlist went
from 2,773 to 2,745 cells, with the same 955 flops.

Results of t3
-------------

=================================  ==============  ===============
Figure                             Flow's report   Sign-off
=================================  ==============  ===============
func setup at SS                   +29.2 ps        +41.4 ps
func setup at FF                   +203.2 ps       +224.6 ps
func hold at SS                    +48.3 ps        +47.0 ps
func hold at FF                    +13.9 ps        +14.9 ps
shift setup at SS                  +838.9 ps       +839.8 ps
shift setup at FF                  +859.2 ps       +863.7 ps
=================================  ==============  ===============

The router left no violation. The clock reaches every flop, tile registers
included, after 454.5 ps at most, with 82.6 ps of skew at SS (own script).
The 16 chains hold 4,523 or 4,524 flops, and each shifted in simulation
(35 checks pass).

The sign-off column is the timing group of the sign-off (``--only timing``,
8 checks pass). The flow's own report is pessimistic on paths whose budgets
count from the reference register (run flow-timing-1). Each chain now runs
from ``scan_in[i]`` through tile ``i``'s first chain, 59 or 60 top flops and
the tile's second chain. The top's share of the chains takes 9,534 um of
wiring between neighbours in all.

Flat against the tile models, both modes, SS and FF: every class within
8.7 ps, no pin timed in one view only, and the model optimistic by up to
7.8 ps (run tile-models-1). The first release run (release-2) rebuilt this
layout and stopped in its sign-off on the equivalence of the rewired scan
inputs and on VSS drop, and the release layout (release-3) adds a fourth pair
of straps in every channel.
