=========================
Gila-TTP release notes
=========================

Gila-TTP is released as one hard block in two speed grades of the same RTL, closed at 1.125 GHz
and at 1.25 GHz at the slow corner and then brought to the product's Vt mix by a leakage ECO on
each level. Release 1.0 is the 1.125 GHz grade. Release 1.1 holds both grades, and its 1.125 GHz
grade is release 1.0's partition rebuilt bit for bit. Release 1.2 adds the layer masks to the top
by a functional ECO, and release 1.3 lays the top out again from the mended AXI slave before that
ECO. A release counts as signed off only where
``signoff`` gave ``SIGNOFF PASS`` for every configuration it names and the project's own scripts
passed.

Runs are named by their record in the run table of ``runs/``. The records that the figures below
come from are these.

==================  ================================================================  ====================
Record              Title                                                             Commit
==================  ================================================================  ====================
signoff-6           Sign-off of both grades after their leakage ECOs (release 1.1)    37b19a0, release
                                                                                      runs 6824ff2
signoff-5           Sign-off of the 1.25 GHz grade's closed levels                    tile af7e581,
                                                                                      top 0032909
signoff-4           Sign-off of both levels after the leakage ECO (release 1.0)       183caa5
grade-groups-1      Closure of the 1.25 GHz grade by group                            tile 5ec8be3,
                                                                                      top 02d3ddd
top-trunk-1         Top clock trunk, one attempt                                      0ac5b32
top-hold-1          Top hold margin at the fast corner                                10ff053 (signoff-3)
power-1             Power of the top by part                                          4b59cda (signoff-2)
eco-correlation-1   Leakage ECO margins against sign-off at 800 ps                    b041571, on the
                                                                                      build of 37b19a0
leakage-trace-1     Leakage of the project's report against sign-off's power check    the build of 183caa5
mutant-91           Mutant 91 of the top                                              7ac28b4
mask-eco-5          Layer mask ECO of both grades, release run (release 1.2)          3ae5d8a
top-rebuild-1       Tops laid out again from the mended RTL, release runs (release    1.125 GHz fc3e48d,
                    1.3)                                                              1.25 GHz 9596ea2
==================  ================================================================  ====================


Release 1.3
===========

Release 1.3 lays out both grades' tops again from RTL in which the AXI slave carries out no offer
whose valids a master reset dropped, with the 1.125 GHz grade's ``scan_en`` timed over three
``core_clk`` cycles (Gila-TTP specification, Scan enable), and then runs the leakage ECO and the
layer mask ECO on them as in release 1.2. The tiles, the outline, the pins and the port budgets are
those of release 1.1, and both grades take their top pins from release 1.0's table. In the runs of
record top-rebuild-1:

- the 1.25 GHz grade is signed off as ``ttp_tile_1250mhz_leak`` and ``ttp_top_1250mhz_mask``, both
  with the release bars and their records compared, from a clean clone of commit 9596ea2, whose
  layouts the later commits leave unchanged
- the 1.125 GHz tile is signed off as ``ttp_tile_leak`` from a clean clone of commit fc3e48d, and
  the top ``ttp_top_mask`` passed 30 checks and failed equivalence, where sign-off's solver left
  ``product[7][8]`` undecided; that item stays a 'tool:' row of ``signoff/pending``, and ``make
  mask-equiv`` stands in

The project's ``scan_en`` check passed at both grades (1.125 GHz +1,243.3 ps of setup and
+103.7 ps of hold). The own checks of the clock arrival at the hit input registers and of the
slack of untouched endpoints fail at both grades, and the own clock check fails at 1.25 GHz on
three memory clock buffers (67.7 ps of slew against 60 ps); each has a row in
``signoff/pending``.

Releases 1.1 and 1.2 are rebuilt from their own commits (37b19a0 and 3ae5d8a), because the top
now comes from the mended RTL. The layer mask ECO's scripts and patches all serve the new top, and
none fell out of use.

Release 1.2
===========

