# Gila-TTP

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes 3,072 chamber
wires in eight octants, scores every wire against its neighbours through programmable tables,
sums the scores into 32 sub-sectors over an eight-bin sliding window, gates them with a
hodoscope word and runs a 16-12-1 INT8 perceptron once per time bin. On an accept it streams the
raw hits of an eight-bin window out of a 32-bin history. It is built on ASAP7 as eight instances
of one hardened sector tile (`ttp_tile`) around a top level (`ttp_top`) with 14 SRAM macros, in
two speed grades from the same RTL: 1.125 GHz and 1.25 GHz at the slow corner, with the same
function, outline, pins and scan structure.

![Routed top level of release 1.3](runs/ttp_top_routed_small.png)

The routed top of release 1.3 (1.125 GHz grade, after the leakage ECO and the layer mask ECO), as
`make mask` draws it with M8 and M9 hidden, from the build of the release run at commit fc3e48d.
Tiles 7 to 4 form the north row and 0 to 3 the south row, and the band between them holds the top
logic, the twelve history memories and the two weight memories. The 1.25 GHz grade's routed top,
from the release run at commit 9596ea2, is
[runs/ttp_top_1250mhz_routed.png](runs/ttp_top_1250mhz_routed.png).

## Status

**Release 1.3 (AXI offers, 1.125 GHz scan enable): the 1.25 GHz grade is signed off, the
1.125 GHz top is open on one sign-off item.** The AXI slave no longer carries out an offer whose
valids a master reset dropped (commit db90caa; `make sim-axi-dropped` failed on the earlier RTL
and passes now), and the 1.125 GHz top times `scan_en` over three `core_clk` cycles instead of
leaving its setup untimed (commit 221d8e6; specification, section Scan enable). Both grades' tops
were laid out again from that RTL, with release 1.0's pins, and given the leakage ECO and the layer
mask ECO (`eco/mask/`, whose patches make the layer masks of release 1.2). The tiles are release
1.1's. `signoff lock` passes. Section [Release 1.3](#release-13) gives the runs and what is open.

**Release 1.2 (layer masks)** was judged in one clean `make signoff SIGNOFF_FLAGS=--release` of
commit 3ae5d8a (record [mask-eco-5](runs/mask-eco-5.rst)): `SIGNOFF PASS` for both tiles and
`ttp_top_1250mhz_mask`, and `ttp_top_mask` failed equivalence on two undecided product registers,
the same `tool:` row. Its layouts are rebuilt from that commit.

**Release 1.1: both speed grades are signed off after their leakage ECOs.** One `make signoff`
from a clean checkout of commit 37b19a0 rebuilt both grades from the RTL, ran the leakage ECO of
each level, wrote the views and gave `SIGNOFF PASS` for `ttp_tile_leak` and `ttp_top_leak`
(1.125 GHz, record compared) and `ttp_tile_1250mhz_leak` and `ttp_top_1250mhz_leak` (1.25 GHz).
Every own script, planted fault and simulation of both grades passed, and `signoff run --release`
passed on the 1.25 GHz configurations of commit 6824ff2. Releases 1.0 to 1.2 come from the RTL of
commit f6b4a21, so release 1.1's 1.125 GHz grade is release 1.0's partition, rebuilt bit for bit
from its commit.

The figures below are release 1.1's and come from that run at commit 37b19a0 ([signoff-6](runs/signoff-6.rst)) unless
the last column names another record of the [run table](runs/runs.rst). The full table, the Vt
mix, the release history and how to rebuild each release are in the
[release notes](doc/release_notes.rst).

