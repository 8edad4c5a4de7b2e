Flow timing 1
=============

The flow's own timing reports read the tile's pass-through paths about 30 ps
worse than the sign-off, so repair worked on paths that the sign-off passes.
This record finds the cause on one path of the routed tile of run
tile-route-3 (flow ``293c494``) and sets the flow's final slack beside the
sign-off's for the layouts of this release.

One path in both timers
-----------------------

Both timers read the same layout, the sign-off's extracted parasitics at SS
(``parasitics/SS.spef``), the tile's constraints in func and one corner, with
propagated clocks. The path is the lane pass-through from
``west_lane_in[335]`` to ``east_lane_out[335]``, whose input and output
delays both count from the register that ``at_mean_arrival`` picks
(``u_lines.g_stage[15].u_stage.q[104]``):

==================================  ===================  ===================
Point                               Router's timer (ps)  Sign-off's (ps)
==================================  ===================  ===================
reference register, launch          220.78               220.81
data at ``east_lane_out[335]``      539.60               539.63
reference register, capture         1072.85              1109.81
clock reconvergence pessimism       0.00                 0.00
required time                       545.85               582.81
slack                               6.25                 43.18
==================================  ===================  ===================

The data side agrees to 0.03 ps. For the capture, the router's timer takes
the reference register's early arrival (889 ps plus the tree at the 0.95
derate), the sign-off's timer its late arrival, the same as at launch. The
two clock paths are one and the same, so the sign-off's figure is the one
without pessimism, and neither timer reports it as clock reconvergence
pessimism. Both timers hold the same settings that bear on this
(``sta_crpr_enabled`` 1, ``sta_crpr_mode`` same_pin, the same derates and
uncertainty, one corner loaded), and the router's timer cannot read the
sign-off's database, so there is no setting to give it. The flow keeps its
own reports. They are pessimistic by up to 37 ps on paths between two ports
that both count from the reference register, and by less on a path from a
port to a register. Paths between registers agree.

The flow's final slack beside the sign-off's
--------------------------------------------

The flow's figures come from its own final timing report (``make tile-timing``
and ``make top-timing`` with ``TILE_STAGE`` or ``TOP_STAGE`` 6_final, one corner
a session, extracted). The sign-off's come from the tile's whole run in the
release run release-2, whose tile is identical to run tile-route-3's, and for
the top from a run of the sign-off's timing checks (``--only timing``) on the
top with four pairs of channel straps, the layout of release-3. Slack in ps:

Setup at SS, setup at FF and hold at FF, each as flow / sign-off:

=====  =====  =================  =================  ===============
Level  Mode   Setup SS           Setup FF           Hold FF
=====  =====  =================  =================  ===============
tile   func   -6.3 / +3.6        +47.1 / +69.6      +18.3 / +17.6
tile   shift  +3.2 / +3.6        +75.2 / +74.3      +18.3 / +17.6
top    func   +6.1 / +10.1       +213.4 / +214.1    +14.5 / +16.6
top    shift  +869.7 / +871.3    +876.5 / +877.3    +14.5 / +16.6
=====  =====  =================  =================  ===============

The flow's worst tile path is a slot pass-through between two ports, which
the sign-off's timer reads 10 ps better. The top's worst paths run from
registers to tile pins, and there the two timers differ by 4 ps at SS. The
hold figures agree within 2 ps.
