Top clock tree and routing, first full pass
===========================================

Run: ``make top`` on commit 880963d with the routed tile of commit f6b4a21 as a hardened block,
6 threads. The same commit built from a clean checkout (``make signoff``) gave the same figures.

The clock tree is the plan's: a trunk from the mid-west pin to the die centre and a two-level
H-tree to one tap per column, then four branches at each tap (two tiles, an ungated register root
and the column's copies of the clock gates). The tree builder works only below the column roots.
The branches were balanced with 151 delay buffers at the slow corner, each tile to its model's
insertion delay, and ``axi_clk`` got a 250 ps root delay.

=========================================  ================  ================
Item                                       After clock tree  Routed, extracted
=========================================  ================  ================
Setup WNS, SS                              +31.0 ps          +18.3 ps
Hold, SS                                   +19.6 ps          +33.3 ps
Setup WNS, FF                              +205.4 ps         +209.8 ps
Hold, FF                                   +0.7 ps           +8.6 ps
Pin to column tap, SS                      206 ps            198 to 200 ps
Top registers, SS (min, mean, max)         412, 425, 439 ps  395, 411, 429 ps
SRAM clock pins, SS (mean)                 438 ps            425 ps
Latest tile register, SS                   479 ps            468 ps
Register spread, SS                        34.8 ps           41.9 ps
Port registers from the mean, SS           -10.7 to +14.1    -13.9 to +17.9 ps
Global route overflow                      n/a               0
Router DRC                                 n/a               0
Cells and taps (no fill, no macros)        n/a               52,504, 6,629 um2
=========================================  ================  ================

Report lines::

    clock: slow  core_clk   6684 pins  min  395.4  mean  411.4  max  429.3  spread   33.9
    clock: slow  memories     14 pins  min  415.0  mean  425.0  max  437.3  spread   22.3
    clock: slow  tile insertion from the model 164.5 to 165.3, latest late arrival 468.1
    clock: slow  pin to column tap 198.2 to 199.6
    final: slow setup WNS 18.3 ps, TNS 0.0 ps, worst hold 33.3 ps, hold TNS 0.0 ps
    final: fast setup WNS 209.8 ps, TNS 0.0 ps, worst hold 8.6 ps, hold TNS 0.0 ps

Fixes that the first runs needed: the two weight macros abutted and left one M4 spacing error, so
they now stand 1.1 µm apart; the band's M6 straps ended on the tile edge (14 spacing errors), so
the tiles get a 0.5 µm grid halo; every input now gets a port buffer that repair keeps, because
inputs without one failed sign-off's electrical check; the scan-out inverters were renamed, as
in the tile. The smaller tile of the first full pass left column 3 too narrow for its four
macros, so the die is 1.44 µm wider than four tiles and their channels need.

The flow frees ``scan_en`` after the tree so that shift paths get hold repair, and takes its setup
to the flops out of the flow's timing with a false path that the flow script alone sets, because
the functional period cannot be met there and the shift mode's SDC times it. Sign-off reads the
committed SDCs, which set no such exception.

Weak points: the balancing uses placement estimates, and after extraction ``axi_clk`` arrives
8 ps (SS) to 25 ps (FF) earlier than the ``core_clk`` registers. Fast-corner hold is thin on a
shift path behind the ``axi_clk`` delay chain (+3.4 ps in an early sign-off run). The view
sessions, whose SDC has no driving cell, show -6.2 ps (TT) and -4.0 ps (FF) of hold on input
ports that sign-off, with the driving cell, passes.
