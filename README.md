# Gila-TTP

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes 3,072 chamber
wires in eight octants, scores every wire against its neighbours through programmable tables,
sums the scores into 32 sub-sectors over an eight-bin sliding window, gates them with a
hodoscope word and runs a 16-12-1 INT8 perceptron once per time bin. On an accept it streams the
raw hits of an eight-bin window out of a 32-bin history. It is built on ASAP7 as eight instances
of one hardened sector tile (`ttp_tile`) around a top level (`ttp_top`) with 14 SRAM macros, in
two speed grades from the same RTL: 1.125 GHz and 1.25 GHz at the slow corner, with the same
function, outline, pins and scan structure.

![Placed top level](runs/ttp_top_placed_small.png)

The picture is the placed top of commit 10ff053 (`make top-picture`): tiles 7 to 4 in the north
row and 0 to 3 in the south row, and between them the band with its cells (yellow), the twelve
history memories and the two weight memories. `runs/ttp_top_placed.png` is the full-size copy,
`runs/ttp_top_column.png` a close-up of band column 3, and `runs/ttp_top_routed.png` and
`runs/ttp_tile_routed.png` show the routed top and tile.

## Status

**Release 1.1.** Both speed grades are signed off after their leakage ECOs. One `make signoff`
run from a clean checkout of commit 37b19a0 rebuilt both grades from the RTL to their closed,
routed databases, ran the leakage ECO of each level and wrote the views, and gave `SIGNOFF PASS`
for `ttp_tile_leak` and `ttp_top_leak` (the 1.125 GHz grade, with its record compared) and for
`ttp_tile_1250mhz_leak` and `ttp_top_1250mhz_leak` (the 1.25 GHz grade); every script, planted
fault and simulation of both grades passed (runs/signoff-6.rst). `signoff run --release` then
passed on both of the 1.25 GHz grade's ECO configurations. The 1.25 GHz grade's closed
levels before the ECO, the tile and the top rebuilt with release 1.0's pins, gave `SIGNOFF PASS`
as `ttp_tile_1250mhz` and `ttp_top_1250mhz` in runs of their own, recorded (runs/signoff-5.rst).
`signoff/pending` is empty.

The RTL is unchanged since release 1.0, so the 1.125 GHz grade of release 1.1 is release 1.0's
partition: its layouts rebuild bit for bit and its sign-off repeats its recorded figures. The
1.25 GHz grade closes at 800 ps with its own constraints, tile port budgets, repair margins and
Vt use, selected by `GRADE=1250mhz` (specification, Speed grade 1.25 GHz). Its closure is recorded
group by group in runs/grade-groups-1.rst.

**RTL freeze.** The RTL is frozen at commit f6b4a21, the last commit that changed `rtl/`. No path
report of the 1.25 GHz grade needed an RTL change: the grade's settings closed every group. A
later RTL change needs a reason from a report, a review finding or a failing test, and would have
to be signed off again at both grades.

Every figure below comes from the run of release 1.1 at commit 37b19a0 (runs/signoff-6.rst)
unless the last column names another record. The ECO changes only cell masters in place, so the
clock, area, layout and function figures equal those of the closed levels.

