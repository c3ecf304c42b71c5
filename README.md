# Gila-TTP

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes 3,072 chamber
wires in eight octants, scores every wire against its neighbours through programmable tables,
sums the scores into 32 sub-sectors over an eight-bin sliding window, gates them with a
hodoscope word and runs a 16-12-1 INT8 perceptron once per time bin. On an accept it streams the
raw hits of an eight-bin window out of a 32-bin history. It is built on ASAP7 for 1.125 GHz at the
slow corner, as eight instances of one hardened sector tile (`ttp_tile`) around a top level
(`ttp_top`) with 14 SRAM macros.

![Placed top level](runs/ttp_top_placed_small.png)

The picture is the placed top of commit 10ff053 (`make top-picture`): tiles 7 to 4 in the north
row and 0 to 3 in the south row, and between them the band with its cells (yellow), the twelve
history memories and the two weight memories. `runs/ttp_top_placed.png` is the full-size copy,
`runs/ttp_top_column.png` a close-up of band column 3, and `runs/ttp_top_routed.png` and
`runs/ttp_tile_routed.png` show the routed top and tile.

## Status

**Release 1.0.** Both levels are signed off after the leakage ECO. One `make signoff` run from a
clean checkout of commit 183caa5 rebuilt both levels from the RTL to their closed, routed databases,
ran the leakage ECO on the tile and then on the top, wrote the hand-off views from the ECO
databases, and gave `SIGNOFF PASS` for `ttp_tile_leak` and `ttp_top_leak` (the tile and the top
after the ECO, each with its locked limits); every script, planted fault and simulation of the
project passed, and both configurations passed again with the release bars (`--release`)
(runs/signoff-4.rst). `signoff/pending` is empty. Later commits change only records and documents.
The closed levels before the ECO were signed off at commit 10ff053 (runs/signoff-3.rst).

**RTL freeze.** The RTL is frozen at commit f6b4a21, the last commit that changed `rtl/`. A later
RTL change needs a reason from a report, a review finding or a failing test.

Every figure below comes from the release run at commit 183caa5 (runs/signoff-4.rst) unless the
last column names another record. The ECO changes only cell masters in place, so the clock, area,
layout and function figures equal those of the closure run.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 889 ps at SS, setup | tile +10.0 ps, top +11.5 ps (sign-off); flat +10.6 ps. Before the ECO +46.4, +40.4 and +34.0 ps | runs/signoff-4.rst |
| Hold at FF | tile +12.9 ps, top +3.5 ps (sign-off); flat +3.3 ps, all on hit input ports | runs/signoff-4.rst, runs/top-hold-1.rst |
| Shift mode (200 MHz), both levels | top setup +1,917.4 ps, hold +3.5 ps (sign-off); flat setup +1,916.9 ps | runs/signoff-4.rst |
| Insertion delay at most 595 ps (target 450) | 494.3 ps at SS, pin to the latest memory clock pin; target missed | runs/signoff-4.rst, runs/top-trunk-1.rst |
| Pin to column tap (target 200 ps) | 237 to 243 ps at SS; target missed | runs/top-trunk-1.rst |
| Skew at most 100 ps block-wide, 80 ps in a tile | 53.6 ps and 12.9 ps at SS | runs/signoff-4.rst |
| Port registers within 30 ps of the mean | top -12.3 to +12.7 ps, tile -7.1 to +3.7 ps at SS | runs/signoff-4.rst |
| Clock slew at TT at most 60 ps, every tree pin | tile 39.8 ps, top 44.1 ps | runs/signoff-4.rst |
| Throughput at most 16 cycles a bin | 16.0 (bench workload run) | runs/signoff-4.rst |
| At most 11 cycles from the hit input register to the gated sums | 8 cycles | runs/signoff-4.rst |
| Die area at most 4,918 um2 (tile) and 72,920 um2 (top) | 4,917.3 um2 and 72,919.2 um2 | runs/signoff-4.rst |
| Tile cells at most 31,000 (a ceiling) | 15,375 after synthesis | runs/signoff-4.rst |
| Tile routed utilization 58 % | 58.1 % | runs/signoff-4.rst |
| Channels between tiles at most 12 um | 12.000 um, no cells | runs/signoff-4.rst |
| Die 2:1 | 381.888 x 190.944 um | runs/signoff-4.rst |
| Static IR drop 1.0 % tile, 2.0 % top | tile 0.21 %, top 1.80 % | runs/signoff-4.rst |
| DRC, LVS | clean at both levels (DRC on sampled windows) | runs/signoff-4.rst |
| SLVT at most 25 %, RVT at least 35 % per level | tile 0.1 % / 97.9 %, top 1.9 % / 91.1 % | runs/signoff-4.rst |
| TT leakage below the closed level's (the ECO's goal) | tile 4.510 to 4.237 uW, top 1,863.9 to 1,832.6 uW with the memories (sign-off power) | runs/signoff-4.rst |
| Power (bench workload, TT) | 108.7 mW, an estimate (memories counted twice) | runs/signoff-4.rst, runs/power-1.rst |
| Coverage at least 90 % of lines and branches | top 99.8 % / 99.4 %, tile 100 % / 100 % | runs/signoff-4.rst |
| Mutants (26 of 30, 14 of 20 in control) | top 29 / 18, tile 30 / 20 | runs/signoff-4.rst |
| Scan chains at most about 600 flops, flushed | 64 top chains up to 560 flops, all flushed on the ECO netlists | runs/signoff-4.rst |
| No control output unknown after reset, also after a scan shift | passes on the RTL and the ECO netlists | runs/signoff-4.rst |

