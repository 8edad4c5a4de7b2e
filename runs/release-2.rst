Release 2
=========

This was the first try at release 1.0: ``make signoff`` from a clean clone of
commit ``67a7315`` with an empty build folder, with ``SIGNOFF_ARGS=--record``
so that the whole sign-off runs renew ``runs/signoff.csv``::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    SIGNOFF_ARGS=--record make signoff

The run started at 06:04:52 on 15 cores, the first 18 minutes beside a CI run
of the same commit (``.ci/run``, 4 passed in 1,106 s). It was stopped during
the top's sign-off, after its failures were known, because their fixes change
the top's layout.

======================  ========  =======  ==========================================
Step                    Result    Time     Notes
======================  ========  =======  ==========================================
layout-tile             pass      1,340 s  DEF identical to run tile-route-3's
signoff-tile            PASS      1,307 s  27 checks; figures as in run tile-route-3
layout-top              pass      156 s    DEF identical to run top-route-4's
signoff-top             stopped   (about   26 groups reported, 3 failed (below);
                                  30 min)  drc and the own checks after it not run
======================  ========  =======  ==========================================

The top's sign-off reported::

    FAIL  equiv        5 of 6 items passed, 155 s
            fail macros: 16 of 15920 macro inputs differ from the synthesised
            netlist: g_tile[9].u_tile/scan_in[1], g_tile[8].u_tile/scan_in[1], ...
    FAIL  rtl          4 of 6 items passed, 480 s
            error registers: 37 of 955 registers' next states are undecided,
            with differences elsewhere: u_config.cfg_we, u_metrics.metrics[0], ...
            fail macros: 16 of 15920 macro inputs differ from the RTL: ...
    FAIL  ir           1 of 2 items passed, 704 s
            fail drop/VSS: 2.6424 % (at most 2.5), 18.5 mV at rebuffer6949
            (350.892, 127.44)

The first two come from the new scan order (design review S8). Each tile's
``scan_in[1]`` is now driven by the last flop of the top's share, not by the
tile's own ``scan_out[0]`` as in the RTL, and the comparison takes the tiles'
inputs as points to compare. The configuration's ``[[inserted]]`` table names
ports of the top only (``g_tile*/scan_in*`` there matched no port), so the
tiles' scan inputs are now held at 0 for the comparison, as ``scan_en`` is.
They feed only the scan flops' SI pins, which ``scan_en`` low ignores. With
that, the equivalence check passes 6 of 6 on the next layout; the registers
that the proof had left undecided were those behind the differing inputs.

The drop of 2.64 % on VSS lies in the channel between tiles 7 and 8, where
run top-route-3 had already measured 2.46 %. Its rows are fed only by the
pairs of M3 straps down the channel's middle, which carry the current to the
bands. The new layout placed more repair buffers in that channel. A fourth
pair of straps in every channel brought the worst drop to 2.23 % on the next
layout of the top, with setup at SS +10.1 ps and hold at FF +16.6 ps at
sign-off (timing and drop checks only). The release run is repeated on those
fixes as run release-3.