| Target (specification) | 1.125 GHz grade | 1.25 GHz grade | Run |
|---|---|---|---|
| core_clk at SS, setup (889 ps / 800 ps) | tile +10.0 ps, top +11.5 ps (sign-off); flat +10.6 ps. Before the ECO +46.4, +40.4 and +34.0 ps | tile +10.7 ps, top +13.0 ps (sign-off); flat +8.9 ps. Before the ECO +10.6, +14.0 and +8.9 ps | signoff-6, signoff-5 |
| Hold at FF | tile +12.9 ps, top +3.5 ps (sign-off); flat +3.3 ps, on hit input ports | tile +13.5 ps, top +7.8 ps (sign-off); flat +6.0 ps (+2.9 ps at SS) | signoff-6, top-hold-1 |
| Shift mode (200 MHz), both levels | top setup +1,917.4 ps, hold +3.5 ps (sign-off); flat setup +1,916.9 ps | top setup +1910.9 ps, hold +7.4 ps (sign-off); flat setup +1,909.8 ps | signoff-6 |
| Insertion delay at most 595 ps (target 450) | 494.3 ps at SS; target missed | 509.1 ps at SS; target missed | signoff-6, top-trunk-1 |
| Pin to column tap (target 200 ps) | 237 to 243 ps at SS; target missed | 240 to 241 ps at SS; target missed | top-trunk-1, grade-groups-1 |
| Skew at most 100 ps block-wide, 80 ps in a tile | 53.6 ps and 12.9 ps at SS | 41.5 ps and 8.8 ps at SS | signoff-6 |
| Port registers within 30 ps of the mean | top -12.3 to +12.7 ps, tile -7.1 to +3.7 ps at SS | top -13.5 to +18.0 ps, tile -3.3 to +1.8 ps at SS | signoff-6 |
| Clock slew at TT at most 60 ps, every tree pin | tile 39.8 ps, top 44.1 ps | tile 44.0 ps, top 44.0 ps | signoff-6 |
| Throughput at most 16 cycles a bin | 16.0 (bench workload run) | 16.0 (bench workload run) | signoff-6 |
| At most 11 cycles from the hit input register to the gated sums | 11 cycles in every tile (latency simulation) | the same RTL, 11 cycles | signoff-6 |
| Die area at most 4,918 um2 (tile) and 72,920 um2 (top) | 4,917.3 um2 and 72,919.2 um2 | the same outlines | signoff-6 |
| Pin places | | every pin of both levels at release 1.0's place | grade-groups-1 |
| Tile cells at most 31,000 (a ceiling) | 15,375 after synthesis | 15,426 after synthesis | signoff-6 |
| Tile routed utilization 58 % | 58.1 % | 58.1 % | signoff-6 |
| Channels between tiles at most 12 um | 12.000 um, no cells | 12.000 um, no cells | signoff-6 |
| Die 2:1 | 381.888 x 190.944 um | the same | signoff-6 |
| Static IR drop (tile / top: 1.0 % / 2.0 %, grade 0.5 % / 2.5 %) | tile 0.21 %, top 1.80 % | tile 0.22 %, top 1.92 % | signoff-6 |
| DRC, LVS | clean at both levels (DRC on sampled windows) | clean at both levels (DRC on sampled windows) | signoff-6 |
| SLVT at most 25 %, RVT at least 35 % per level | tile 0.1 % / 97.9 %, top 1.9 % / 91.1 % | tile 0.2 % / 97.1 %, top 4.1 % / 86.8 % | signoff-6 |
| TT leakage below the closed level's (the ECO's goal) | tile 4.510 to 4.237 uW, top 1,863.9 to 1,832.6 uW with the memories (sign-off power) | tile 6.937 to 4.214 uW, top 1,899.3 to 1,848.7 uW with the memories (sign-off power) | signoff-6, signoff-5 |
| Power (bench workload, TT) | 108.7 mW, an estimate (memories counted twice) | 116.1 mW, an estimate (memories counted twice) | signoff-6, power-1 |
| Coverage at least 90 % of lines and branches | top 99.8 % / 99.4 %, tile 100 % / 100 % | top 99.8 % / 99.4 %, tile 100 % / 100 % | signoff-6 |
| Mutants (26 of 30, 14 of 20 in control) | top 29 / 18, tile 30 / 20 | top 96.7 % / 90.0 %, tile 100.0 % / 100.0 % of mutants caught | signoff-6 |
| Scan chains at most about 600 flops, flushed | 64 top chains up to 560 flops, all flushed on the ECO netlists | the same chains, all flushed on the ECO netlists | signoff-6 |
| No control output unknown after reset, also after a scan shift | passes on the RTL and the ECO netlists | passes on the RTL and the ECO netlists | signoff-6 |

