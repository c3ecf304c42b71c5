Top power grid and trunk repeaters
==================================

Runs: ``signoff run signoff/ttp_top.toml --only power,ir`` and ``--only grid,routing,power,ir,drc,lvs``
on tops built with ``make top`` from the working tree after commit 5be5aa9, and ``make
checks-clocks`` on a top built in a separate folder. The grid and trunk changes became commit
4b59cda.

The first sign-off of the top failed IR and DRC on its power grid. The band's M6 straps and the
tiles' M6 supply pins were joined to the M9 mesh by via stacks from M6 straight to M9. Where a
1.6 um M9 strap crosses a 0.288 um M6 strap, the stack's M7 landing is 1.576 um wide, over M7's
0.64 um limit (234 markers), and its V6 cuts stood 34 nm apart, under the 45 nm rule (2,588
markers). The weight memories at the east end saw 2.03% (VDD) and 2.39% (VSS) of drop.

=============================================  ===============  ===============  ===============
Grid                                           IR drop VDD      IR drop VSS      DRC markers
=============================================  ===============  ===============  ===============
M6 to M9 stacks, mesh at 20 um (first pass)    2.034 %          2.393 %          2,822
Mesh at 10 um, memory M5 straps at 2.7 um      8.26 %           8.29 %           not run
M7 straps, one via array per layer step        1.62 %           1.80 %           0
=============================================  ===============  ===============  ===============

The second row was a trial of a denser M8 and M9 mesh with twice the memory straps. It made the
drop four times worse at the same weight memory and was dropped without a closer look. The third
is the committed grid: M7 straps of 0.544 um on a 10 um pitch over the band and over each tile,
M8 straps over the tiles as well, and every layer from M6 up joined only to the next, with V6
arrays at a cut pitch of 0.078 um and V7 and V8 arrays at 0.114 um. The M7 straps take about a
tenth of the M7 tracks over a tile, and the top still routes with no overflow and no router
violation. DRC ran on 156 of the die's 780 windows.

The clock report also found two trunk pins over the 60 ps slew limit at TT: the ends of the 95 um
H-tree wires from the die centre to the half nodes, 66.6 ps, which had no repeater at the flow's
150 um repeater distance. At 80 um, each of those wires and the trunk get one more repeater.

===========================================  ==============  ==============
Clock figure at SS (TT for slew)             150 um          80 um
===========================================  ==============  ==============
Pin to column tap                            198 to 200 ps   239 to 241 ps
Latest arrival at a register or memory       468 ps          509 ps
Skew, block-wide                             47.8 ps         45.9 ps
Port registers from the mean                 -13.9 to +17.9  -10.6 to +15.5
Worst slew at a tree pin, TT                 66.6 ps         51.1 ps
===========================================  ==============  ==============

The repeaters cost the insertion-delay target of 450 ps and the tap target of 200 ps, which were
already missed or at their edge, and keep every limit. The power figure of the grid run
(92.0 mW) is below the first sign-off's 108.6 mW; the runs used the same workload, and the cause
was not looked into.