Release 1.2 adds the layer masks (``LAYER_MASK0`` to ``LAYER_MASK7``) to both grades' released
tops as a functional ECO. The tiles, their views, the floorplan, the pins and the placement of
every released cell are those of release 1.1, and ``rtl/``, ``tb/`` and ``model/`` are unchanged:
the change is carried by the patches in ``eco/mask/``. In the run of record mask-eco-5 from commit
3ae5d8a (``make signoff SIGNOFF_FLAGS=--release`` in a clean clone):

- the 1.25 GHz grade is signed off as ``ttp_tile_1250mhz_leak`` and ``ttp_top_1250mhz_mask``, both
  with the release bars and their records compared
- the 1.125 GHz tile is signed off as ``ttp_tile_leak``, and the top ``ttp_top_mask`` passed 30
  checks and failed equivalence, where sign-off's solver left two of the perceptron's product
  registers undecided; that item is a 'tool:' row of ``signoff/pending``, and the project's own
  equivalence check of the final netlist against the resynthesized top (``make mask-equiv``)
  stands in

The own checks of the clock arrival at the hit input registers and of the slack of untouched
endpoints fail at both grades, and have rows of their own in ``signoff/pending``.

Release 1.1
===========

Release 1.1 holds both speed grades after their leakage ECOs, as signed off in the run of record
signoff-6 from commit 37b19a0:

- the 1.125 GHz grade, unchanged from release 1.0 (same RTL, layouts rebuilt bit for bit, record
  compared), signed off as ``ttp_tile_leak`` and ``ttp_top_leak``
- the 1.25 GHz grade, signed off as ``ttp_tile_1250mhz_leak`` and ``ttp_top_1250mhz_leak`` after
  its leakage ECO, also with ``--release``, and as ``ttp_tile_1250mhz`` and ``ttp_top_1250mhz``
  before it (record signoff-5)

The 1.25 GHz grade closes at 800 ps with its own constraints, tile port budgets, repair margins and
Vt use, selected by ``GRADE=1250mhz`` (Gila-TTP specification, Speed grade 1.25 GHz). Its closure
is recorded group by group in record grade-groups-1. The grade's closed levels before the ECO, the
tile and the top rebuilt with release 1.0's pins, gave ``SIGNOFF PASS`` in runs of their own
(record signoff-5). ``signoff/pending`` is empty.

RTL freeze
----------

Releases 1.0 to 1.2 come from the RTL frozen at commit f6b4a21. No path report of the
1.25 GHz grade needed an RTL change, because the grade's settings closed every group. A later RTL
change needs a reason from a report, a review finding or a failing test, and must be signed off
again at both grades. Commit db90caa is such a change: the AXI slave's offer now completes only
while the valids are high, for which ``make sim-axi-dropped`` failed before the mend. Release 1.3
holds its layouts and sign-off (record top-rebuild-1).

Rebuilding and judging release 1.1
----------------------------------

From a clean checkout::

    make signoff                                  # both grades, ECOs, views, sign-off, own checks
    signoff run signoff/ttp_tile_1250mhz_leak.toml --release
    signoff run signoff/ttp_top_1250mhz_leak.toml --release
    make GRADE=1250mhz signoff-closed             # the grade's closed levels

The first command compares both grades with their records. The others need its build, and each
top run reads the report of the tile run before it. For release 1.1 the first command ran with
``SIGNOFF_FLAGS_1250mhz=--record`` at commit 37b19a0, which wrote the 1.25 GHz grade's figures, and
the two release runs passed after it with the configurations of commit 6824ff2 (record
signoff-6). The closed levels passed in runs of their own (record signoff-5). Between 37b19a0 and
6824ff2 only the grade's top leakage goal changed, from 1.9 to 1.8993 mW, to lie under the rebuilt
closed top's figure.

Each grade's views are built by ``make views`` (add ``GRADE=1250mhz`` for the faster grade), and
the Gila-TTP integration notes, section Hand-off views, list them for both grades.

Verdict
-------