| Target (specification) | 1.125 GHz grade | 1.25 GHz grade | Run |
|---|---|---|---|
| Setup at SS (889 / 800 ps), sign-off | tile +10.0 ps, top +11.5 ps | tile +10.7 ps, top +13.0 ps | signoff-6 |
| Hold at FF, sign-off | tile +12.9 ps, top +3.5 ps | tile +13.5 ps, top +7.8 ps | signoff-6 |
| Flat timing, setup at SS / hold at FF | +10.6 / +3.3 ps | +8.9 / +6.0 ps | signoff-6 |
| Insertion delay at most 595 ps (plan 450 ps) | 494.3 ps | 509.1 ps | signoff-6 |
| Skew at most 100 ps block-wide, 80 ps in a tile | 53.6 / 12.9 ps | 41.5 / 8.8 ps | signoff-6 |
| Throughput at most 16 cycles a bin | 16.0 | 16.0 | signoff-6 |
| At most 11 cycles, hit input register to gated sums | 8 cycles in every tile | 8 cycles in every tile | signoff-6, `make sim-latency` |
| Die 2:1, tile utilization 58 %, channels at most 12 um | 381.888 x 190.944 um, 58.1 %, 12.000 um | the same | signoff-6 |
| Static IR drop, tile / top share | 0.21 % / 1.80 % (1.0 / 2.0 %) | 0.22 % / 1.92 % (0.5 / 2.5 %) | signoff-6 |
| SLVT at most 25 %, RVT at least 35 % | tile 0.1 / 97.9 %, top 1.9 / 91.1 % | tile 0.2 / 97.1 %, top 4.1 / 86.8 % | signoff-6 |
| TT leakage after the ECO, with the memories | tile 4.237 uW, top 1,832.6 uW | tile 4.214 uW, top 1,848.7 uW | signoff-6 |
| Power, bench workload at TT (estimate) | 108.7 mW | 116.1 mW | signoff-6 |
| DRC, LVS | clean (DRC on sampled windows) | clean (DRC on sampled windows) | signoff-6 |
| Coverage of lines / branches at least 90 % | top 99.8 / 99.4 %, tile 100 / 100 % | the same | signoff-6 |

The latency simulation (`make sim-latency`, on the RTL, seeds 1 to 3) ran in `make signoff-own` of
each grade in that run and printed `latency: PASS, 8 cycles from the hit input register to the
gated sums of all eight tiles` for both, the 8 cycles of the specification's pipeline. The
1.125 GHz figures equal release 1.0's ([signoff-4](runs/signoff-4.rst), commit 183caa5).

## Release 1.3

Each grade was judged by `make signoff` with the release bars, each configuration comparing its
figures with `runs/signoff.csv` (record [top-rebuild-1](runs/top-rebuild-1.rst)). The 1.25 GHz
grade ran from a clean clone of commit 9596ea2; the later commits leave its layouts unchanged
(a rebuild at commit 2c2f06a gave identical final DEFs). The 1.125 GHz grade ran from a clean
clone of commit fc3e48d, after its top took release 1.0's pin table:

| Configuration | Verdict | Setup / hold | Cells added, TT leakage (goal) |
|---|---|---|---|
| `ttp_tile_leak` | `SIGNOFF PASS`, 29 passed | as release 1.1 | |
| `ttp_top_mask` (1.125 GHz) | `SIGNOFF FAIL`, 30 passed; equiv: `product[7][8]` undecided (pending, 'tool:') | +3.30 / +8.53 ps | 2,327, 1.8508 mW (1.8531) |
| `ttp_tile_1250mhz_leak` | `SIGNOFF PASS`, 29 passed | as release 1.1 | |
| `ttp_top_1250mhz_mask` | `SIGNOFF PASS`, 31 passed | +2.79 / +3.79 ps | 2,650, 1.8630 mW (1.8660) |

The `scan_en` tree meets its relation in the project's check (`make checks-scan-enable`, flat top,
setup at SS and hold at FF): +1,243.3 ps of setup and +103.7 ps of hold at 1.125 GHz against three cycles, and
+1,708.3 / +108.2 ps at 1.25 GHz against four, in the same runs. For the 1.125 GHz top's
equivalence, `make mask-equiv` stands in: it proves the final netlist equal to the resynthesized
top at every port, and passed at both grades in those runs. Both grades' flat timing (1.125 GHz +2.9 / +8.5 ps, 1.25 GHz +3.1 / +4.6 ps), Vt mix and
leakage bound, layout figures, scan flush, four-state reset, latency (8 cycles in every tile)
and dropped-offer simulations passed, as did every planted fault. The clock arrival and
untouched-slack checks failed at both grades, and the own clock check failed at 1.25 GHz on three
memory clock buffers (Open items). The top's LEF views equal release 1.2's at both
grades. `runs/signoff.csv` holds the figures of those builds.

## Building and signing off

You need `make`, Python 3, Verilator, OpenROAD, KLayout's Python module, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`) and the sign-off command `signoff`, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Build results go to `build/`, best made a link to a cache
folder.

    make test                       # the CI checks, which .ci/run calls (753 s for commit 72a2905 in a clean clone with an empty HOME)
    make signoff                    # both grades: build, both ECOs, views, sign-off of the final levels, own checks
    make signoff-release-1-1        # release 1.1's configurations (tile and top after the leakage ECO) on this checkout's top
    make GRADE=1250mhz mask         # the layer mask ECO of one grade's top, then mask-views, mask-checks
    make GRADE=1250mhz TARGET       # any target for the 1.25 GHz grade, under build/1250mhz/
    signoff run signoff/ttp_top_mask.toml --release
    signoff run signoff/ttp_top_1250mhz_mask.toml --release
    make signoff GRADES=1250mhz GRADE=1250mhz SIGNOFF_FLAGS=--release   # one grade alone

