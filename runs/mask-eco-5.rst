Layer mask ECO: the layer copies' leaf among the copies, release run of commit 3ae5d8a
=====================================================================================

Record mask-eco-4 left the 1.25 GHz changed top failing sign-off's clocks check: 64.3 ps of clock
slew at TT at the 16 layer copies of band column 1, against the limit of 60 ps. This record gives
the cause, the fix, and the clean release run that followed it.

Cause and fix
-------------

Each column's layer copies clock every cycle on a leaf of their own, a ``BUFx12f`` that joins the
column's register tree. Its buffer stood beside the driver of the net it joins, so that net
gained one short load. At 1.25 GHz the copies of column 1 stood 56 um from it (the buffer at
x = 175.7 um, the copies at 113 to 120 um), and the leaf net carried that wire with its 16 clock
pins at the far end. A second buffer among the copies met the slew but put the copies' clock
43.6 ps after the port registers' mean, over the port skew limit of 40 ps (record mask-eco-4).

The leaf's buffer now stands among the copies, at the middle where they are anchored
(``eco/mask/netlist.tcl``, commit bd2ea8e). The net it joins, driven by a register tree buffer,
carries the long wire, and the leaf drives 16 short branches. ``signoff run --only
clocks,slack,electrical`` of the 1.25 GHz top on the working build then passed, and the release
run below repeats it. The working build's final layouts equal the release run's (the final DEFs
differ in no line but the header).

The move applies to every column at both grades. Where a column has no register tree net free of
hit input registers (column 3 at 1.125 GHz, columns 0 and 3 at 1.25 GHz), the net that the leaf
joins also feeds leaves of hit input registers, and now carries the long wire to the copies. At
1.125 GHz the clock arrival at the hit input registers then moved more than before, with its
largest move at ``u_feeder.code[239]``, a register of octant 4 in column 3 (table below). Keeping
the leaf beside the driver on such shared nets, and among the copies elsewhere, has not been
built.

Leakage goals, set from this build by ``make GRADE=... mask-vt`` as the specification derives
them (section "Layer mask ECO", Goals): 1.8492 mW (16.5 uW of added and swapped cells) at
1.125 GHz and 1.8694 mW (20.6 uW) at 1.25 GHz.

Before and after
----------------

Sign-off figures are from the clean runs of commit d35b985 (record mask-eco-4) and commit
3ae5d8a (below), own-check figures from ``make signoff-own`` in the same runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, d35b985
     - 1.125 GHz, 3ae5d8a
     - 1.25 GHz, d35b985
     - 1.25 GHz, 3ae5d8a
   * - Clock slew at TT, worst pin (limit 60 ps)
     - passed
     - 27.8 ps
     - 64.3 ps, column 1's copies
     - 28.5 ps
   * - Port skew at SS, core_clk (limit 44.45 / 40 ps)
     - passed
     - 28.2 ps
     - passed
     - 23.1 ps
   * - Setup at SS / hold, sign-off
     - +5.52 / +4.43 ps
     - +3.71 / +3.10 ps
     - +5.23 / +3.00 ps
     - +3.32 / +5.47 ps
   * - Cells added, released cells resized
     - 2,309, 0
     - 2,302, 6
     - 2,612, 5
     - 2,654, 4
   * - TT leakage (goal)
     - 1.8477 mW (1.8500)
     - 1.8470 mW (1.8492)
     - 1.8687 mW (1.8717)
     - 1.8666 mW (1.8694)
   * - Largest clock arrival move at the hit input registers, SS / FF (limit 0.5 ps)
     - +4.88 / +3.18 ps
     - +7.22 / +3.94 ps
     - +22.19 / +15.80 ps
     - +16.98 / +12.25 ps
   * - Largest setup loss of untouched endpoints, SS / FF (tolerance 17.8 / 16.0 ps)
     - 19.2 / 8.8 ps
     - 23.5 / 11.1 ps
     - 32.5 / 19.2 ps
     - 28.1 / 16.0 ps
   * - Vt mix of the top, RVT / SLVT
     - 89.7 / 3.2 %
     - 89.8 / 3.1 %
     - 85.0 / 5.8 %
     - 85.0 / 5.5 %

The release run of commit 3ae5d8a
---------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 3ae5d8a with an empty
``build/``, on 15 cores, from 23:59 to 02:04. It rebuilt both grades to GDS with both
ECOs, ran every sign-off configuration with the release bars (each run compares its figures
with ``runs/signoff.csv``, which then held the figures of commit d35b985, and counts an open
item as a failure), and ran each grade's own scripts and simulations. Verdicts::

    SIGNOFF PASS ttp_tile_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ttp_top_mask (not signed off): 30 passed; failed: equiv; not applicable: antenna,
    rebuilt, faults
    ERROR equiv        5 of 6 items passed, 1585 s
            error registers: 2 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[7][8], u_classifier.u_perceptron.product[8][8]
            [open: tool: ...]
    SIGNOFF PASS ttp_tile_1250mhz_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_1250mhz_mask: 31 passed; not applicable: antenna, rebuilt, faults

