Release 4
=========

This was the first try at release 1.1: ``make signoff`` from a clean clone of
commit ``58c0b66`` with an empty build folder and ``SIGNOFF_ARGS=--record``.
It started at 14:05:51 on 15 cores and was stopped 21 minutes in, once the
tile's sign-off had failed, because the fix changes the tile's layout.

======================  ========  =======  ==========================================
Step                    Result    Time     Notes
======================  ========  =======  ==========================================
layout-tile             pass      558 s    DEF and views identical to trial c4's
                                           (run hold-1)
signoff-tile            FAIL      566 s    18 passed; 8 failed on one fault (below)
layout-top              pass      84 s     on the failed tile's views
signoff-top             stopped            not judged
======================  ========  =======  ==========================================

The tile's sign-off reported::

    FAIL  parasitics   0 of 3 items passed, 66 s
            fail SS: 2 of 31612 loaded nets have no or partial parasitics
            (unrouted or open?): feedthrough_1_out, feedthrough_2_out
    ERROR power        0 of 1 items passed, 51 s
            error run: yosys exited with 1: .../layout/final.v:133271: ERROR:
            Failed to detect width for identifier \feedthrough_1_out!

gatesim, equiv, rtl, structure, crossings and ir failed on the same line.
The slot feedthroughs' second buffer and the net it drives were both named
``feedthrough_1_out``, so the routed netlist drove ``east_slot_out[0]``
through ``assign east_slot_out[0] = feedthrough_1_out;``, an instance name.
The trial's quick checks (electrical, routing, placement) had not read the
netlist. Commit ``742ad6f`` names the nets ``*_middle`` and ``*_output``; a
trial tile then passed structure, equiv, crossings, electrical and
parasitics.
