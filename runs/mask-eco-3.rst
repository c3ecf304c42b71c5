Layer mask ECO of both grades, sign-off of the working build
============================================================

Runs: ``make GRADE=1250mhz mask mask-views`` and ``make GRADE=1125mhz mask mask-views`` with the
scripts of commit 6be3b98 (default routing, two rounds of last repairs, ``ICGx4`` mask gates),
``make GRADE=... mask-checks`` of each grade (flat timing and the other own scripts, Vt mix and
leakage, arrivals, slacks against the released top, scan flush, four-state reset and latency
simulations), then ``signoff run signoff/ttp_top_1250mhz_mask.toml -j 8 --record`` and
``signoff run signoff/ttp_top_mask.toml -j 8 --record`` one after the other, and last
``signoff run signoff/ttp_top_1250mhz_mask.toml -j 12 --release`` of commit e06a86e on the same build, each reading its
grade's tile run of ``ttp_tile_leak`` / ``ttp_tile_1250mhz_leak`` (record mask-eco-1; the tiles are
those of release 1.1 and were not rebuilt). These are runs on the working build, not the clean
release run that ``make signoff`` makes.

Verdicts
--------

::

    SIGNOFF PASS ttp_top_1250mhz_mask: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL ttp_top_mask (not signed off): 29 passed; failed: equiv; not applicable: antenna,
    rebuilt, faults, record
    ERROR equiv        5 of 6 items passed
            error registers: 100 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[0][10], ... and 95 more

    again with patience 5:
    SIGNOFF FAIL ttp_top_mask (not signed off): 29 passed; failed: equiv; not applicable: antenna,
    rebuilt, faults, record
    ERROR equiv        5 of 6 items passed
            error registers: 2 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[4][8], u_classifier.u_perceptron.product[7][8]

    ttp_top_1250mhz_mask with --release, the goal at 1.8644 mW:
    PASS  goals        4 of 4 items passed (leakage_power_mw 1.8621, at most 1.8644)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ttp_top_1250mhz_mask: 31 passed; not applicable: antenna, rebuilt, faults

The equivalence proof of the 1.125 GHz top stopped on its time limit: its solver wrote no log
and no result 30 minutes after it started, while the 1.25 GHz top's finished in the same
configuration (the problem it handed the solver is 61 kB against 49 kB). The undecided
registers are the perceptron's products, which the change does not touch. The configuration's
``patience``, which multiplies every tool's time limit, went from 3 to 5, and the run was made
again on the same build. The solver then finished after 32 minutes and left two product bits
undecided at its own effort limit, which patience does not raise. Every other check of both runs
passed with the same figures. The two multipliers that the proof must match are the released
top's gates and a new synthesis of the same, unchanged RTL; at 1.25 GHz they matched closely
enough. What is left to try: give the proof the ECO's own netlist (the released netlist with the
changed cones of the new synthesis, as the layout has them), or prove the two registers apart.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz
     - 1.25 GHz
   * - Setup at SS
     - +0.9 ps
     - +3.2 ps
   * - Hold
     - +3.2 ps
     - +5.5 ps
   * - Cells added (goal 3,000)
     - 2,318
     - 2,637
   * - Released cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Frozen clock tree, pins, pin order, ports, outline, placement
     - pass, no change outside ``except``
     - pass, no change outside ``except``
   * - TT leakage (goal)
     - 1.8487 mW (1.8509)
     - 1.8621 mW (1.8655 in this run, 1.8644 as derived)
   * - Released top's TT leakage
     - 1.8326 mW
     - 1.8487 mW
   * - Equivalence with the resynthesized patched RTL
     - fail: 2 product registers undecided
     - pass
   * - Clock slew
     - 50.5 ps
     - 58.4 ps

The 1.25 GHz run started with the leakage goal at 1.8655 mW, derived from the build before the
mask gates became ``ICGx4``; the build that was signed off gives 1.8644 mW (15.7 uW of added
cells at their worst state), which the configuration now holds. The figure, 1.8621 mW, meets
both.

What the ECO added
------------------

==================================  ====================  ====================
Figure (make mask-vt, mask-checks)  1.125 GHz             1.25 GHz
==================================  ====================  ====================
Cells added                         2,318                 2,637
Added cells' worst-state leakage    18.3 uW               15.7 uW
Top Vt mix after (RVT / SLVT)       89.7 / 3.2 %          85.3 / 5.2 %
Top Vt mix before (RVT / SLVT)      91.1 / 1.9 %          86.8 / 4.1 %
TT leakage, project session         1,825.2 -> 1,836.6    1,836.8 -> 1,846.4
                                    uW                    uW
==================================  ====================  ====================

``ttp_top_mask_column.png`` is band column 3 of this 1.125 GHz build, with the column's 48 new
flops among the feeder registers.

Timing of the change (flat timing with the tiles, make mask-compare)
--------------------------------------------------------------------

Worst setup path into each tile's hit pins at SS, before and after:

========  ====================  ====================
Tile      1.125 GHz (ps)        1.25 GHz (ps)
========  ====================  ====================
u_tile0   +418.9 -> +195.5      +311.6 -> +83.9
u_tile1   +379.0 -> +164.3      +301.9 -> +118.4
u_tile2   +385.9 -> +165.7      +283.7 -> +98.9
u_tile3   +359.9 -> +178.3      +256.9 -> +81.3
u_tile4   +306.0 -> +147.6      +167.1 -> +93.3
u_tile5   +293.1 -> +172.9      +218.8 -> +106.3
u_tile6   +262.5 -> +135.5      +252.2 -> +108.9
u_tile7   +264.1 -> +211.5      +263.6 -> +98.2
========  ====================  ====================

The new worst paths start at a layer copy. Hold through the hit pins stays above +163 ps at SS
and +66 ps at FF in every tile. The five worst hold paths of the top's hold record, at FF::

    endpoint            1.125 GHz          1.25 GHz
    u_feeder.code[295]  +3.27 -> +3.37     +23.99 -> +22.21
    u_feeder.code[62]   +3.27 -> +3.40     +42.11 -> +40.01
    u_feeder.bin[1]     +6.11 -> +6.61     +24.50 -> +24.44
    u_feeder.code[57]   +5.21 -> +6.89     +37.29 -> +35.52
    u_feeder.code[332]  +6.77 -> +7.47     +29.06 -> +27.26

Own checks that fail
--------------------

- Clock arrival at the hit input registers (review item M2, limit 0.5 ps): +5.09 ps at SS and
  +3.29 ps at FF (1.125 GHz), +16.21 ps and +12.18 ps (1.25 GHz). Record mask-eco-2 traces the
  move to coupling on the trunk's nets and tries held clock wires and keep-out tracks, which did
  not meet the limit either.
- Endpoints off the ECO's paths, setup at SS: the largest loss is 26.2 ps at a history memory's
  ``wd_in[12]`` (+159.3 -> +133.2 ps, 1.125 GHz) and 30.2 ps at ``scan_out[56]`` (+88.3 -> +58.1
  ps, 1.25 GHz), against the record's tolerance of 2 % of the period (17.8 and 16.0 ps). Hold at
  SS and setup and hold at FF keep within it.

Every other own script passed at both grades: ``signoff-scripts`` 137 items each (flat timing,
clock figures with the mask gates' slew now within 60 ps at TT, layout figures, scan inputs),
``mask-vt``, the scan flush, four-state reset and latency simulations (8 cycles in every tile),
and ``mask-faults``.
