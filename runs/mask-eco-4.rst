Layer mask ECO: synthesis as the released top built it, threshold swaps on sign-off's wires
==========================================================================================

Record mask-eco-3 left the 1.125 GHz changed top failing sign-off's equivalence check: two of
the perceptron's product registers stayed undecided at the solver's effort limit, which the
configuration's ``patience`` does not raise. This record traces that to the new synthesis,
changes how the patched top is synthesized, and adds a last step that the rebuilt ECO needed.

Why the proof was hard
----------------------

The layout keeps the released top's gates for every register that the change leaves alone, and
the proof compares them with a new synthesis of the patched RTL. The perceptron's RTL is not
patched, yet the new synthesis built its multipliers otherwise: the input cone of
``u_classifier.u_perceptron.product[4][8]`` has 120 cells in the released top's synthesis and 119
in the patched top's, with 24 full adders in both but a different final adder (6 against 3
``AO32x1``, 8 against 3 ``AO332x1``, 3 against 5 ``OA222x2``, and so on; the same comparison at
1.25 GHz gives 129 and 127 cells). A structural comparison of all 256 product registers' cones
(each cell by kind, pins and inputs, up to the registers) found 8 alike. Synthesis shapes an
operator by the timing around it, and the change moved the timing of the whole top, so its
choices moved too.