### Vt mix and leakage, before and after the leakage ECO

Cell counts without taps, fill, decap and ties; leakage at TT from the project's leakage script,
which runs with the timer's default activity (sign-off's power check, with the workload's activity,
reads more: last row). The memories' figure is an estimate from their typical-only models. Each
level's view folder holds its full report (`LEVEL_vt_leakage.txt`). Record: runs/signoff-4.rst.

| Figure | tile before | tile after | top before | top after |
|---|---|---|---|---|
| RVT cells | 17,298 (97.1 %) | 17,447 (97.9 %) | 40,440 (82.1 %) | 44,912 (91.1 %) |
| LVT cells | 491 (2.8 %) | 360 (2.0 %) | 6,066 (12.3 %) | 3,421 (6.9 %) |
| SLVT cells | 33 (0.2 %) | 15 (0.1 %) | 2,780 (5.6 %) | 953 (1.9 %) |
| Cell area RVT / LVT / SLVT (um2) | 2,626.5 / 92.3 / 2.7 | 2,649.7 / 70.4 / 1.4 | 5,616.9 / 680.3 / 251.7 | 6,022.5 / 440.9 / 85.5 |
| Leakage RVT / LVT / SLVT (uW) | 2.116 / 1.098 / 0.246 | 2.133 / 0.942 / 0.172 | 4.996 / 7.779 / 31.903 | 5.471 / 5.324 / 9.795 |
| Leakage in cells (uW) | 3.460 | 3.247 | 44.68 | 20.59 |
| With the memories (uW, estimate) | 3.460 | 3.247 | 1,849.3 | 1,825.2 |
| Partition, eight tiles and top (uW) | | | 1,877.0 | 1,851.2 |
| Sign-off power check, leakage (uW) | 4.510 | 4.237 | 1,863.9 | 1,832.6 |
| Setup at SS, func (ps, sign-off) | +46.4 | +10.0 | +40.4 | +11.5 |
| Hold at FF (ps, sign-off) | +13.3 | +12.9 | +3.5 | +3.5 |

The ECO swaps only cells outside its keep-list (clock network, `scan_en` tree, port registers,
port buffers, port logic and, at the top, the logic at the tile pins) and keeps 10 ps of setup
(20 ps at the top) and 11 ps of hold on every path through a swapped cell; the specification
derives the margins. The setup slack after it therefore sits near those margins.

Open items:

- The plan's clock targets are missed while the limits hold: 494 ps of insertion against 450 ps,
  and 237 to 243 ps from the pin to the column taps against 200 ps. One attempt at the trunk was
  slower and was not kept (runs/top-trunk-1.rst). The latest arrival is set by the column-2 clock
  gates' registers, about 236 ps below their tap.
- Fast-corner hold at the top is thin: +3.5 ps in sign-off and +3.3 ps flat, on the hit input
  ports (runs/top-hold-1.rst).
- After the ECO, setup at SS keeps +10.0 ps in the tile, +11.5 ps at the top and +10.6 ps in flat
  timing, by design close to the ECO's margins; a later change to the layout has that much room.
- The ECO uses Vt swaps only. Downsizing was not used, because another drive strength has
  another width in this library and would move cells and wires.
- The RTL comparison at the top passes with 127 of 22,263 compare points (perceptron products and
  partial sums) resting on 20,000 random cycles rather than a proof; in the tile 5 of 9,849.
- The memories are counted twice in power and IR drop: the kit's Liberty gives each memory
  3.16 mW, and the limits add 3 mW or 2 mW as the specification's estimate. The figures err on the
  safe side (runs/power-1.rst). The memories' leakage is an estimate from typical-only models.