From the run of record signoff-6::

    SIGNOFF PASS ttp_tile_leak: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_leak: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS ttp_tile_1250mhz_leak: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttp_top_1250mhz_leak: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    make signoff: every part of both grades passed

and from the release runs with the configurations of commit 6824ff2::

    SIGNOFF PASS ttp_tile_1250mhz_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_1250mhz_leak: 31 passed; not applicable: antenna, rebuilt, faults

Targets against results
-----------------------

Every figure comes from the run of record signoff-6 at commit 37b19a0 unless the last column names
another record. The 1.125 GHz figures are also release 1.0's (record signoff-4, commit 183caa5),
which that run repeated with its record compared. The ECO changes only cell masters in place, so
the clock, area, layout and function figures equal those of the closed levels.

.. list-table::
   :header-rows: 1
   :widths: 28 29 29 14

   * - Target (specification)
     - 1.125 GHz grade
     - 1.25 GHz grade
     - Run
   * - ``core_clk`` at SS, setup (889 ps / 800 ps)
     - tile +10.0 ps, top +11.5 ps (sign-off), flat +10.6 ps; before the ECO +46.4, +40.4 and
       +34.0 ps
     - tile +10.7 ps, top +13.0 ps (sign-off), flat +8.9 ps; before the ECO +10.6, +14.0 and
       +8.9 ps
     - signoff-6, signoff-5
   * - Hold at FF
     - tile +12.9 ps, top +3.5 ps (sign-off), flat +3.3 ps, on hit input ports
     - tile +13.5 ps, top +7.8 ps (sign-off), flat +6.0 ps (+2.9 ps at SS)
     - signoff-6, top-hold-1
   * - Shift mode (200 MHz), both levels
     - top setup +1,917.4 ps, hold +3.5 ps (sign-off), flat setup +1,916.9 ps
     - top setup +1,910.9 ps, hold +7.4 ps (sign-off), flat setup +1,909.8 ps
     - signoff-6
   * - Insertion delay at most 595 ps (target 450 ps)
     - 494.3 ps at SS, target missed
     - 509.1 ps at SS, target missed
     - signoff-6, top-trunk-1
   * - Pin to column tap (target 200 ps)
     - 237 to 243 ps at SS, target missed
     - 240 to 241 ps at SS, target missed
     - top-trunk-1, grade-groups-1
   * - Skew at most 100 ps block-wide, 80 ps in a tile
     - 53.6 ps and 12.9 ps at SS
     - 41.5 ps and 8.8 ps at SS
     - signoff-6
   * - Port registers within 30 ps of the mean
     - top -12.3 to +12.7 ps, tile -7.1 to +3.7 ps at SS
     - top -13.5 to +18.0 ps, tile -3.3 to +1.8 ps at SS
     - signoff-6
   * - Clock slew at TT at most 60 ps, every tree pin
     - tile 39.8 ps, top 44.1 ps
     - tile 44.0 ps, top 44.0 ps
     - signoff-6
   * - Throughput at most 16 cycles a bin
     - 16.0 (bench workload run)
     - 16.0 (bench workload run)
     - signoff-6
   * - At most 11 cycles from the hit input register to the gated sums
     - 8 cycles in every tile and every bin, seeds 1 to 3 (latency simulation)
     - 8 cycles, the same RTL and simulation
     - signoff-6
   * - Die area at most 4,918 µm² (tile) and 72,920 µm² (top)
     - 4,917.3 µm² and 72,919.2 µm²
     - the same outlines
     - signoff-6
   * - Pin places
     -
     - every pin of both levels at release 1.0's place
     - grade-groups-1
   * - Tile cells at most 31,000 (a ceiling)
     - 15,375 after synthesis
     - 15,426 after synthesis
     - signoff-6
   * - Tile routed utilization 58 %
     - 58.1 %
     - 58.1 %
     - signoff-6
   * - Channels between tiles at most 12 µm
     - 12.000 µm, no cells
     - 12.000 µm, no cells
     - signoff-6
   * - Die 2:1
     - 381.888 × 190.944 µm
     - the same
     - signoff-6
   * - Static IR drop (tile / top: 1.0 % / 2.0 %, grade 0.5 % / 2.5 %)
     - tile 0.21 %, top 1.80 %
     - tile 0.22 %, top 1.92 %
     - signoff-6
   * - DRC, LVS
     - clean at both levels (DRC on sampled windows)
     - clean at both levels (DRC on sampled windows)
     - signoff-6
   * - SLVT at most 25 %, RVT at least 35 % per level
     - tile 0.1 % / 97.9 %, top 1.9 % / 91.1 %
     - tile 0.2 % / 97.1 %, top 4.1 % / 86.8 %
     - signoff-6
   * - TT leakage below the closed level's (the ECO's goal)
     - tile 4.510 to 4.237 µW, top 1,863.9 to 1,832.6 µW with the memories (sign-off power)
     - tile 6.937 to 4.214 µW, top 1,899.3 to 1,848.7 µW with the memories (sign-off power)
     - signoff-6, signoff-5
   * - Power (bench workload, TT)
     - 108.7 mW, an estimate (memories counted twice)
     - 116.1 mW, an estimate (memories counted twice)
     - signoff-6, power-1
   * - Coverage at least 90 % of lines and branches
     - top 99.8 % / 99.4 %, tile 100 % / 100 %
     - top 99.8 % / 99.4 %, tile 100 % / 100 %
     - signoff-6
   * - Mutants (26 of 30, 14 of 20 in control)
     - top 29 / 18, tile 30 / 20
     - top 96.7 % / 90.0 %, tile 100.0 % / 100.0 % of mutants caught
     - signoff-6
   * - Scan chains at most about 600 flops, flushed
     - 64 top chains up to 560 flops, all flushed on the ECO netlists
     - the same chains, all flushed on the ECO netlists
     - signoff-6
   * - No control output unknown after reset, also after a scan shift
     - passes on the RTL and the ECO netlists
     - passes on the RTL and the ECO netlists
     - signoff-6

