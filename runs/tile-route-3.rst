Tile route 3
============

This run rebuilt the tile from synthesis to GDS and its views after the top's
second sign-off, whose level 2 lanes into tiles 3 and 11 missed by up to
16.4 ps, and ran the tile's whole sign-off on it. The scripts and
constraints are those of commit ``293c494``::

    make layout-tile
    make tile-timing TILE_STAGE=6_final TILE_CORNER=ss   # and ff
    make tile-clock
    make signoff-tile

The router ran on 8 threads. From synthesis to GDS, views included, the flow
takes about five minutes, and the whole sign-off 25 minutes.

What the top's sign-off showed
------------------------------

The failing paths were made of the tile's model arcs and 0.2 ps of top wire::

    g_tile[5].u_tile/west_lane_out[308]   clock to output  461 ps
    g_tile[4].u_tile/west_lane_out[308]   pass-through      59 ps
    g_tile[3].u_tile/east_lane_in[308]    setup            370 ps
    slack -15.4 ps (tile 3), -16.4 ps (tile 11)

Inside the tile, the node register took 270 ps from its clock pin to the lane
pin: an SDFHx1 whose QN drove 10 fF (110 ps), an INVx1 with six loads and a
141 ps slew (85 ps), the AO22 of the lane's output mux and the output buffer.
The lane's output delay of 500 ps allowed 362 ps, and it could not be
tighter without squeezing the pass-through arcs that share the pins (input
delay + pass + output delay within the period). The budgets therefore did not
add up for a level 2 lane (design review S7).

Changes
-------

================================  ==========================================
Change                            Reason
================================  ==========================================
max delay 180 ps from register    holds the launch on its own, counted from
clock pins to lane and slot pins  the register's clock pin without latency
hold repair again after the tree  the tree step had read its constraints
balance, with the constraints     before balancing, so the register that
read again                        stands for the mean arrival was stale and
                                  the root operands' lane inputs missed hold
                                  by 17 ps at SS
hold repair of its own on the     detailed routing took up to 8 ps of hold;
global route, 20 ps margin        a 20 ps margin leaves it positive
trunk band padding only above     a band 12.0 ps early was padded to 14.9 ps
half a delay buffer (14.5 ps)     late and pushed the latest flop to 230.2 ps
================================  ==========================================

The first layout with only the lane bound missed the next top by 32 ps on
slot 7, which passes three tiles from tile 7 into tile 3: clock to
``west_slot_out[16]`` had grown from 397 to 481 ps in the slow model, inside
the slot output delay's 572 ps. The slot outputs got the same bound.

Results
-------

================================  ==================  ==================
Item                              Route 2 (6990e29)   Route 3 (293c494)
================================  ==================  ==================
synthesized cells                 24,287              24,587
placed cells                      30,559              34,291
hold buffers                      3,284               6,548
die                               37.152 x 180.900    37.152 x 181.440
SLVT share                        14.7 %              13.0 %
clock at SS (clock report)        194.7 to 219.3 ps   186.8 to 225.6 ps
skew at SS                        24.6 ps             38.8 ps
clock to west_lane_out[308], SS   465 ps              351 ps
clock to west_slot_out[16], SS    412 ps              348 ps
setup SS (sign-off)               +19.8 ps            +3.6 ps
hold at FF (sign-off)             +8.4 ps             +17.6 ps
hold at SS (sign-off)                                 +28.0 ps
router violations                 0                   0
================================  ==================  ==================

The setup slack at SS now binds on the new bound (``west_lane_out[443]``).
The flow's own timing report, which reads one corner and has no clock
reconvergence credit, shows -6.3 ps on slot pass-through paths, whose input
and output delays share one reference register; the sign-off, with that
credit, passes them.
