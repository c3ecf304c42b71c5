Layer mask ECO of both grades, first working runs
=================================================

Runs: ``make GRADE=1125mhz mask mask-views`` and ``make GRADE=1250mhz mask mask-views`` on the
released tops after the leakage ECO, with the scripts of commit cc35221, then ``make mask-arrivals mask-compare mask-vt`` of each
grade, and whole sign-off runs of ``signoff/ttp_top_mask.toml`` and
``signoff/ttp_top_1250mhz_mask.toml`` after a whole run of each grade's tile configuration
(``ttp_tile_leak``, ``ttp_tile_1250mhz_leak``, both SIGNOFF PASS, 29 passed) on the same build.
These are working runs on a build that the working tree made step by step, not the clean release
run.

What the ECO added
------------------

=====================================  ==================  ==================
Figure                                 1.125 GHz           1.25 GHz
=====================================  ==================  ==================
Cells from the changed cones           1,156               1,158
Scan flops and clock gates             193 and 4           193 and 4
Port, tap and branch buffers           145                 145
New cells in the final DEF             2,066               2,524
of them RVT / LVT / SLVT               1,461 / 250 / 355   1,378 / 403 / 743
Released cells moved, resized, gone    0                   0
Released cells left driving nothing    63                  63
Top Vt mix after (RVT / SLVT)          90.3 / 2.5 %        85.3 / 5.3 %
TT leakage, project session            1,825.2 -> 1,830.8  1,836.8 -> 1,846.0
                                       uW                  uW
=====================================  ==================  ==================

Synthesis gives each code bit an inverter and an AND, and the netlist step maps every pair to one
NOR2 on the code register's QN (384 at each grade), so one gate stands between each hit input
register and its tile pin. The new flops of each column went into one top chain (chains 48, 56,
57, 59 at 1.125 GHz and 57, 58, 60, 61 at 1.25 GHz, 442 or 443 flops), and chain 63 ends on an
inverter. Picture of band column 3 after the ECO (1.125 GHz), with the 48 new flops among the
feeder registers: ``ttp_top_mask_column.png``.

First attempts and what they showed
-----------------------------------

- A register that selects the mask bit from ``hit_layer`` ahead of the hit input register edge
  closed at 889 ps but not at 800 ps: ``hit_layer`` enters the band at its middle, and the wire to
  the outer columns left -109 ps after repair. The one-hot layer copy in each column moves the
  long wire ahead of the register edge into a plain decode and leaves a short AND-OR behind it
  (new paths into the tiles +87 to +113 ps at 800 ps).
- Removing the released cells that drove nothing made the frozen check list 256 removed cells,
  and repair moved 15 to 21 released cells by one site. The idle cells now stay, and every released
  cell is locked through the whole repair step. The frozen check passes at both grades.
- Reading the released parasitics in the repair step left the ports' nets, which gained a pin,
  without wire in the timer, so hold repair padded the port paths for misses that extraction did
  not show, and the pads broke setup. The repair step now times every net on its placement and
  repairs hold only on extracted wires.

Timing
------

Flat timing with the tiles (``make mask-compare``, the views of each level at SS and FF) gives the
worst path through each tile's hit pins before and after. The new worst paths start at a layer
copy or a mask flop and still keep the margins:

========  ============================  ============================
Tile      1.125 GHz setup SS (ps)       1.25 GHz setup SS (ps)
========  ============================  ============================
u_tile0   +418.9 -> +123.6              +311.6 -> +111.4
u_tile1   +379.0 -> +51.9               +301.9 -> +136.8
u_tile2   +385.9 -> +94.5               +283.7 -> +93.5
u_tile3   +359.9 -> +67.5               +256.9 -> +97.3
u_tile4   +306.0 -> +114.5              +167.1 -> +83.7
u_tile5   +293.1 -> +138.9              +218.8 -> +103.0
u_tile6   +262.5 -> +124.3              +252.2 -> +93.8
u_tile7   +264.1 -> +136.5              +263.6 -> +117.9
========  ============================  ============================

Hold through the hit pins rose at every tile (+2 to +8 ps at FF). The five worst hold paths of
the top's hold record, at FF before and after::

    1.125 GHz                          1.25 GHz
    hit_o6_code[7]  -> code[295]   +3.27 -> +3.89    +23.99 -> +22.56
    hit_o1_code[14] -> code[62]    +3.27 -> +3.60    +42.11 -> +40.20
    hit_bin[1]      -> bin[1]      +6.11 -> +6.81    +24.50 -> +23.39
    hit_o1_code[9]  -> code[57]    +5.21 -> +5.85    +37.29 -> +35.42
    hit_o6_code[44] -> code[332]   +6.77 -> +7.15    +29.06 -> +27.48

