# Gila-TTP

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes 3,072 chamber
wires in eight octants, scores every wire against its neighbours through programmable tables,
sums the scores into 32 sub-sectors over an eight-bin sliding window, gates them with a
hodoscope word and runs a 16-12-1 INT8 perceptron once per time bin. On an accept it streams the
raw hits of an eight-bin window out of a 32-bin history. It is built on ASAP7 for 1.125 GHz at the
slow corner, as eight instances of one hardened sector tile (`ttp_tile`) around a top level
(`ttp_top`) with 14 SRAM macros.

![Routed top level](runs/ttp_top_routed.png)

The picture is the routed top (`make top-final`, commit 4b59cda): tiles 7 to 4 in the north row
and 0 to 3 in the south row, the hit wires crossing them on M7 to the band, and the band with the
feeders, the history and weight memories and the classifier. `runs/ttp_tile_routed.png` shows the
routed tile (`make tile-final`, commit 5be5aa9).

## Status

The design is not signed off. Both levels are routed to GDS and have their hand-off views. The tile
signs off (`SIGNOFF PASS`, runs/signoff-1.rst). The top's sign-off run on commit 4b59cda is
recorded in runs/signoff-2.rst: it passes every check but two, equivalence and the RTL comparison,
which fail on the tile scan inputs that the scan stitching rewires and that the sign-off
command has no way to name for a hardened block. Those two stand in `signoff/pending` as the
command's limit, with the scan flush simulation standing in. The project's own scripts and
simulations pass (`make signoff-scripts`, `make sim-checks`). The leakage ECO has not run.

**RTL freeze.** The RTL is frozen at commit f6b4a21, the last commit that changed `rtl/`. A later
RTL change needs a reason from a report, a review finding or a failing test.

The figures below come from the runs named in the last column: the top and the scripts of commit
4b59cda, with the tile of commit 5be5aa9, whose layout is unchanged since.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 889 ps at SS, setup | tile +46.4 ps, top +38.0 ps (sign-off); flat +31.0 ps | runs/signoff-1.rst, runs/signoff-2.rst |
| Hold at FF | tile +13.3 ps, top +9.9 ps (sign-off); flat +9.1 ps | runs/signoff-1.rst, runs/signoff-2.rst |
| Shift mode (200 MHz), both levels | setup +1,921.7 ps, hold +9.1 ps (flat) | runs/signoff-2.rst |
| Insertion delay at most 595 ps (target 450) | 509 ps at SS, pin to the latest memory or tile register | runs/signoff-2.rst |
| Skew at most 100 ps block-wide, 80 ps in a tile | 45.9 ps and 12.9 ps at SS | runs/signoff-2.rst |
| Port registers within 30 ps of the mean | top -10.6 to +15.5 ps, tile -7.1 to +3.7 ps | runs/signoff-2.rst |
| Clock slew at TT at most 60 ps, every tree pin | tile 39.8 ps, top 51.1 ps | runs/signoff-2.rst |
| Throughput at most 16 cycles a bin | 16.0 (bench workload run) | runs/signoff-2.rst |
| At most 11 cycles from the hit input register to the gated sums | 8 cycles | runs/signoff-2.rst |
| Tile routed utilization 58 % | 58.1 % | runs/tile-route-1.rst |
| Channels between tiles at most 12 um | 12.000 um, no cells | runs/signoff-2.rst |
| Die 2:1 | 381.888 x 190.944 um | runs/signoff-2.rst |
| Static IR drop 1.0 % tile, 2.0 % top | tile passes; top 1.62 % (VDD), 1.80 % (VSS) | runs/top-grid-1.rst |
| DRC, LVS | clean at both levels (top DRC on sampled windows) | runs/signoff-1.rst, runs/signoff-2.rst |
| SLVT at most 25 %, RVT at least 35 % per level | tile 0.2 % / 97.1 %, top 6.8 % / 82.1 % | runs/signoff-2.rst |
| TT leakage (the ECO's starting figure) | tile 3.46 uW, top 53.1 uW in cells | runs/signoff-2.rst |
| Coverage at least 90 % of lines and branches | top 99.8 % / 99.4 %, tile 100 % / 100 % | runs/mutants-2.rst |
| Mutants (26 of 30, 14 of 20 in control) | top 29 / 18, tile 30 / 20 | runs/mutants-2.rst |
| Scan chains at most about 600 flops, flushed | 64 top chains up to 560 flops, all flushed on the routed netlists | runs/signoff-2.rst |
| No control output unknown after reset, also after a scan shift | passes on the RTL and the routed netlists | runs/signoff-2.rst |

Open items, besides the rows of `signoff/pending`:

- The sign-off command cannot name a hardened block's scan pins as inserted, so the top's
  equivalence and RTL checks fail on the 48 tile scan inputs; the scan flush simulation of the
  routed top with its tiles stands in, and equivalence of the routed tile with its RTL passes.
- The top's clock trunk costs the plan's targets of 200 ps to the column taps (239 to 241 ps) and
  450 ps of insertion (509 ps); the limits hold.
- Fast-corner hold at the top is thin (+9.9 ps in sign-off, +9.1 ps flat).
- Two mutants of the top survive that change only `s_axi_rdata` while `s_axi_rvalid` is 0, which
  the interface leaves open; one survivor (91) is believed equivalent, without a proof.
- The receiver may hold `rd_ready` low for about 51 cycles in one stretch at the accept age limit,
  below the plan's "about 64", because an overrun is flagged when the slot's tag changes.
- The locked planned cell counts (48,000 for the tile, 36,000 for the top) are twice the
  specification's estimates of 24,000 and 18,000.
- The memory models carry no power, so the top's power and IR figures rest on the
  specification's estimates for them.
- CI takes about 22 minutes (15 steps, commit 93d151f), against an aim of 20.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model, vectors, function checks of both levels with coverage and mutants, RTL reset and latency simulations, both levels through placement, equivalence, floorplan, Vt and early checks |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top, the scripts and simulations below |
| `make tile`, `make top` | a level through synthesis, floorplan, scan, placement, clock tree, routing, GDS and views |
| `make views` | the hand-off views of both levels |
| `make signoff-scripts` | flat timing, the clock report, layout figures, Vt mix and TT leakage |
| `make sim-checks` | scan flush of both levels, four-state reset and latency simulations |
| `make signoff-scripts-faults`, `make sim-faults` | each own check on a spoiled input, which must fail |
| `make tile-equiv` | proves the placed tile equal to the RTL |
| `bash tb/run.sh [RUN...]` | the testbench runs |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the test vectors from the reference model |

`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`, which is
committed after a change that moves them.

### Hand-off views

| Level | Folder | Contents |
|---|---|---|
| tile | `build/flow/ttp_tile/views/` | `ttp_tile.gds`, `.lef`, `.v`, `.spef`, `.sdc`, `ttp_tile_ss.lib`, `_tt.lib`, `_ff.lib`, `scan_chains.txt` |
| top | `build/flow/ttp_top/views/` | the same for `ttp_top` |

Each Liberty model is written in a session with its corner alone, from an SDC without
`set_driving_cell`. The SRAM models are typical only, so figures that rest on them are estimates.

Build results go to `build/`, which is best made a link to a cache folder. Every stage is redone
when the content of its inputs changes.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout's
Python module, Verilator, Python 3, and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memory simulation models |
| `tb/` | the self-checking top-level testbench; `tb/checks/` the scan, reset and latency benches |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts of both levels |
| `scripts/` | floorplan, layout, timing, clock, Vt, GDS and CI scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, the recorded figures |
| `tools/` | tool-specific make rules, the synthesis script and tool versions |
