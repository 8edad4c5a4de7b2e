Spares 1
========

This is the development run of the spare stages (specification, Spare
cells) on release 1.2's routed tile and ECO 1's routed top, from commits
``bc5292d`` to ``6ed2d4a``, in the working build folder. It decided the
placement rule of the spares, the sign-off configurations of the spare tile
and the spare top, and the own checks' handling of the spares. Its layouts
are the ones that the release run (release-9) built again to the same DEFs.

Placement and tie routing
-------------------------

Each cluster's cells first took the free site nearest their grid point.
The router then left violations at tie pins that it could not reach: an M2
wire of a routed net over the pin's only access tracks, or the line-end
spacing to the cell's own M2 (SP7 in the review table). The placement was
changed to pass over such sites, widening its search from 3 to 4.5 to 6 um,
and to run again with the spares kept off each place where the router left
a violation, for up to six rounds:

=======  ==============================  ==============================
Level    Router violations by round      Farthest cell from grid point
=======  ==============================  ==============================
tile     21, 8, 1, 0                     7.70 um
top      4, 0                            2.86 um
=======  ==============================  ==============================

The spare tile's DEF (``7158a7ad``) keeps all 31,991 nets of release 1.2's
tile, its pins, special nets and vias identical; it adds 24 tie nets and
360 cells, and the fill went from 26,064 to 25,871 cells. The spare top's
DEF (``87a9bbf1``) keeps its 25,499 nets, adds 36 tie nets and 540 cells,
and the fill went from 104,257 to 104,423 cells.

Failures on the way
-------------------

- The first sign-off of the spare tile (2,116 s at four jobs) failed its
  frozen check: the clock tree item counted the 24 spare flops as added
  registers (SP1). The flops were listed under ``except`` with the reason,
  and the frozen check, run again alone, passed 19 of 19 with 336 cells
  added, none removed, resized or moved, and 24 nets rerouted. The except
  list leaves the flops out of ``cells_added`` too, so the goals ask for
  336 in the tile and 504 in the top (SP6). The goals and record checks of
  that run were left for the release run.
- The spare top's first GDS merged release 1.2's tile: the rule that copies
  the tile's abstract and GDS into its top-use views named release 1.2's
  folder (SP5, fixed in ``022b854``). The spare top's DEF did not change.

Checks
------

Figures of the own checks on the development layouts, all of which the
release run repeated:

- Spare check: tile PASS, 24 clusters of 15, 360 cells of 32.89 um2 in
  all, 1.24 % of the 29,032 placed cells, worst tile cell 16.93 um from a
  cluster's centre (limit 19 um); top PASS, 36 clusters of 15, 540 cells of
  49.34 um2, worst north-band cell 27.00 um and south-band cell 24.28 um
  from a cluster in its band (limit 40 um); no spare in a channel and none
  in SLVT.
- SLVT share: tile 17.2 % (release 1.3: 17.4 %), top 0.8 % (0.9 %).
- Clock reports: tile 180.5 to 223.2 ps, skew 42.7 ps; top at SS 452.7 ps,
  skew 88.3 ps, TT 346.7 and 65.4 ps, FF 289.2 and 53.3 ps, all as
  release 1.3.
- Input arrivals of the spare top: 79.7, 54.1, 20.3 and 39.2 ps against
  50, 35, 10 and 30 ps.
- Model comparison: 108 model pairs within 1 ps, largest difference
  0.670 ps (SS, ``west_lane_out[95]``, clock to output, cell rise).
- Spare lists: the tile's 24 clusters each name a chain hop on one clock
  leaf among 4,141 such hops, the farthest 3.541 um from its cluster; the
  top's 36 among 790, the farthest 14.945 um.

Each check was seen to fail on a bad input:

====================================  ==========================================
Check                                 Bad input that failed it
====================================  ==========================================
scan shift simulation, tile and top   one spare input cut from its tie net
floorplan check                       the same
tile and top clock reports            the same (a copy of the DEF as clock DEF)
spare check                           a cut input; a spare moved off its
                                      cluster; a spare of another master; an
                                      SLVT spare; a spare in a channel
model comparison                      one hold value moved by 2 ps; SS
                                      against FF; a line it cannot parse
spare list read-back                  a wrong location; a hop reversed
merged tile check                     release 1.2's top against the spare tile
                                      (on release-9's layouts)
====================================  ==========================================
