Power of the top by part
========================

Read: the power and IR reports, scripts and logs of the sign-off run of the top recorded in
runs/signoff-2.rst, the tile's passing run under it, and the power run of the grid trial in the
record "top power grid and trunk repeaters". ``scripts/power_breakdown.py`` sorts a level's
``power/instances.tsv`` into its parts and holds their sum to the run's own figures. Give it the
configuration that the run was made with::

    python3 scripts/power_breakdown.py build/signoff/ttp_top --config signoff/ttp_top.toml

Run, on copies of the sign-off run's layouts and views (same SHA-256), 2 threads:
``signoff run --only power`` on the tile with ``u_tile7`` as the bench's named instance, and
``signoff run --only power,ir`` on the top twice, once with ``macro_mw.ttp_tile = 2.08`` and once
with that entry and without the memories' entries of ``power.macro_mw``.

Breakdown
---------

The sign-off run's 108.7 mW is the workload's average at TT, 0.7 V and 1.125 GHz. "Liberty" is
what the power tool computed from the cells' Liberty and the workload's activity. "Added" is what
sign-off adds to each macro instance: ``power.macro_mw`` for the memories, and the tile's own run
for each tile.

==========================================  ======  ============  ==========  ============
Part                                        Count   Liberty (mW)  Added (mW)  Counted (mW)
==========================================  ======  ============  ==========  ============
History memories (``fakeram_256x64``)       12      37.87         36.00       73.87
Weight memories (``fakeram7_128x64``)       2       6.31          4.00        10.31
Memories                                    14      44.18         40.00       84.18
Tiles ``u_tile0`` to ``u_tile7``, each      1       0.00          2.08        2.08
Tiles                                       8       0.00          16.61       16.61
Top clock network (tree buffers, gates)     700     3.36                      3.36
Top registers                               6,782   3.75                      3.75
Top other logic                             42,180  0.81                      0.81
Top cells                                                                     7.91
Partition                                                                     108.71
==========================================  ======  ============  ==========  ============

Every part matches the run's own group figures::

    power breakdown: ttp_top: total 108.707 mW matches the run's 108.707 mW
    power breakdown: ttp_top: macros and blocks 100.795 mW matches the run's 100.795 mW
    power breakdown: ttp_top: clock network 3.357 mW matches the run's 3.357 mW

The register clock pins are in the registers' figure, as in the run's own grouping. The script
was seen to fail on four spoiled inputs: a table cut inside a line (``instances.tsv:297177: 3
fields, the header has 6``), a table cut at a line end (66 grouped instances missing, no tile, and
92.074 mW against 108.707 mW), a renamed ``leakage_w`` column, and an unknown group in
``clocks.log``. Given a configuration that differs from the run's, it fails on the sum too.

Memories
--------

The power check loads the kit's Liberty for both memories. Each file gives the ``clk`` pin an
internal energy of 1.345 pJ on the rising edge and again on the falling edge, and a leakage of
128.9 µW. The memories hang on the register tree without a clock gate, so ``clk`` toggles every
cycle (2.247 × 10⁹ transitions a second in the workload). Each memory draws 3.03 mW of clock-pin
power and 0.13 mW of leakage whether it is accessed or not, 3.16 mW for either size.
``power.macro_mw`` then adds 3 mW to each 256x64 and 2 mW to each 128x64 instance on top of the
Liberty figure. The memories' models carry no power, but their Liberty does, so the 44.18 mW left
unexplained is the Liberty figure counted beside the specification's estimate.

Tiles
-----

The tile's timing model carries no power group, so each tile reads 0.0 in the power tool's
table, whatever activity reaches its pins. Nothing is propagated into the view, and its clock pin
draws nothing there. The check then adds the tile's own run to every copy ("each ttp_tile counts
with the 2.077 mW of its own run"). That run is the same workload with ``u_tile0`` named. With
``u_tile7`` named, whose ``cfg_rdata`` toggles least of the eight at the top, the tile gave
2.067 mW. The tiles' hit inputs toggle within 2% of each other. Each tile therefore reads at the
top exactly what it reads alone, and 2.08 mW holds for every copy.

The grid trial
--------------

The grid trial read 92.02 mW. It counted the memories the same (84.18 mW) and each tile at 0.0,
and its note lists ``ttp_tile`` among the macros counted with "only what Liberty and
power.macro_mw state". Sign-off counts a block's own run only on the GDS that the run judged. The
trial read a tile view whose SHA-256 begins ``51686b58``, and the tile's passing run had judged
``7a4bfae8``, which the sign-off run read. The difference of 16.69 mW is the tiles' 16.61 mW and
0.07 mW in the top's cells, most of it in the trunk repeaters added after the trial (700
clock-network cells against 691). The
trial's IR script gave each tile 0.0 W as well. Its drop (1.6224% and 1.8004%) is within 0.0002
points of the sign-off run's, because the worst node lies at the weight memories at the east end.

IR drop and the tiles' current
------------------------------

The IR check gives every instance one power figure, which the solver draws from that instance's
supply pins (``ir/VDD.tcl``). In the sign-off run each cell has its power-run figure, each history
memory 6.155 mW, each weight memory 5.157 mW, and each tile 2.077 mW, the tile's own run (2.97 mA
at 0.7 V). That is the figure that the breakdown supports, but it holds only while the tile's view
is the GDS that its run judged. Otherwise every tile falls to 0.0 with no more than a note, as in
the grid trial. These lines, now in ``signoff/ttp_top.toml``, count each tile at the breakdown's
figure in every run, partial runs included::

    [power]
    macro_mw.ttp_tile = 2.08

The value replaces the tile's own run and is merged with the memories' entries of the limits. The
check run with it counted 108.733 mW, and its IR script lists 2.08 mW for each tile and the
memories unchanged, for the same drop (1.6226% and 1.8006%). The figure must follow the tile's run
after each change to the tile, the leakage ECO included. Power in the tile views' Liberty is no
remedy, because sign-off would add the own run on top of it, as it does for the memories.

Memories counted once
---------------------

Sign-off refuses a zero in ``power.macro_mw`` ("must be a macro of the layout, with a power above
zero"), so the memories count once only without their two entries in the top's limits. Each then
counts the Liberty's 3.16 mW, which is at or above the specification's 3 mW and 2 mW.

====================================  ================  ======================
Figure                                Sign-off run      Memories counted once
====================================  ================  ======================
Partition power                       108.71 mW         68.73 mW
IR drop, VDD (weight memory)          1.6226 %          0.9936 %
IR drop, VSS (weight memory)          1.8006 %          1.1049 %
====================================  ================  ======================

Specification
-------------

The section "Power grid and IR drop" now gives the counted figures and says that the memories
count twice. Two lines of it still need a change:

- "the grid described above drops 1.62% and 1.80% (record: top power grid and trunk repeaters)"
  quotes the grid trial, which had no tile current. The same figures on the counted 108.7 mW come
  from the sign-off run of the top recorded in runs/signoff-2.rst.
- "The mesh sized for 90 mW therefore holds the counted 108.7 mW, of which 40 mW counts the
  memories a second time." can add that with the memories counted once (68.7 mW) the grid drops
  0.99% and 1.10%, about half the top's 2.0% share.

Not checked
-----------

Tiles 1 to 6 were not run alone. The memories' real power is unknown: the kit's figure is the same
for both sizes and does not depend on access. Glitch power is left out, because the activity
comes from a run without cell delays. The runs of this record are partial (``--only``), on copies
of the sign-off inputs, and are not sign-off runs.