Runs are the records `runs/NAME.rst`. The 1.125 GHz figures are release 1.0's (signoff-4, commit
183caa5), which the run of release 1.1 repeated with its record compared.

### Vt mix and leakage, before and after the leakage ECO (1.125 GHz grade)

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

The 1.25 GHz grade, on the same terms (record: runs/signoff-6.rst; its closed levels:
runs/signoff-5.rst):

| Figure | tile before | tile after | top before | top after |
|---|---|---|---|---|
| RVT cells | 16,756 (94.5 %) | 17,217 (97.1 %) | 38,128 (75.8 %) | 43,666 (86.8 %) |
| LVT cells | 757 (4.3 %) | 471 (2.7 %) | 6,991 (13.9 %) | 4,601 (9.1 %) |
| SLVT cells | 210 (1.2 %) | 35 (0.2 %) | 5,192 (10.3 %) | 2,044 (4.1 %) |
| Leakage RVT / LVT / SLVT (uW) | 2.079 / 1.318 / 2.374 | 2.132 / 1.016 / 0.233 | 4.788 / 8.397 / 59.268 | 5.387 / 6.398 / 20.419 |
| Leakage in cells (uW) | 5.771 | 3.381 | 72.454 | 32.204 |
| With the memories (uW, estimate) | 5.771 | 3.381 | 1,877.1 | 1,836.8 |
| Partition, eight tiles and top (uW) | | | 1,923.2 | 1,863.9 |
| Sign-off power check, leakage (uW) | 6.937 | 4.214 | 1,899.3 | 1,848.7 |
| Setup at SS, func (ps, sign-off) | +10.6 | +10.7 ps | +14.0 ps | +13.0 ps |
| Hold at FF (ps, sign-off) | +12.6 | +13.5 ps | +6.2 | +7.8 ps |

The ECO swaps only cells outside its keep-list (clock network, `scan_en` tree, port registers,
port buffers, port logic and, at the top, the logic at the tile pins) and keeps 10 ps of setup
(20 ps at the top) and 11 ps of hold on every path through a swapped cell; the specification
derives the margins, and runs/eco-correlation-1.rst measures the ECO session's error at 800 ps
endpoint by endpoint, which the margins cover. The setup slack after it therefore sits near those
margins.

Open items:

- The plan's clock targets are missed while the limits hold: 494 ps of insertion (1.125 GHz) and
  509 ps (1.25 GHz) against 450 ps, and about 240 ps from the pin to the column taps against
  200 ps. One attempt at the trunk was slower and was not kept (runs/top-trunk-1.rst).
- Fast-corner hold at the top is thin in both grades: +3.5 ps and +7.8 ps in sign-off, on input
  ports (runs/top-hold-1.rst). At 800 ps a wider hold repair margin (15 or 20 ps) made sign-off miss
  setup on the hodoscope inputs, so the grade keeps 10 ps (runs/grade-groups-1.rst). The flow's
  two-corner session reads -1.9 ps of hold at SS on `accept_bin[10]`, and the project's flat
  timing +2.9 ps, where sign-off reads +7.4 ps; the cause of the gap on these input paths, whose
  delay counts from a reference pin's clock arrival, was not traced.
- After the ECO, setup at SS sits near the ECO's margins by design in both grades; a later change
  to the layout has that much room.
- The 1.25 GHz grade's `scan_en` relation (a setup multicycle of four `core_clk` cycles from the
  port to the SE pins) rests on a requirement on the chip's test controller, which the integration
  notes state. No proof or testbench assertion backs it: it starts at an input port, and the
  testbench is locked. It is read only by the layout flow; sign-off holds `scan_en` constant in
  both modes, so no sign-off figure rests on it.
- The grade's scan chains keep release 1.0's ports, lengths and inverting ends, but the flops in
  each chain and their order follow the grade's placement, so test patterns are made per grade.