The latency figure is the latency simulation's (``make sim-latency``, ``tb/checks/latency_tb.sv``
on the RTL, so it reads no database). It ran in ``make signoff-own`` of each grade within the run
of record signoff-6 at commit 37b19a0, on three seeds of 24 bins each, and printed for both grades
(build logs ``build/sims/latency/seed_N.log`` and ``build/1250mhz/sims/latency/seed_N.log``)::

    latency: worst cycle of each tile, 0 to 7: 8 8 8 8 8 8 8 8
    latency: 8 to 8 cycles over 24 bins, limit 11
    latency: PASS, 8 cycles from the hit input register to the gated sums of all eight tiles

This is the 8 cycles that the Gila-TTP specification, Pipeline, gives. The simulation's planted
faults move the sums by added repeater stages: three stages read 11 cycles and still pass at the
limit, and four read 12 cycles and fail.

The 1.25 GHz grade's Vt mix and leakage
---------------------------------------

The table has the terms of release 1.0's table below. The cell counts and the leakage by Vt come
from the project's leakage script on the grade's ECO build in the run of record signoff-6 (build
reports ``build/1250mhz/eco_flow/LEVEL/views/LEVEL_vt_leakage.txt``, commit 37b19a0). The sign-off
figures (the leakage of sign-off's power check and the slack) before the ECO come from record
signoff-5, and those after it from record signoff-6.

=================================  ================  ================  =================  =================
Figure                             Tile before       Tile after        Top before         Top after
=================================  ================  ================  =================  =================
RVT cells                          16,756 (94.5 %)   17,217 (97.1 %)   38,128 (75.8 %)    43,666 (86.8 %)
LVT cells                          757 (4.3 %)       471 (2.7 %)       6,991 (13.9 %)     4,601 (9.1 %)
SLVT cells                         210 (1.2 %)       35 (0.2 %)        5,192 (10.3 %)     2,044 (4.1 %)
Leakage RVT / LVT / SLVT (µW)      2.079 / 1.318 /   2.132 / 1.016 /   4.788 / 8.397 /    5.387 / 6.398 /
                                   2.374             0.233             59.268             20.419
Leakage in cells (µW)              5.771             3.381             72.454             32.204
With the memories (µW, estimate)   5.771             3.381             1,877.1            1,836.8
Partition, tiles and top (µW)                                          1,923.2            1,863.9
Sign-off power check (µW)          6.937             4.214             1,899.3            1,848.7
Setup at SS, ``func`` (ps)         +10.6             +10.7             +14.0              +13.0
Hold at FF (ps)                    +12.6             +13.5             +6.2               +7.8
=================================  ================  ================  =================  =================

ECO margins
-----------

The ECO swaps only cells outside its keep-list (clock network, ``scan_en`` tree, port registers,
port buffers, port logic and, at the top, the logic at the tile pins). It keeps 10 ps of setup
(20 ps at the top) and 11 ps of hold on every path through a swapped cell. The Gila-TTP
specification derives these margins (sections Vt plan and leakage recovery, and Repair and ECO
margins under Speed grade 1.25 GHz). Record eco-correlation-1 measures the ECO session's error at
800 ps endpoint by endpoint, and the margins cover it. The setup slack
after the ECO therefore sits near those margins in both grades.


Release 1.0
===========

Release 1.0 is the 1.125 GHz grade after the leakage ECO, as signed off in the run of record
signoff-4. It consists of the views built by ``make views`` from the committed files and the
Gila-TTP integration notes for the chip team (pins, port budgets, clocks with their insertion
delay and skew by corner, resets, scan, supplies and IR-drop shares, power, the views and what is
open). Its views were built from commit 183caa5. Its records were committed in 571d905
(``runs/signoff.csv``) and c9f22fe (record signoff-4), and commit e53fc10 holds the release as
handed off, with its integration notes. The repository carries no release tag.

To rebuild and judge release 1.0 from a clean checkout of e53fc10::

    git checkout e53fc10
    make signoff                              # both levels, the ECO, views, sign-off, own checks
    signoff run signoff/ttp_tile_leak.toml --release
    signoff run signoff/ttp_top_leak.toml --release

The second and third commands need the first one's build, and the top's run reads the tile's
report. What was open at release 1.0 is listed in the integration notes of that commit. In the run
of record signoff-4 at commit 183caa5 the release runs gave::

    SIGNOFF PASS ttp_tile_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_leak: 31 passed; not applicable: antenna, rebuilt, faults

Vt mix and leakage
------------------

Cell counts are without taps, fill, decap and ties. The leakage at TT comes from the project's
leakage script, which runs with the timer's default activity. Sign-off's power check runs with the
workload's activity and reads more (row "Sign-off power check"). The slack rows are sign-off's.
The memories' figure is an estimate from their typical-only models. Each level's view folder holds
its full report (``LEVEL_vt_leakage.txt``). Record signoff-4, commit 183caa5. The run of record
signoff-6 at commit 37b19a0 gave the same cell counts and leakage by Vt (build reports
``build/eco_flow/LEVEL/views/LEVEL_vt_leakage.txt``).

=================================  ================  ================  =================  =================
Figure                             Tile before       Tile after        Top before         Top after
=================================  ================  ================  =================  =================
RVT cells                          17,298 (97.1 %)   17,447 (97.9 %)   40,440 (82.1 %)    44,912 (91.1 %)
LVT cells                          491 (2.8 %)       360 (2.0 %)       6,066 (12.3 %)     3,421 (6.9 %)
SLVT cells                         33 (0.2 %)        15 (0.1 %)        2,780 (5.6 %)      953 (1.9 %)
Cell area RVT / LVT / SLVT (µm²)   2,626.5 / 92.3 /  2,649.7 / 70.4 /  5,616.9 / 680.3 /  6,022.5 / 440.9 /
                                   2.7               1.4               251.7              85.5
Leakage RVT / LVT / SLVT (µW)      2.116 / 1.098 /   2.133 / 0.942 /   4.996 / 7.779 /    5.471 / 5.324 /
                                   0.246             0.172             31.903             9.795
Leakage in cells (µW)              3.460             3.247             44.68              20.59
With the memories (µW, estimate)   3.460             3.247             1,849.3            1,825.2
Partition, tiles and top (µW)                                          1,877.0            1,851.2
Sign-off power check (µW)          4.510             4.237             1,863.9            1,832.6
Setup at SS, ``func`` (ps)         +46.4             +10.0             +40.4              +11.5
Hold at FF (ps)                    +13.3             +12.9             +3.5               +3.5
=================================  ================  ================  =================  =================


Open items
==========

These items are open in release 1.1. The figures come from the records named.

- The plan's clock targets are missed while the limits hold: 494 ps of insertion (1.125 GHz) and
  509 ps (1.25 GHz) against 450 ps, and about 240 ps from the pin to the column taps against
  200 ps. One attempt at the trunk was slower and was not kept (record top-trunk-1).
- Fast-corner hold at the top is thin in both grades, +3.5 ps and +7.8 ps in sign-off, on input
  ports (record top-hold-1). At 800 ps a wider hold repair margin (15 or 20 ps) made sign-off miss
  setup on the hodoscope inputs, so the grade keeps 10 ps (record grade-groups-1). The flow's
  two-corner session reads -1.9 ps of hold at SS on ``accept_bin[10]``, and the project's flat
  timing +2.9 ps, where sign-off reads +7.4 ps. The cause of the gap on these input paths, whose
  delay counts from a reference pin's clock arrival, was not traced.
- After the ECO, setup at SS sits near the ECO's margins by design in both grades, so a later
  change to the layout has that much room.
- The 1.25 GHz grade's ``scan_en`` relation (a setup multicycle of four ``core_clk`` cycles from
  the port to the SE pins) rests on a requirement on the chip's test controller, which the
  integration notes state. No proof or testbench assertion backs it, because it starts at an input
  port and the testbench is locked. Only the layout flow reads it. Sign-off holds ``scan_en``
  constant in both modes, so no sign-off figure rests on it.