`make signoff` compares both grades with their records, and the release runs need its build.
`make views` writes the hand-off views of both levels, which the Gila-TTP integration notes list
in section Hand-off views. Release 1.0 is rebuilt by `make signoff` in a clean checkout of its
commit e53fc10, releases 1.1 and 1.2 in one of 37b19a0 and 3ae5d8a (the Gila-TTP release notes),
and the release notes also hold the table of every make target.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, [integration notes](doc/integration.rst), [release notes](doc/release_notes.rst) |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memory simulation models |
| `tb/` | the self-checking top-level testbench; `tb/checks/` the scan, reset and latency benches |
| `model/`, `tests/cases/` | the bit-exact reference model and the vector generator, the generated test vectors |
| `constraints/` | SDC by level and mode |
| `eco/` | the leakage ECO script, its make rules and its planted faults; `eco/mask/` the layer mask change: RTL, bench and model patches, generated vectors and the ECO scripts |
| `flow/`, `scripts/` | layout scripts of both levels, and the floorplan, timing, clock, Vt, GDS and CI scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, the recorded figures |
| `tools/` | tool-specific make rules, the synthesis script and tool versions |

## Open items

Releases 1.2 and 1.3, the layer mask ECO on the top (records [mask-eco-1](runs/mask-eco-1.rst)
to [mask-eco-5](runs/mask-eco-5.rst) and [top-rebuild-1](runs/top-rebuild-1.rst)). Each item has
a row in `signoff/pending` with its figure; the rows of the own checks (`mask-own:*`) name no
sign-off configuration:

- `ttp_top_mask` equivalence: sign-off leaves `product[7][8]` of the perceptron undecided at its
  solver's fixed effort (`signoff/pending`, 'tool:' row), so the 1.125 GHz top is not signed off
  and its `--release` run fails; `make mask-equiv` stands in.
- The clock reaches the hit input registers later than before the ECO, by +9.3 ps (1.125 GHz)
  and +15.2 ps (1.25 GHz) at SS in the release runs, against the review's limit of 0.5 ps (review
  item M2). New and moved wires beside the clock trunk add to its load, and where a column has no
  register tree net free of hit input registers the layer copies' leaf wire hangs on one that
  also feeds their leaves.
- Endpoints that share no net with the change lose up to 27.4 ps (1.125 GHz) and 28.7 ps
  (1.25 GHz) of setup at SS, more than the record's tolerance of 2 % of the period.
- At 1.25 GHz the own clock check reads 67.7 ps of slew at TT at the inputs of three memory clock
  buffers, against 60 ps: column 0's layer-copy leaf wire hangs on the net that feeds them.
  Sign-off's clocks check, on the register clock pins, passed (35.7 ps at most).
- Released registers that the new logic reads carry a buffer's load.
- Mutant 94 of the control draw survives: it changes `s_axi_rdata` only while `s_axi_rvalid` is 0
  (reasoned in record top-rebuild-1, not proved), like mutants 7 and 95.
- The 1.125 GHz `scan_en` relation of three cycles, like the 1.25 GHz one, rests on a requirement
  on the chip's test controller, with no proof or testbench assertion.
- No own check compares the top's pins with release 1.0's table; the LEF views were compared by
  hand for this release.

Release 1.1:

Nothing is open under the sign-off limits. The main remaining items are listed below, and the
Gila-TTP release notes, section Open items, give them in full with the others.

- The plan's clock targets are missed while the limits hold: 494 ps and 509 ps of insertion
  against 450 ps, and about 240 ps from the pin to the column taps against 200 ps.
- Fast-corner hold at the top is thin, +3.5 ps and +7.8 ps, on input ports. The gap between the
  project's timing and sign-off there is traced in [timing-gaps-1](runs/timing-gaps-1.rst).
- After the ECO, setup sits near the ECO's margins (about 10 ps) in both grades.
- Each grade's scan chains need their own test patterns.
- The memories have typical-only models and no layout, and are counted twice in power and IR drop.
- DRC runs on sampled windows, and 127 of the top's 22,263 RTL compare points rest on random
  cycles rather than a proof.
- Two top mutants survive on `s_axi_rdata` while `s_axi_rvalid` is 0, and mutant 91 is proved
  equivalent.
- After an accept at the age limit the readout receiver may hold `rd_ready` low for 26 cycles in
  all during a packet, or up to 51 cycles in one stretch, below the plan's 64.
- `make test` took 12 to 22 minutes in clean clones, close to the 20-minute aim.