- The tile's bin accumulator stays a ripple of full adders in both grades; at 800 ps it closes
  by shorter paths and LVT cells (+36 ps in the flow). Synthesis built wider adders only at the top.
- The leakage ECO's margins were measured at 800 ps against the ECO session run on sign-off's
  extraction, not against sign-off's own timing, and only on the ECO's final databases, at SS and
  FF, in the functional mode, with the tiles as models at the top (runs/eco-correlation-1.rst).
  That session reads the top's worst hold 2.9 ps (FF) and 6.4 ps (SS) under sign-off's figure.
- The ECO uses Vt swaps only. Downsizing was not used, because another drive strength has
  another width in this library and would move cells and wires.
- The RTL comparison at the top passes with 127 of 22,263 compare points (perceptron products and
  partial sums) resting on 20,000 random cycles rather than a proof; in the tile 5 of 9,849.
- The memories are counted twice in power and IR drop: the kit's Liberty gives each memory
  3.16 mW, and the limits add 3 mW or 2 mW as the specification's estimate. The figures err on the
  safe side (runs/power-1.rst). The memories' leakage is an estimate from typical-only models.
- The project's leakage figure uses the timer's default activity and sign-off's power check the
  workload's; with the workload's activity the project's session reads sign-off's figure exactly
  (runs/leakage-trace-1.rst). The hand-off report states its activity and counts every cell.
- Two mutants of the top survive that change only `s_axi_rdata` while `s_axi_rvalid` is 0,
  which the interface leaves open. Mutant 91 survives too and is proved equivalent at the top's
  pins by two equivalence jobs (`make mutant-91`, runs/mutant-91.rst).
- The receiver may hold `rd_ready` low for about 51 cycles in one stretch at the accept age limit,
  below the plan's "about 64", because an overrun is flagged when the slot's tag changes.
- DRC runs on sampled windows: 36 of the tile's 54 and 156 of the top's 780.
- The memories have no layout; the top's GDS leaves them as empty cells (doc/integration.rst).
- The path-group timer session reads the 1.25 GHz tile's output paths 27 to 33 ps worse than
  sign-off does on the same layout; the cause was not traced (runs/grade-groups-1.rst).
- `make test` takes 17 to 20 minutes on a clean checkout (16.7 minutes at 9a95432 alone on the
  machine, 19.8 minutes at af7e581 with a sign-off run beside it), close to the 20-minute aim;
  the steps added for the grade take about 4 minutes.

## Release 1.1

Release 1.1 holds both speed grades after their leakage ECOs, as signed off in
runs/signoff-6.rst from commit 37b19a0:

- the 1.125 GHz grade, unchanged from release 1.0 (same RTL, layouts rebuilt bit for bit, record
  compared), signed off as `ttp_tile_leak` and `ttp_top_leak`;
- the 1.25 GHz grade, signed off as `ttp_tile_1250mhz_leak` and `ttp_top_1250mhz_leak` after
  its leakage ECO, also with `--release`, and as `ttp_tile_1250mhz` and `ttp_top_1250mhz` before
  it (runs/signoff-5.rst).

Each grade's views are built by `make views` (add `GRADE=1250mhz` for the faster grade) into the
folders under Hand-off views, and `doc/integration.rst` describes both grades. To rebuild and
judge release 1.1 from a clean checkout:

    make signoff                                  # both grades, ECOs, views, sign-off, own checks
    signoff run signoff/ttp_tile_1250mhz_leak.toml --release
    signoff run signoff/ttp_top_1250mhz_leak.toml --release
    make GRADE=1250mhz signoff-closed             # the grade's closed levels

