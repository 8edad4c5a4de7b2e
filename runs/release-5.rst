Release 5
=========

The second try at release 1.1, ``make signoff`` from a clean clone of commit
``742ad6f`` with ``SIGNOFF_ARGS=--record``, started at 14:32:45 and was
stopped 66 minutes in, during the top's sign-off, once its slack check had
failed. The tile signed off.

======================  ========  =======  ==========================================
Step                    Result    Time     Notes
======================  ========  =======  ==========================================
layout-tile             pass      670 s
signoff-tile            PASS      774 s    26 checks; setup +7.7 ps SS, hold +5.4
                                           ps FF, 28.0 mW, 28,672 placed cells
layout-top              pass      108 s
signoff-top             stopped            24 groups passed, slack failed (below),
                                           drc not finished
======================  ========  =======  ==========================================

The top's sign-off reported::

    FAIL  slack        41 of 42 items passed, 113 s
            fail setup/func/SS: -0.010483 ns (at least 0), eq_cfg to
            g_input[0].u_slice.u_data.u_gate.u_cell/ENA; 1 of 6702 endpoints
            miss, by 0.01048 ns in all

The path runs from ``eq_cfg`` along the broadcast to the clock gate of the
westmost input slice. The sign-off's timer launches it at 826.4 ps, 355 ps
after the reference register's late clock (471.4 ps); the router's timer at
815.4 ps, from 460.4 ps, and read the same path at -2.2 ps, so its repair
left it. Against release 1.0 the slice's clock gate gets its clock 17.7 ps
earlier in the new top's tree (1234.2 against 1251.9 ps in the router),
which took the path's 26.6 ps of release 1.0.

Three trial tops on this run's tile, each judged by the sign-off's slack
check:

===============================================  ========  ========  ======
Change                                           Router    Sign-off  Cells
===============================================  ========  ========  ======
routed repair aims setup 15 ps past zero (t1)    +11.7 ps  -2.4 ps   11,461
routed repair aims setup 25 ps past zero (t2)    +21.0 ps  -1.4 ps   11,469
t1, and the top's repairs launch ``eq_*`` 15 ps  +40.0 ps  +40.0 ps  10,669
later from the tree on (t3)                                setup,
                                                           +9.4 ps
                                                           hold
===============================================  ========  ========  ======

Commit ``7d68b78`` takes t3's settings.