The 1.125 GHz top's equivalence is the open row of ``signoff/pending`` (its reason starts with
'tool:'), so the release bars fail it; every other check of that run passed, the record check
with 17 of 17 items. The same check, run alone with signoff 1.6d on the working build
(``--only equiv``, 1,343 s), left the same two registers undecided. ``make GRADE=1125mhz
mask-equiv`` stands in and passed in ``make signoff-own`` of this run.

Worst paths in sign-off::

    ttp_top_mask          setup SS +3.71 ps  u_classifier.u_collect.delay_bin[4][6] to u_classifier.u_hodo.lookup_pass[0]
                          hold  FF +3.10 ps  hit_o6_code[7] to u_feeder.code[295]
    ttp_top_1250mhz_mask  setup SS +3.32 ps  u_axi.req_wstrb[0] to u_classifier.u_int8.u_shift_gate.u_icg/ENA
                          hold  SS +5.47 ps  accept_bin[10] to u_accept.request_bin[10]
                          hold  FF +5.63 ps  u_axi.req_wdata[4] to u_config.bus_wdata[4]

Own scripts of the same run (``build/make_signoff/own_*.log``):

.. list-table::
   :header-rows: 1

   * - Script
     - 1.125 GHz
     - 1.25 GHz
   * - signoff-scripts (flat timing, clocks, layout figures, scan inputs)
     - 137 passed
     - 137 passed
   * - Flat timing, setup at SS / hold at FF
     - +3.8 / +3.3 ps
     - +3.3 / +5.6 ps
   * - mask-vt, mask-equiv
     - pass, pass
     - pass, pass
   * - Clock arrival at the hit input registers (review item M2, limit 0.5 ps)
     - fail: +7.22 ps at SS, +3.94 ps at FF, both at ``u_feeder.code[239]``
     - fail: +16.98 ps at SS (``code[350]``), +12.25 ps at FF (``code[75]``)
   * - Untouched endpoints, setup
     - fail at SS: -23.5 ps at ``u_config.g_column[0].wdata[4]`` (tolerance 17.8 ps); FF -11.1 ps
     - fail: -28.1 ps at SS and -16.0 ps at FF, both at ``u_config.g_column[2].rdata[2]`` (tolerance 16.0 ps)
   * - Untouched endpoints, hold
     - pass (-16.5 ps SS, -6.1 ps FF)
     - pass (-6.3 ps SS, -4.0 ps FF)
   * - Scan flush, four-state reset, latency
     - pass; 8 cycles in every tile
     - pass; 8 cycles in every tile
   * - mask-faults and the other planted faults
     - every fault caught
     - every fault caught

Worst setup path into each tile's hit pins at SS, flat, released top and after the ECO (ps)::

    tile      1.125 GHz           1.25 GHz
    u_tile0   +418.9 -> +163.1    +311.6 -> +122.5
    u_tile1   +379.0 -> +175.5    +301.9 -> +86.8
    u_tile2   +385.9 -> +165.4    +283.7 -> +82.1
    u_tile3   +359.9 -> +183.4    +256.9 -> +116.4
    u_tile4   +306.0 -> +163.0    +167.1 -> +113.1
    u_tile5   +293.1 -> +161.2    +218.8 -> +101.1
    u_tile6   +262.5 -> +158.5    +252.2 -> +104.1
    u_tile7   +264.1 -> +166.2    +263.6 -> +106.7

Each path after the ECO starts at a layer copy.

Sign-off's mutants check passed at both grades (29 of 30 and 18 of 20 caught, one more proved
equivalent). Its survivors are the released top's three: 7 and 95 change only ``s_axi_rdata``
while ``s_axi_rvalid`` is 0, which the interface leaves open (record mutants-2), and 91 is proved
equivalent in record mutant-91.

Figures
-------

``runs/signoff.csv`` was then renewed from this run's build: ``signoff run --only
size,placement,routing,power,slack,constrained,exceptions,sdc --record`` on each mask top in the
same clone, which renews the figures of those checks. Its ``bench_cycles_per_bin`` row is the
earlier one (16), which the release run's bench check gave again.

``runs/ttp_top_mask_column.png`` now shows band column 3 of this run's 1.125 GHz build, with the
column's new flops among the feeder registers.

Not run: the release run of the 1.125 GHz top cannot pass while its pending row stands, and no
ECO keeps the leaf beside the driver on shared nets.
