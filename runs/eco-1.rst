Leakage ECO, first working runs
===============================

Runs: ``eco/leakage.tcl`` through ``eco/eco.mk`` at 4 threads on the closed, routed databases of
the closure build (the layout of record "Closure sign-off of both levels"), followed by partial
sign-off runs of the ECO configurations with their own output folders, and the project's scripts
on the ECO build (``make eco-checks``). These are working runs: the ECO has no clean sign-off run
yet.

Tile
----

The tile keeps 825 cells (clock network 126, ``scan_en`` tree 144, port registers 146, port buffers
153, port logic 256). Of 238 LVT and SLVT cells, 149 were swapped (SLVT to RVT 18, LVT to RVT 131)
and 89 had no setup room above the margin. Nothing moved or changed footprint, so the routed wires
and the extraction stand. The ECO session takes 19 s, and the whole chain to the views 77 s.

The first version checked only the swapped cell and its drivers. The timer carries a gate's worst
input slew to its output, so a swap slowed a path through another input of a driven cell, and one
endpoint fell to 8.6 ps of setup. The check now takes in the driven cells too.

A whole run of ``signoff/ttp_tile_leak.toml`` passed every check but ``record``, which fails because
``runs/signoff.csv`` has no figures for the ECO configuration yet. The frozen check found 0 cells
moved, added or removed, 149 resized, and no change on any layer.

Top
---

A first run with a 10 ps setup margin left 0.4 ps at func SS in sign-off, because sign-off's own
extraction reads one path 10.4 ps worse than the flow's parasitics (12.3 ps at most over the top's
endpoints), so the top keeps 20 ps. Flat timing then failed at func SS by 1.0 ps on a path from
``u_tile3`` into a clock gate's enable, which the ECO session read at +26 ps: the tile's timing
model reads the paths at its pins 23 to 27 ps more kindly than flat timing. The top's keep-list
now holds every cell on a path to or from a tile pin, and the flat crossing slack is back to the
closure figures (68.0 ps out of the tiles, 128.2 ps into them).

The top keeps 8,870 cells (clock network 670, ``scan_en`` tree 878, port registers 836, port
buffers 912, port logic 3,335, tile edge 2,239) and swapped 4,714 of 4,755 candidates (SLVT to RVT
1,585, SLVT to LVT 242, LVT to RVT 2,887), 41 taken back by the final check. The session takes
266 s.

=======================================  ======================  ======================
Figure                                   Before                  After
=======================================  ======================  ======================
Tile RVT / SLVT                          97.1 % / 0.2 %          97.9 % / 0.1 %
Tile TT leakage (sign-off power)         4.510 uW                4.237 uW
Tile setup, func SS (sign-off)           +46.4 ps                +10.0 ps
Tile hold, FF (sign-off)                 +13.3 ps                +12.9 ps
Top RVT / SLVT                           82.1 % / 5.6 %          91.1 % / 1.9 %
Top TT leakage in cells (own script)     44.68 uW                20.59 uW
Top TT leakage (sign-off power)          1.8639 mW               1.8326 mW
Top setup, func SS (sign-off)            +40.4 ps                +11.5 ps
Top hold, FF (sign-off)                  +3.5 ps                 +3.5 ps
Flat timing, func SS setup / FF hold     +34.0 / +3.3 ps         +10.6 / +3.3 ps
=======================================  ======================  ======================

The tile's hold at FF moved from 13.3 to 12.9 ps on a kept port path, because 25 swapped
registers shifted the mean clock arrival that the port budgets count from. The shift mode's
slack is unchanged at both levels. The sign-off leakage includes the memories' Liberty leakage,
an estimate that the ECO cannot change. The ECO stops on a planted kept cell whose master changed
and on a planted moved cell, and the Vt report fails both levels on a DEF with every RVT cell made
SLVT (``make eco-faults``).

A whole run of ``signoff/ttp_top_leak.toml`` on the same build took 44 minutes and gave
``SIGNOFF FAIL ttp_top_leak: 29 passed; failed: levels, record``. Every check of the layout passed,
DRC and LVS included, with setup +11.5 ps at func SS and hold +3.5 ps at FF. ``levels`` fails
because the tile ECO's run failed on ``record``, and ``record`` because ``runs/signoff.csv`` has no
row for the ECO configurations yet. Both are written by a run with ``--record``, as ``make signoff
SIGNOFF_FLAGS=--record`` does.

Not run: a clean ``make signoff`` of the ECO flow, and ``signoff run --release``.