Sign-off
--------

``signoff run signoff/ttp_top_1250mhz_mask.toml -j 8 --record`` on the 1.25 GHz build (scripts
of commit cc35221 with the layer copies' leaf at BUFx12f and the grade's own design file)::

    SIGNOFF FAIL ttp_top_1250mhz_mask (not signed off): 29 passed; failed: goals; not applicable:
    antenna, rebuilt, faults, record
    FAIL  goals        3 of 4 items passed
            fail leakage_power_mw: 1.8607 (at most 1.859)
    figures: setup_slack_ns=0.000298 hold_slack_ns=0.004794 cell_area_um2=6935.4 power_mw=116.39
    frozen: cells_added 2529, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6288

Every other check passed, equivalence with the resynthesized patched netlist and the RTL check
among them, with the layer copy paths and the new paths into the tiles in setup and the clock slew
within its limit. Setup keeps +0.3 ps at SS, which sits on released paths in the band (readout and
configuration) that the new wires slowed. The leakage goal is missed by 1.7 uW: it was derived from
the project's leakage session, which reads the new cells at 9.4 uW, while sign-off's figure rose by
12.0 uW over the released top's 1.8487 mW. The goal's derivation mixes two readings, and it stands
as written until it is derived again from sign-off's own figures.

``signoff run signoff/ttp_top_mask.toml -j 7 --record`` on the 1.125 GHz build (scripts of commit
cc35221 with the fix step's slew and capacitance repair, which then still reached new clock nets),
run beside the 1.25 GHz run::

    SIGNOFF FAIL ttp_top_mask (not signed off): 27 passed; failed: equiv, frozen, goals
    ERROR equiv        5 of 6 items passed
            error registers: 99 of 6975 registers' next states are undecided:
            u_classifier.u_perceptron.product[0][10], ... and 94 more
    FAIL  frozen       6 of 7 items passed
            fail clock_tree: 4 changes: wire32400 (added), wire32401 (added), wire32402 (added),
            wire32403 (added)
    FAIL  goals        3 of 4 items passed
            fail leakage_power_mw: 1.8421 (at most 1.84)
    figures: setup_slack_ns=0.00536 hold_slack_ns=0.002119 cell_area_um2=6825 power_mw=109
    frozen: cells_added 2324

- The fix step's slew repair put four buffers on a new clock net, which the frozen clock tree
  does not allow under its exceptions. The step now keeps every clock net out of that repair; the
  change is committed with this record and has not yet been run through sign-off.
- Equivalence left 99 perceptron product registers undecided, logic that the ECO does not touch.
  The run shared the machine with the 1.25 GHz run, and a run of the build before the slew repair
  proved every point (equiv 6 of 6, 2130 s). An undecided point fails, so this stays a miss until
  a run proves it.
- The leakage goal misses by 2.1 uW, for the reason given for the 1.25 GHz grade.
- Hold at FF is +2.1 ps against +3.5 ps in release 1.1, on a hit input port path. An earlier run of
  this grade, before the slew repair, read +4.7 ps with every check but the layer copies' clock slew
  passing.



- **Clock arrival at the hit input registers (review finding M2).** ``make mask-arrivals`` fails
  at both grades: the arrival at every hit input register moves by up to +4.0 ps at SS and +2.3 ps
  at FF (1.125 GHz) and +16.1 and +11.5 ps (1.25 GHz), against the limit of 0.5 ps. No sink joined
  a leaf of these registers. The move is common to the whole tree: the trunk's nets read more
  capacitance after the ECO (``clock_trunk_2`` 16.3 to 19.1 fF at 1.25 GHz) because new signal
  wires now run beside the trunk along the band, and the port budgets' reference register moves
  with it, so the port hold paths above keep their slack. The fix to try is to keep the new routes
  off the tracks beside the trunk and the column roots.
- **Endpoints off the ECO's paths (``make mask-compare``).** Hold passes at both grades (at most
  -16.4 ps against memory inputs with +118 ps left). Setup fails the tolerance of 2 % of the
  period: the largest loss at SS is -22.2 ps at 1.125 GHz (``u_config.g_column[3].wdata[3]``,
  +125.1 to +102.9 ps) and -32.5 ps at 1.25 GHz (``scan_out[56]``, +88.3 to +55.8 ps, and -18.4 ps
  at FF). These endpoints share no net with the new logic; the loss comes from the same clock
  move, which launches them later, and from coupling to the new wires.
- **Released paths that the ECO touches.** A released register that the new logic reads drives
  it through a buffer of its own, whose load still slows the register's own paths by up to 9 ps
  (``u_axi.req_wdata[3]`` to ``u_config.staging[99]``, -19.3 ps in all with the clock move).