- The project's leakage script and sign-off's power check differ by about 30 % on the same
  netlist (tile after the ECO: 3.25 against 4.24 uW); the cause was not traced.
- Two mutants of the top survive that change only `s_axi_rdata` while `s_axi_rvalid` is 0,
  which the interface leaves open. Mutant 91 survives too and is proved equivalent at the top's
  pins by two equivalence jobs (`make mutant-91`, runs/mutant-91.rst).
- The receiver may hold `rd_ready` low for about 51 cycles in one stretch at the accept age limit,
  below the plan's "about 64", because an overrun is flagged when the slot's tag changes.
- DRC runs on sampled windows: 36 of the tile's 54 and 156 of the top's 780.
- The memories have no layout; the top's GDS leaves them as empty cells (doc/integration.rst).

## Release 1.0

Release 1.0 is the partition after the leakage ECO, as signed off in runs/signoff-4.rst: the views
of the table under Hand-off views, built by `make views` from the committed files, and the
integration notes for the chip team in `doc/integration.rst` (pins, port budgets, clocks with
their insertion delay and skew by corner, resets, scan, supplies and IR-drop shares, power, the
views and what is open). The views were built from commit 183caa5, and the repository tag `v1.0`
marks the commit that holds the release records. To rebuild and judge the release from a clean
checkout:

    make signoff SIGNOFF_FLAGS=--record       # both levels, the ECO, views, sign-off, own checks
    signoff run signoff/ttp_tile_leak.toml --release
    signoff run signoff/ttp_top_leak.toml --release

The second and third commands need the first one's build; the top's run reads the tile's report.
What is open at release is listed under Status.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model, vectors, function checks of both levels with coverage and mutants, RTL reset and latency simulations, both levels through placement, equivalence, floorplan, Vt and early checks |
| `make signoff` | both levels to GDS, the leakage ECO of each and its views, `signoff run` on the tile's and then the top's ECO configuration, and the scripts and simulations below on the ECO builds |
| `make tile`, `make top` | a level through synthesis, floorplan, scan, placement, clock tree, routing, GDS and views |
| `make eco`, `make eco-views`, `make eco-checks` | the leakage ECO of both levels on their routed databases, its views with the Vt and leakage report, and the scripts below on the ECO build |
| `make views` | the hand-off views of both levels, from the ECO databases |
| `make mutant-91` | the equivalence proof of the top's surviving mutant 91 (`make mutant-91-fault` for its failing controls) |
| `make signoff-scripts` | flat timing, the clock report, layout figures, Vt mix and TT leakage, the scan input check |
| `make sim-checks` | scan flush of both levels, four-state reset and latency simulations |
| `make signoff-scripts-faults`, `make sim-faults` | each own check on a spoiled input, which must fail |
| `make tile-equiv` | proves the placed tile equal to the RTL |
| `bash tb/run.sh [RUN...]` | the testbench runs |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the test vectors from the reference model |

`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`, which is
committed after a change that moves them.

`make test` runs the function checks and the layout steps side by side. On a clean checkout of
commit 806d9fd it passed all 15 steps in 848 s (14.1 minutes), against the aim of 20 minutes;
the top's function run took 706 s of it.

### Hand-off views

| Level | Folder | Contents |
|---|---|---|
| tile | `build/eco_flow/ttp_tile/views/` | `ttp_tile.gds`, `.lef`, `.v`, `.spef`, `ttp_tile_func.sdc`, `_shift.sdc`, `ttp_tile_ss.lib`, `_tt.lib`, `_ff.lib`, `scan_chains.txt`, `ttp_tile_vt_leakage.txt` |
| top | `build/eco_flow/ttp_top/views/` | the same for `ttp_top` |

The closed levels, before the ECO, keep views of the same form under `build/flow/LEVEL/views/`
(without the Vt and leakage report), which the top's build and the ECO read.

Each Liberty model is written in a session with its corner alone, from the functional SDC without
`set_driving_cell`, and the view SDCs of both modes leave it out too. The SRAM models are typical only, so figures that rest on them are estimates.

Build results go to `build/`, which is best made a link to a cache folder. Every stage is redone
when the content of its inputs changes.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout's
Python module, Verilator, Python 3, and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memory simulation models |
| `tb/` | the self-checking top-level testbench; `tb/checks/` the scan, reset and latency benches |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by level and mode |
| `eco/` | the leakage ECO script, its make rules and its planted faults |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts of both levels |
| `scripts/` | floorplan, layout, timing, clock, Vt, GDS and CI scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, the recorded figures |
| `tools/` | tool-specific make rules, the synthesis script and tool versions |
