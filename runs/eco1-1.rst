ECO 1, first layouts
====================

These runs built functional ECO 1 on the frozen routed top of release 1.2 and
judged each try with the ECO's sign-off configuration. The frozen top and tile
are those of release 1.2 (DEF checksums ``5dbb58b0`` and ``e1226f89``). Every
try ran the ECO's stages (cone list, insertion, repair, final report and GDS)
in about a minute on 8 threads. The first tries used a patched RTL written for
the flow alone, with the same decoder, code stages and map as the RTL patch
that followed (``175fd0a``); the tries from ``063d58e`` on used the RTL patch.

Names of the new registers
--------------------------

The first try (sign-off run ``eco1-a``) passed equivalence, structure, the
frozen check and setup and hold, but failed parasitics::

    FAIL  parasitics   0 of 3 items passed
      fail SS: 57 of 24484 loaded nets have no or partial parasitics
      (unrouted or open?): _00836_, clknet_leaf_19_clk, clknet_leaf_20_clk,
      clknet_leaf_25_clk, eco1_net_10 and 52 more

The router's own wiring check found no fault. The new registers had been made
under their names from the synthesized netlist, ``gray_stage[1]$_DFF_P_``,
where the database writes the bus brackets of every other name escaped
(``valid\[12\]$_DFF_P_``), so the sign-off's reader of the DEF took the bare
brackets as a bus bit and lost the pins on those nets. The insertion script
now escapes the brackets of every name that it makes or looks up, and the next
try passed parasitics.

Clock of the new flops
----------------------

The whole sign-off of the next try (run ``eco1-full``, commit ``fe82725``'s
stages) gave every check but the record, which needs ``--record``, with
setup +23.8 ps at SS against +57.6 ps on the frozen top. The worst path was
the internal reset into tile 0. The new flops had been hung on the clock net
of their nearest ungated register, and 17 of them joined the valid pipeline's
leaf: its BUFx8 drove 38 sinks with a 60 ps slew, 20 ps later than before, and
the internal reset register on that leaf launched later by as much. The
insertion now copies the leaf buffer of each group of new flops, feeds the
copy from the same branch and places it among them, so the existing sinks keep
their clock (three copies: 14, 2 and 4 flops).

Cone inputs behind the hold buffers
-----------------------------------

The routed top delays every tile output into its output register with hold
buffers. The insertion takes a cone input that an existing register reads
through repeaters at the net where the nearest such register reads it. A try
that took every cone input at its source instead (same cone list and repair)
shows what that rule saves:

==========================  ==================  ==================
Router's figures            Taps at the source  Taps behind the
                                                hold buffers
==========================  ==================  ==================
first extraction, setup     -274.4 ps           +29.8 ps
first extraction, hold      -2.9 ps             -3.1 ps
buffers from repair         360                 101
hold buffers                117                 22
cells added                 775                 421
==========================  ==================  ==================

Both tries hung the new flops on existing leaves. Review row E6 records the
rule.

Before and after
----------------

Sign-off figures of the ECO's top (SS setup, FF hold), from the runs
``eco1-full`` (new flops on existing leaves) and ``eco1-c`` (copies of the
leaf buffers, commit ``ba67084``), against the frozen top of release 1.2
(release-7):

==========================  =============  =============  =============
Figure                      Frozen top     New flops on   Copied leaf
                                           existing       buffers
                                           leaves
==========================  =============  =============  =============
setup, func SS              +57.6 ps       +23.8 ps       +33.2 ps
hold, func FF               +6.1 ps        +8.0 ps        +7.8 ps
cells added                 none           421            399
placed cells                10,569         10,990         10,968
power at TT                 454.4 mW       454.6 mW       454.6 mW
router's hold buffers       none           22             7
==========================  =============  =============  =============

The worst path of ``eco1-c`` is still the internal reset into tile 0, at
+33.2 ps against +73.1 ps on the frozen top. Timed in the router on both
layouts, its launch clock is 9 ps later (the two copies load the branch
above the valid leaf) and the internal reset register's output 22.6 ps
slower, because the code register's reset logic reads it there directly and
adds three gate inputs and their wire to a net of two loads. The register's
other load is the head of the top's own buffered reset tree; taking the new
gates from the nearest net of that tree would leave the output's load as it
was. That change was not made, since the release run had started on these
stages. All checks of ``eco1-c`` that ran passed (frozen, equivalence,
structure, parasitics, slack, clocks, electrical, placement, routing, power,
SDC and constraints); DRC, LVS, IR, mutants and the bench ran on
``eco1-full`` and passed.
