Top sign-off with the final power grid
======================================

Run: ``signoff run signoff/ttp_top.toml -j 12 --record`` on commit 4b59cda, after ``make tile top``,
with the tile of the first sign-off (commit 5be5aa9, whose layout the later commits do not
change) and its passing run under ``build/signoff/ttp_tile``. ``make signoff-scripts``,
``make signoff-scripts-faults`` and ``make sim-checks`` then ran on the same build.

Verdict
-------

``SIGNOFF OPEN ttp_top (not signed off): 27 passed; open: equiv, rtl``. The tile's run of the
first sign-off stands (``SIGNOFF PASS``), and the top's levels check accepted it.

Against the first sign-off, the configuration now declares ``core_clk`` and ``axi_clk`` related
and allows the two constant response bits, and the power grid and trunk are those of the record
"top power grid and trunk repeaters". The structure, crossings, IR and DRC failures of the first
run are gone. Equivalence and the RTL comparison still fail on the 48 tile scan inputs, which the
scan stitching rewires to top flops ahead of each tile chain. ``[[inserted]]`` takes only top
ports, so the configuration cannot name a hardened block's scan pins, and the rows stand in
``signoff/pending`` as the command's limit. The scan flush simulation of the routed top with its
tiles stands in for them, and the tile's own equivalence passes.

Correction (record "Closure sign-off of both levels"): the equivalence and RTL misses were not a
limit of the sign-off command. They came from the scan stitching, which drove the tile scan
inputs from top flops where the RTL drives them from top ports. With each tile scan input driven
by its own port through buffers, both checks pass at the top, and the pending rows are gone.

Figures
-------

=====================================  ==================  ==================
Figure                                 First sign-off      This run
=====================================  ==================  ==================
Setup slack, func, SS                  +28.1 ps            +38.0 ps
Hold slack, func, FF                   +3.4 ps             +9.9 ps
Hold slack, func, TT                   +14.4 ps            +18.6 ps
Setup slack, shift, SS                 +1,922 ps           +1,921 ps
Clock latency (mean, SS)               422 ps              463 ps
Clock skew (sign-off)                  32.3 ps             31.5 ps
Port registers from the mean           17.8 ps             14.0 ps
Clock-pin slew, TT                     26.8 ps             24.6 ps
IR drop (worst rail)                   2.39 %              1.80 %
DRC markers judged                     2,822               0
Power (workload run)                   108.6 mW            108.7 mW
Cell area (no fill)                    6,528.6 um2         6,567.3 um2
Coverage, lines / branches             99.8 % / 99.4 %     99.8 % / 99.4 %
Mutants, all / control                 29 of 30 / 18/20    29 of 30 / 18/20
Router violations                      0                   0
=====================================  ==================  ==================

DRC ran on 156 of the die's 780 windows, so a clean result covers those windows. 91,133 markers
lie in 14 rules that stock blocks break too, which sign-off does not judge.

The project's scripts
---------------------

``make signoff-scripts``: 129 items passed, 0 failed. ``make signoff-scripts-faults``: every
planted fault caught. ``make sim-checks``: PASS.

========================================  ============================================
Item                                      Result
========================================  ============================================
Flat timing, func, SS                     setup +31.0 ps, hold +33.6 ps
Flat timing, func, FF                     setup +213.7 ps, hold +9.1 ps
Flat timing, shift, SS and FF             setup +1,921.7 ps, hold +9.1 ps
Into and out of the tiles, func, SS       setup +117.3 and +104.2 ps
Into and out of the tiles, func, FF       hold +57.7 and +33.9 ps
Insertion delay, top, SS                  509.0 ps at a history memory (target 450)
Skew, top, SS / TT / FF                   45.9 / 44.6 / 46.7 ps
Port registers from the mean, top         -10.6 to +15.5 ps at SS, -11.4 to +11.2 ps at FF
Clock slew at TT, every tree pin          tile 39.8 ps, top 51.1 ps
Tile routed utilization                   58.1 %
Channels, die aspect                      12.000 um, 381.888 x 190.944 um
Vt mix, top                               RVT 82.1 %, LVT 11.1 %, SLVT 6.8 %
Leakage at TT, top                        53.1 uW in cells (77 % of it SLVT), 1,858 uW with memories
Scan flush, reset, latency                pass, pass, 8 cycles
========================================  ============================================

Not run: the leakage ECO and flat timing after it, KLayout's DRC outside sign-off, and the
bench on the routed netlists with delays.
