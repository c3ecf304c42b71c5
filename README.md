# Gila-TTP

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes 3,072 chamber
wires in eight octants, scores every wire against its neighbours through programmable tables,
sums the scores into 32 sub-sectors over an eight-bin sliding window, gates them with a
hodoscope word and runs a 16-12-1 INT8 perceptron once per time bin. On an accept it streams the
raw hits of an eight-bin window out of a 32-bin history. It is built on ASAP7 for 1.125 GHz at the
slow corner, as eight instances of one hardened sector tile (`ttp_tile`) around a top level
(`ttp_top`) with 14 SRAM macros.

![Placed top level](runs/ttp_top_placed.png)

The picture is the placed top (`make top-picture`, commit 33b2870): tiles 7 to 4 in the north
row, 0 to 3 in the south row, the band with twelve history memories and the weight pair at the
east end, coloured by placement density.

## Status

The design is not signed off. The RTL of both levels is complete at full size, the testbench
passes, and both levels are placed on the designed floorplan. Clock trees, routing, GDS, the
full sign-off runs and the leakage ECO are not done yet.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 889 ps at SS, placed setup slack no worse than -45 ps (tile) | +38.8 ps, TNS 0 | runs/tile-place-1.rst |
| the same (top, tiles as blocks) | +32.2 ps, TNS 0 | runs/top-scan-ends.rst |
| Throughput at most 16 cycles a bin | 16.000 (bench workload run) | `signoff run --only bench`, commit b9eb4fa |
| At most 11 cycles from the hit input register to the gated sums | 8 cycles (by design) | doc/specification.rst, Pipeline |
| Tile routed utilization 58 % | 57.8 % foreseen, 53.2 % placed | runs/tile-place-1.rst |
| Channels between tiles at most 12 um | 11.958 um | runs/top-place-2.rst |
| Die 2:1 | 387.018 x 193.509 um | runs/top-place-2.rst |
| Tile cells (planned 24,000 at four groups) | 15,377 at six groups, the largest accepted | runs/tile-layer-groups.rst |
| Top cells of its own (estimate 18,000) | 27,192 synthesized | runs/top-place-2.rst |
| SLVT at most 25 %, RVT at least 35 % per level | tile 0.1 % / 97.1 %, top 6.2 % / 80.8 % (placed, before repair and ECO) | `make tile-vt top-vt`, commit 33b2870 |
| Equivalence of the placed tile with the RTL | equivalent (scan enable held low) | runs/tile-place-1.rst |
| Insertion delay 595 ps, skew 100 ps and 80 ps | not measured: no clock tree yet | |
| Hold at FF | not measured: placement uses ideal clocks | |
| Static IR drop 1.0 % tile, 2.0 % top | not run | |
| DRC, LVS, antennas | not run: no routing yet | |

Open items are listed in `signoff/pending` once a full sign-off run exists. Known now:

- Mutants pass at both levels with survivors left (top 26 of 30 overall and 16 of 20 in control
  logic at commit 74b1890; tile 30 of 30 and 17 of 20). The survivors and the tests that would
  catch them are listed in runs/mutants-1.rst.
- Coverage is not in CI yet; it joins at RTL freeze.
- Placement hold is -9.1 ps (tile) and -6.5 ps (top) before any hold repair.
- The west-end logic (configuration slave, readout engine) is placed in the middle columns, not
  at the west end that the plan draws, because every fence tried made timing and congestion worse.
- The receiver may hold `rd_ready` low for about 51 cycles in one stretch at the accept age limit,
  below the plan's "about 64", because an overrun is flagged when the slot's tag changes.
- The tile's timing view at the top is one slow-corner model written before the tile's clock
  tree, so the top's early checks do not judge paths through the tiles.
- The locked planned cell counts (48,000 for the tile, 36,000 for the top) are twice the
  specification's estimates of 24,000 and 18,000.
- CI takes about 25 minutes, against an aim of 20; the top's mutants take 15 of them.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model, vectors, function checks of both levels, both levels through placement, equivalence, floorplan and Vt checks, early constraint checks |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make tile-equiv` | proves the placed tile equal to the RTL |
| `make tile-check`, `make top-check` | holds a placed level to its floorplan and scan targets |
| `make tile-vt`, `make top-vt` | Vt mix of a placed level |
| `bash tb/run.sh [RUN...]` | the testbench runs in the simulator |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the test vectors from the reference model |

Build results go to `build/`, which is best made a link to a cache folder. Every stage is redone
when the content of its inputs changes.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Yosys, Python 3, and the sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memory simulation models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan and placement scripts of both levels |
| `scripts/` | floorplan, Vt and CI scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific make rules, the synthesis script and tool versions |
