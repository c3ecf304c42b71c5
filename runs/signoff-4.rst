Sign-off of both levels after the leakage ECO (release 1.0)
===========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 183caa5. It built both
levels from the RTL to their closed, routed databases, ran the leakage ECO on the tile and then on
the top (the top timed with the tile ECO's views), extracted, streamed and wrote the views of both
ECO databases, then ran ``signoff run`` on ``signoff/ttp_tile_leak.toml`` and then on
``signoff/ttp_top_leak.toml`` (8 jobs each), ``make eco-checks`` (the project's scripts on the ECO
build, flat timing of both ECO netlists included), ``make signoff-scripts-faults eco-faults`` and
``make sim-checks`` on the ECO netlists. The run took 88 minutes. ``runs/signoff.csv`` holds its
recorded figures, committed in 571d905.

In the same checkout, after it, each configuration was run again with ``--release`` (the release
bars: nothing may be open), the tile first, since the top's levels check reads the tile's report.

Verdict
-------

::

    SIGNOFF PASS ttp_tile_leak: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttp_top_leak: 30 passed; not applicable: antenna, rebuilt, faults, record
    eco-checks (signoff-scripts on the ECO build): 135 items passed, 0 failed
    signoff-scripts-faults: every fault caught
    eco-faults: every fault caught
    sim-checks: PASS
    make signoff: every part passed

With ``--release``:

::

    SIGNOFF PASS ttp_tile_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_leak: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. In the recorded run the record check is not applicable because the run
wrote the figures; in the release runs it compared them and passed (15 and 17 items), and the top's
levels check passed on the tile's release report. They took 26 and 40 minutes. Both release runs
repeated the recorded run's figures exactly. The kit has no antenna rules, and no configuration
lists a planted fault of its own, since the project's own checks carry theirs
(``make signoff-scripts-faults``, ``make eco-faults``, ``make sim-faults``).

The ECO
-------

=========================================  =======================  =======================
Figure                                     ttp_tile                 ttp_top
=========================================  =======================  =======================
Margins kept on every path through a swap  10 ps setup, 11 ps hold  20 ps setup, 11 ps hold
Cells kept by query before any swap        825                      8,870
LVT and SLVT cells outside the keep-list   238                      7,382
Swaps that stand                           149                      4,714 (41 taken back)
SLVT to RVT / SLVT to LVT / LVT to RVT     18 / 0 / 131             1,585 / 242 / 2,887
Cells moved, added, removed (frozen)       0 / 0 / 0                0 / 0 / 0
Cells resized, all by Vt (frozen)          149                      4,714
ECO session                                17 s                     218 s
=========================================  =======================  =======================

Every kept cell keeps its master and no cell moved or changed its footprint (the ECO's own check,
``eco/eco.log`` of each level). Sign-off's frozen check compared logic, clock tree, pins, pin
order, ports, outline, placement and every routed layer with the closed database and passed
(18 items in the tile, 24 in the top). The keep-list is the one of the specification (Vt plan and
leakage recovery): clock network (126 and 670 cells), ``scan_en`` tree (144 and 878), port
registers (146 and 836), port buffers (153 and 912), port logic (256 and 3,335) and, at the top,
2,239 cells on paths to or from a tile pin. Downsizing was not used (see the specification).

Vt mix and leakage at TT
------------------------

Cells without taps, fill, decap and ties. The leakage by Vt comes from the project's leakage script
(``scripts/leakage.tcl``), which runs with the timer's default activity. Sign-off's power check
runs with the bench workload's activity and reads more (the tile after the ECO: RVT 2.73, LVT 1.17,
SLVT 0.34 uW, 4.24 in all, from its per-instance table); the difference was not traced further.
Both show the same relative change.

=============================  ===========================  ===========================
ttp_tile (one tile)            Before the ECO               After the ECO
=============================  ===========================  ===========================
RVT cells, area                17,298 (97.1%), 2,626.5 um2  17,447 (97.9%), 2,649.7 um2
LVT cells, area                491 (2.8%), 92.3 um2         360 (2.0%), 70.4 um2
SLVT cells, area               33 (0.2%), 2.7 um2           15 (0.1%), 1.4 um2
Leakage RVT / LVT / SLVT       2.116 / 1.098 / 0.246 uW     2.133 / 0.942 / 0.172 uW
Leakage, cells                 3.460 uW                     3.247 uW (-6.2%)
Leakage, sign-off power check  4.510 uW                     4.237 uW (-6.1%)
=============================  ===========================  ===========================