- The grade's scan chains keep release 1.0's ports, lengths and inverting ends, but the flops in
  each chain and their order follow the grade's placement, so test patterns are made per grade.
- The tile's bin accumulator stays a ripple of full adders in both grades. At 800 ps it closes by
  shorter paths and LVT cells (+36 ps in the flow). Synthesis built wider adders only at the top.
- The leakage ECO's margins were measured at 800 ps against the ECO session run on sign-off's
  extraction, not against sign-off's own timing, and only on the ECO's final databases, at SS and
  FF, in the functional mode, with the tiles as models at the top (record eco-correlation-1).
  That session reads the top's worst hold 2.9 ps (FF) and 6.4 ps (SS) under sign-off's figure.
- The ECO uses Vt swaps only. Downsizing was not used, because another drive strength has another
  width in this library and would move cells and wires.
- The RTL comparison at the top passes with 127 of 22,263 compare points (perceptron products and
  partial sums) resting on 20,000 random cycles rather than a proof, and in the tile with 5 of
  9,849.
- The memories are counted twice in power and IR drop. The kit's Liberty gives each memory
  3.16 mW, and the limits add 3 mW or 2 mW as the specification's estimate, so the figures err on
  the safe side (record power-1). The memories' leakage is an estimate from typical-only models.
- The project's leakage figure uses the timer's default activity and sign-off's power check the
  workload's. With the workload's activity the project's session reads sign-off's figure exactly
  (record leakage-trace-1). The hand-off report states its activity and counts every cell.