The first command compares both grades with their records. The others need its build, and each
top run reads the report of the tile run before it. For release 1.1 the first command ran with
`SIGNOFF_FLAGS_1250mhz=--record` at commit 37b19a0, which wrote the 1.25 GHz grade's figures, and
the two release runs passed after it with the configurations of commit 6824ff2
(runs/signoff-6.rst). The closed levels passed in runs of their own (runs/signoff-5.rst).
Between 37b19a0 and 6824ff2 only the grade's top leakage goal changed, from 1.9 to 1.8993 mW, to
lie under the rebuilt closed top's figure.

## Release 1.0

Release 1.0 is the 1.125 GHz grade after the leakage ECO, as signed off in runs/signoff-4.rst: the
views of the table under Hand-off views, built by `make views` from the committed files, and the
integration notes for the chip team in `doc/integration.rst` (pins, port budgets, clocks with
their insertion delay and skew by corner, resets, scan, supplies and IR-drop shares, power, the
views and what is open). Its views were built from commit 183caa5. Its records were committed in
571d905 (`runs/signoff.csv`) and c9f22fe (`runs/signoff-4.rst`), and commit e53fc10 holds the
release as handed off, with its integration notes. The repository carries no release tag. To
rebuild and judge release 1.0 from a clean checkout of e53fc10:

    git checkout e53fc10
    make signoff                              # both levels, the ECO, views, sign-off, own checks
    signoff run signoff/ttp_tile_leak.toml --release
    signoff run signoff/ttp_top_leak.toml --release

The second and third commands need the first one's build; the top's run reads the tile's report.
What was open at release 1.0 is listed in its integration notes.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks: model, vectors, function checks of both levels with coverage and mutants, RTL reset and latency simulations, both levels through placement, equivalence, floorplan, Vt and early checks, and the 1.25 GHz tile through placement with its floorplan, Vt and early checks |
| `make signoff` | both grades side by side: both levels to GDS, the leakage ECO of each and its views, `signoff run` on each grade's tile and then top ECO configuration, and the scripts and simulations below on each grade's ECO build |
| `make GRADE=1250mhz TARGET` | any target below for the 1.25 GHz grade, built under `build/1250mhz/`; the default grade is 1125mhz, built under `build/` |
| `make signoff-closed` | `signoff run` on the grade's closed tile and top, before the ECO |
| `make signoff-own` | the grade's own scripts, planted faults and simulations on its ECO build |
| `make paths-tile`, `make paths-top` | setup endpoints under the grade's cut, grouped by cause (`PATHS_STAGE=place` for the placed level) |
| `make tile`, `make top` | a level through synthesis, floorplan, scan, placement, clock tree, routing, GDS and views |
| `make eco`, `make eco-views`, `make eco-checks` | the leakage ECO of both levels on their routed databases, its views with the Vt and leakage report, and the scripts below on the ECO build |
| `make eco-correlation` | the ECO session's slack at every endpoint against the same session on sign-off's extraction, from the ECO build and the sign-off runs of its configurations |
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

`make test` runs the function checks and the layout steps side by side, the 1.25 GHz grade's tile
through placement among them. On a clean checkout of commit 9a95432 with an empty home folder it
passed all 19 steps in 999 s (16.7 minutes) with nothing else running; at commit af7e581 it took
1,187 s (19.8 minutes) with a sign-off run of 8 jobs beside it. The aim is 20 minutes.

### Hand-off views

| Level | Folder | Contents |
|---|---|---|
| tile | `build/eco_flow/ttp_tile/views/` | `ttp_tile.gds`, `.lef`, `.v`, `.spef`, `ttp_tile_func.sdc`, `_shift.sdc`, `ttp_tile_ss.lib`, `_tt.lib`, `_ff.lib`, `scan_chains.txt`, `ttp_tile_vt_leakage.txt` |
| top | `build/eco_flow/ttp_top/views/` | the same for `ttp_top` |
| tile, 1.25 GHz | `build/1250mhz/eco_flow/ttp_tile/views/` | the same set for the grade |
| top, 1.25 GHz | `build/1250mhz/eco_flow/ttp_top/views/` | the same set for the grade |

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