=============================  ===========================  ===========================
ttp_top                        Before the ECO               After the ECO
=============================  ===========================  ===========================
RVT cells, area                40,440 (82.1%), 5,616.9 um2  44,912 (91.1%), 6,022.5 um2
LVT cells, area                6,066 (12.3%), 680.3 um2     3,421 (6.9%), 440.9 um2
SLVT cells, area               2,780 (5.6%), 251.7 um2      953 (1.9%), 85.5 um2
Leakage RVT / LVT / SLVT       4.996 / 7.779 / 31.903 uW    5.471 / 5.324 / 9.795 uW
Leakage, top cells             44.68 uW                     20.59 uW (-53.9%)
Memories (estimate)            1,804.6 uW                   1,804.6 uW
Top with memories              1,849.3 uW                   1,825.2 uW (-1.3%)
Eight tiles' cells             27.68 uW                     25.98 uW
Partition                      1,877.0 uW                   1,851.2 uW (-1.4%)
Leakage, sign-off power check  1,863.9 uW                   1,832.6 uW (-1.7%)
=============================  ===========================  ===========================

The specification's mix (SLVT at most 25% of cells, RVT at least 35%) holds before and after at
both levels. The memories' leakage is the kit's typical-only Liberty figure for the fakeram
macros, an estimate that the ECO cannot change. The sign-off figure before the ECO comes from the
goal's reference run on the closed top (record: first working runs of the leakage ECO); the
tile's from the closure run (record: closure sign-off of both levels).

Slack before and after (sign-off)
---------------------------------

Before: the closure run's tile report and a run of the closed top's configuration limited to the
slack check (``--only slack``, own output folder) in the same checkout. After: the two ECO runs.

========================  ===========  ==========  ==========  =========
Slack (ps)                tile before  tile after  top before  top after
========================  ===========  ==========  ==========  =========
Setup, func, SS           +46.4        +10.0       +40.4       +11.5
Setup, func, FF           +267.6       +266.8      +220.0      +220.0
Setup, shift, SS          +2,776.5     +2,773.4    +1,917.4    +1,917.4
Hold, func and shift, SS  +39.4        +39.4       +20.6       +20.6
Hold, func and shift, FF  +13.3        +12.9       +3.5        +3.5
========================  ===========  ==========  ==========  =========

Flat timing of both ECO netlists with each tile copy's parasitics (``make eco-checks``): setup
+10.6 ps at func SS (closure: +34.0), hold +3.3 ps at FF in both modes (closure: +3.3), setup
+1,916.9 ps in shift at SS; across the tile edges setup at least +68.0 ps (SS) and hold at least
+25.1 ps (FF), as at closure.

The tile's FF hold moved by 0.4 ps on a kept port path because swapped registers shift the mean
clock arrival that the port budgets count from. The setup slack after the ECO sits at the margins
by design: the ECO spends the slack above them on leakage.

Other figures after the ECO
---------------------------

===================================  ===========  ============
Figure                               ttp_tile     ttp_top
===================================  ===========  ============
Clock latency (sign-off, mean, SS)   160 ps       448 ps
Clock skew (sign-off)                13.1 ps      31.6 ps
Insertion, latest arrival (own, SS)  183.9 ps     494.3 ps
Clock-pin slew (sign-off)            32.6 ps      25.6 ps
IR drop (worst rail)                 0.21%        1.80%
DRC markers judged                   0            0
Power (workload run, TT)             2.07 mW      108.7 mW
Die area                             4,917.3 um2  72,919.2 um2
Cell area (no fill)                  2,721.5 um2  6,548.9 um2
===================================  ===========  ============

The clock figures equal the closure run's at both levels, since the clock network is kept.

What was not run or judged
--------------------------

DRC ran on 36 of the tile's 54 windows and 156 of the top's 780. The RTL comparison of the top
leaves 127 of 22,263 compare points (perceptron products and partial sums) on 20,000 random
cycles, that of the tile 5 of 9,849. The memories' power, leakage and timing rest on typical-only
views and estimates. Sign-off does not trace scan chains; the scan flush simulation on the ECO
netlists stands in.