- Two mutants of the top survive that change only ``s_axi_rdata`` while ``s_axi_rvalid`` is 0,
  which the interface leaves open. Mutant 91 survives too and is proved equivalent at the top's
  pins by two equivalence jobs (``make mutant-91``, record mutant-91).
- The receiver may hold ``rd_ready`` low for about 51 cycles in one stretch at the accept age
  limit, below the plan's "about 64", because an overrun is flagged when the slot's tag changes.
- DRC runs on sampled windows: 36 of the tile's 54 and 156 of the top's 780.
- The memories have no layout, and the top's GDS leaves them as empty cells (Gila-TTP integration
  notes, Hand-off views).
- The path-group timer session reads the 1.25 GHz tile's output paths 27 to 33 ps worse than
  sign-off does on the same layout. The cause was not traced (record grade-groups-1).
- ``make test`` takes 17 to 20 minutes on a clean checkout (16.7 minutes at 9a95432 alone on the
  machine, 19.8 minutes at af7e581 with a sign-off run beside it), close to the 20-minute aim. The
  steps added for the grade take about 4 minutes.


Building and checking
=====================

Every target below builds the 1.125 GHz grade under ``build/``. Add ``GRADE=1250mhz`` for the
1.25 GHz grade, which is built under ``build/1250mhz/``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - What it does
   * - ``make test``
     - the CI checks: model, vectors, function checks of both levels with coverage and mutants, RTL
       reset and latency simulations, both levels through placement, equivalence, floorplan, Vt and
       early checks, and the 1.25 GHz tile through placement with its floorplan, Vt and early
       checks
   * - ``make signoff``
     - both grades side by side: both levels to GDS, the leakage ECO of each and its views,
       ``signoff run`` on each grade's tile and then top ECO configuration, and the scripts and
       simulations below on each grade's ECO build
   * - ``make signoff-closed``
     - ``signoff run`` on the grade's closed tile and top, before the ECO
   * - ``make signoff-own``
     - the grade's own scripts, planted faults and simulations on its ECO build
   * - ``make paths-tile``, ``make paths-top``
     - setup endpoints under the grade's cut, grouped by cause (``PATHS_STAGE=place`` for the
       placed level)
   * - ``make tile``, ``make top``
     - a level through synthesis, floorplan, scan, placement, clock tree, routing, GDS and views
   * - ``make eco``, ``make eco-views``, ``make eco-checks``
     - the leakage ECO of both levels on their routed databases, its views with the Vt and leakage
       report, and the scripts below on the ECO build
   * - ``make eco-correlation``
     - the ECO session's slack at every endpoint against the same session on sign-off's
       extraction, from the ECO build and the sign-off runs of its configurations
   * - ``make views``
     - the hand-off views of both levels, from the ECO databases
   * - ``make mutant-91``
     - the equivalence proof of the top's surviving mutant 91 (``make mutant-91-fault`` for its
       failing controls)
   * - ``make signoff-scripts``
     - flat timing, the clock report, layout figures, Vt mix and TT leakage, the scan input check
   * - ``make sim-checks``
     - scan flush of both levels, four-state reset and latency simulations
   * - ``make signoff-scripts-faults``, ``make sim-faults``
     - each own check on a spoiled input, which must fail
   * - ``make tile-equiv``
     - proves the placed tile equal to the RTL
   * - ``bash tb/run.sh [RUN...]``
     - the testbench runs
   * - ``python3 model/gen_vectors.py --out tests/cases``
     - regenerates the test vectors from the reference model

``make signoff SIGNOFF_FLAGS=--record`` also writes the runs' figures to ``runs/signoff.csv``,
which is committed after a change that moves them.

``make test`` runs the function checks and the layout steps side by side, the 1.25 GHz grade's
tile through placement among them. On a clean checkout of commit 9a95432 with an empty home folder
it passed all 19 steps in 999 s (16.7 minutes) with nothing else running. At commit af7e581 it
took 1,187 s (19.8 minutes) with a sign-off run of 8 jobs beside it. The aim is 20 minutes.

The closed levels, before the ECO, keep views of the same form as the hand-off views under
``build/flow/LEVEL/views/`` (without the Vt and leakage report), which the top's build and the ECO
read. Every stage is redone when the content of its inputs changes.