The synthesis tool can record how a run built each operator and build a later run's operators
as recorded where the operator and the registers it feeds are unchanged. The released top's
synthesis now writes that record (``choices.txt``, written after the netlist, which stays byte
for byte as it was: checked on both grades' released tops), and the patched top's synthesis
reads it (``eco/mask/mask.mk``, tools/README.rst). The run's note counts 100 of 112 operators
built as recorded at 1.125 GHz and 106 of 118 at 1.25 GHz; the others are new, changed, or lead
to new registers. The structural comparison still finds the product cones unlike (3 of 256
alike): the record steers how each operator is built, not every cell of the final map.

Sign-off's equivalence check, run alone (``--only equiv``, own output folder) on the layout of
record mask-eco-3 against the patched top synthesized with the record, in a copy of each
configuration that named that netlist as ``files.synth``:

======================  ====================================  ==============================
Grade, patience         Before (record mask-eco-3)            With the record
======================  ====================================  ==============================
1.125 GHz, patience 5   fail: 2 product registers undecided   pass, 6 of 6 items, 1,854 s
                        after 32 minutes in the solver
1.25 GHz, patience 3    pass                                  pass, 6 of 6 items, 1,425 s
======================  ====================================  ==============================

The proof of the rebuilt ECO is that of the release run below.

What the rebuild moved
----------------------

``make GRADE=... tile top eco eco-views mask mask-views`` rebuilt both grades' ECOs with the new
synthesis (the released levels' netlists were byte for byte as before). The changed cones map to other cells, so
the ECO adds 2,309 cells at 1.125 GHz (2,318 before) and 2,612 at 1.25 GHz (2,637). At
1.25 GHz, ``signoff run --only slack`` then read setup at SS of -2.19 ps on
``u_config.bus_tile[2]`` to ``u_config.ack_data[0]``, a path of released cells alone, and
-1.57 ps on ``u_classifier.u_hodo.lookup_pass[2]`` to ``u_classifier.u_gate.gate_sums[31]``. The
same paths in the released top's sign-off (``ttp_top_1250mhz_leak``), timed in a session on
each run's database and extraction:

.. list-table::
   :header-rows: 1

   * - Path at SS, 1.25 GHz
     - Released
     - After the ECO
   * - ``bus_tile[2]`` to ``ack_data[0]``, slack
     - +31.36 ps
     - -2.19 ps
   * - its launching clock at ``bus_tile[2]``
     - 506.0 ps
     - 525.3 ps
   * - its data path, 15 cells
     - 664.1 ps
     - 693.6 ps
   * - ``lookup_pass[2]`` to ``gate_sums[31]``, slack
     - +13.89 ps
     - -1.57 ps

Both lose slack in two ways: the clock tree reaches their launching registers 17 to 19 ps later
and their capturing registers about 15 ps later (the move of review item M2, at the whole
tree), and the released nets of their data paths carry 0.5 to 2.7 fF more (``rebuffer1672``
9.6 to 12.1 fF, ``rebuffer7381`` 8.7 to 9.9 fF), since the router moved wires beside them. The
flow's two rounds of last repairs time on the router's own extraction, which read this path at
-11.0 ps in the final stage, and they may only swap released cells; they had swapped none.

The last step
-------------

``eco/mask/swap.tcl`` runs on the routed second round. It extracts the wires as sign-off
extracts them (``scripts/extract_wires.tcl``), reads them before and after the constraints,
times each gate input alone (``tools/check_timer.tcl``), and swaps cells between thresholds of
the same footprint where setup has less than 3 ps: no cell moves, no wire changes, so nothing is
routed after it. The clock network, the registers, the memories, the tiles and the gates on the
hit input registers keep their masters, and a swap that takes a scene's hold below zero stops
the step. The leakage bound counts every released cell that changed its master at the new
master's worst state (``scripts/added_leakage.py``).

==========================  ===========================  ===========================
Figure                      1.125 GHz                    1.25 GHz
==========================  ===========================  ===========================
Setup at SS before, step    +5.5 ps (sign-off +5.52)     -2.1 ps (sign-off -2.19)
Cells swapped               0                            5 (3 to LVT, 2 to SLVT)
Setup at SS after, step     +5.5 ps                      +5.4 ps
Sign-off setup / hold       +5.52 / +4.43 ps             +5.23 / +3.00 ps
==========================  ===========================  ===========================

The last row is ``signoff run --only slack`` on the working build, which the release run below
repeats.

The release run of commit d35b985
---------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d35b985 with an empty
``build/``, on 15 cores. Both grades rebuilt to GDS in about 35 minutes; the layer mask
databases equal the working build's (the final DEFs differ in no line but the header). The
flags applied to the tiles' runs too, so those recorded their figures rather than comparing
them: the tile rows of ``runs/signoff.csv`` came out unchanged, but no run compared them (the
Makefile now sets the tiles' flags apart, ``SIGNOFF_TILE_FLAGS``). ``make mask-equiv`` was not
yet part of that commit. Verdicts::

    SIGNOFF PASS ttp_tile_leak: 28 passed; not applicable: macros, antenna, rebuilt, levels,
    faults, record
    SIGNOFF FAIL ttp_top_mask (not signed off): 29 passed; failed: equiv; not applicable:
    antenna, rebuilt, faults, record
    ERROR equiv        5 of 6 items passed, 3096 s
            error registers: 1 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[4][8]
    SIGNOFF PASS ttp_tile_1250mhz_leak: 28 passed; not applicable: macros, antenna, rebuilt,
    levels, faults, record
    SIGNOFF FAIL ttp_top_1250mhz_mask (not signed off): 29 passed; failed: clocks; not
    applicable: antenna, rebuilt, faults, record
    FAIL  clocks       14 of 16 items passed, 1432 s
            fail slew/func/TT: 64.283 ps (at most 60),
            u_feeder.g_mask_column[1].layer_copy[12]$_DFF_P_/CLK; 16 of 6975 pins over
    PASS  equiv        6 of 6 items passed, 2769 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, commit d35b985)
     - 1.125 GHz
     - 1.25 GHz
   * - Setup at SS / hold
     - +5.52 / +4.43 ps
     - +5.23 / +3.00 ps
   * - Cells added (goal 3,000); released cells removed, moved, resized
     - 2,309; 0, 0, 0
     - 2,612; 0, 0, 5 (the swaps)
   * - TT leakage (goal)
     - 1.8477 mW (1.8500)
     - 1.8687 mW (1.8717)
   * - Frozen clock tree, pins, pin order, ports, outline, placement
     - pass
     - pass
   * - Equivalence with the resynthesized patched top
     - fail: 1 product register undecided
     - pass

Own scripts of the same run (``make signoff-own``, log ``build/make_signoff/own_*.log``):

.. list-table::
   :header-rows: 1

   * - Script
     - 1.125 GHz
     - 1.25 GHz
   * - signoff-scripts (flat timing, clocks, layout figures, scan inputs)
     - 137 passed
     - 135 passed, 2 failed: clock slew at TT, 62.5 ps at the same pins, func and shift
   * - Flat timing, setup at SS / hold at FF
     - +5.5 / +4.3 ps
     - +5.4 / +3.0 ps
   * - mask-vt (Vt mix, leakage bound)
     - pass; RVT 89.7 %, SLVT 3.2 %
     - pass; RVT 85.0 %, SLVT 5.8 %
   * - Clock arrival at the hit input registers (review item M2, limit 0.5 ps)
     - fail: +4.88 ps at SS, +3.18 ps at FF
     - fail: +22.19 ps at SS, +15.80 ps at FF
   * - Untouched endpoints, setup
     - fail at SS: -19.2 ps at a history memory's ``wd_in[12]`` (tolerance 17.8 ps); FF -8.8 ps
     - fail: -32.5 ps at SS and -19.2 ps at FF, both at ``u_config.g_column[2].rdata[1]`` (tolerance 16.0 ps)
   * - Untouched endpoints, hold
     - pass (-16.6 ps SS, -6.2 ps FF)
     - pass (-5.2 ps SS, -3.6 ps FF)
   * - Scan flush, four-state reset, latency
     - pass; 8 cycles in every tile
     - pass; 8 cycles in every tile
   * - mask-faults
     - every fault caught
     - every fault caught

Worst setup path into each tile's hit pins at SS, flat, before and after (ps)::

    tile      1.125 GHz           1.25 GHz
    u_tile0   +418.9 -> +183.7    +311.6 -> +134.1
    u_tile1   +379.0 -> +144.8    +301.9 -> +113.8
    u_tile2   +385.9 -> +154.7    +283.7 -> +122.9
    u_tile3   +359.9 -> +162.9    +256.9 -> +104.9
    u_tile4   +306.0 -> +160.1    +167.1 -> +128.8
    u_tile5   +293.1 -> +149.1    +218.8 -> +96.1
    u_tile6   +262.5 -> +152.4    +252.2 -> +125.0
    u_tile7   +264.1 -> +206.7    +263.6 -> +108.5

What followed
-------------

- 1.125 GHz equivalence: sign-off's proof left ``product[4][8]`` undecided on the rebuilt ECO,
  where the same check had finished on the earlier layout against the same netlist. The
  register's cone is the same in both layouts; the solver's outcome at its fixed effort changed
  with the rest of the problem. The item is in ``signoff/pending`` with a reason that starts
  with 'tool:', and ``make mask-equiv`` stands in: the project's equivalence check proves the
  final netlist equal to the resynthesized top at every port (``EQUIVALENT``, under two minutes
  at each grade, on the working build, which equals this run's), and ``make mask-faults`` sees it
  fail on a netlist with one flop's D input tied low.
- 1.25 GHz clock slew: column 1's layer copies stood 56 um from their leaf buffer (at x = 175.7
  um, the copies at 113 to 120 um), which sits beside the driver of the register tree net that it
  joins. One attempt, not kept: a second buffer among the copies, the first one driving the wire
  to it. On that build (both grades rebuilt; seven and five cells swapped by the last step,
  ``signoff run --only clocks,slack,electrical`` of the 1.25 GHz top) the slew passed and setup
  and hold kept +5.60 and +7.72 ps, but the copies' clock came 43.6 ps after the mean of the port
  registers (0.5075 ns against 0.4639 ns), over the port skew limit of 40 ps, where the single
  buffer had left them within it. The scripts stay as in commit d35b985. Next to try: the
  single leaf buffer among the copies, with the parent net carrying the wire, or a parent nearer
  to them, weighed against the arrival limit of review item M2.
