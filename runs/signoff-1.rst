First sign-off of both levels
=============================

Run: ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
5be5aa9 (RTL of commit f6b4a21), 56 minutes. It built both levels to GDS and their views, ran
``signoff run`` on the tile and then on the top (both modes, SS, TT and FF), and then the
project's own scripts and simulations. ``runs/signoff.csv`` holds the figures that it recorded.

Verdicts
--------

=========  ========================  ====================================================
Level      Verdict                   Checks that failed
=========  ========================  ====================================================
ttp_tile   SIGNOFF PASS              none (25 passed)
ttp_top    SIGNOFF FAIL              structure, crossings, equiv, rtl, ir, drc (22 passed)
=========  ========================  ====================================================

The tile's earlier run on commit be23e14 had failed structure (its ``test_mode`` input was read
by no logic) and parasitics, power and IR (the bracketed names of the scan-out inverters lost
their parasitics). Both were mended in the flow and the RTL before this run.

At the top, two failures were mended in the configuration after the run and checked again with
``signoff run signoff/ttp_top.toml --only structure,crossings`` on the same layout (both pass):

- structure: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, because the slave answers
  only OKAY and SLVERR. They are now listed under ``[[allow]]`` with that reason.
- crossings: 2,565 single-cycle paths between ``axi_clk`` and ``core_clk`` had no entry. The two
  clocks come from one source and are edge-aligned, as the specification states, so they are
  now declared related.

The others stand in ``signoff/pending``::

    FAIL  equiv   fail macros: 48 of 1712 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
    FAIL  rtl     error registers: 196 of 6782 registers' next states are undecided, with differences elsewhere: u_classifier.u_perceptron.partial[0][2], ...
    FAIL  ir      fail drop/VDD: 2.0341 % (at most 2), 14.2 mV at u_classifier.u_perceptron.u_weights_a.u_macro (371.456, 84.096)
                  fail drop/VSS: 2.3933 % (at most 2), 16.8 mV at u_classifier.u_perceptron.u_weights_a.u_macro (371.456, 83.712)
    FAIL  drc     fail rule/M7.W.2: 234 of 'Max. horizontal width of M7 : 640nm' at (168.28, 94.61) ...
                  fail rule/V6.S.1-2-3: 2588 of 'Min. spacing between V6 : 45nm' at (168.12, 94.50) ...

The equiv and rtl misses are the tile scan inputs that the stitching rewires to top flops, which
the configuration has no way to name for a hardened block, so they are listed as the command's
limit. The IR and DRC misses are the top's power grid: its M6 to M9 via stacks in the band break
the M7 width and V6 spacing rules, and the weight memories at the east end see 2.0% and 2.4% of
drop. DRC ran on 36 of the die's windows, so the marker counts are samples.

Correction (record "Closure sign-off of both levels"): the equivalence and RTL misses were not a
limit of the sign-off command. They came from the scan stitching, which drove the tile scan
inputs from top flops where the RTL drives them from top ports. With each tile scan input driven
by its own port through buffers, both checks pass at the top, and the pending rows are gone.

Figures
-------

=====================================  ==================  ==================
Figure                                 ttp_tile            ttp_top
=====================================  ==================  ==================
Setup slack, func, SS                  +46.4 ps            +28.1 ps
Hold slack, func, FF                   +13.3 ps            +3.4 ps
Hold slack, func, TT                   n/a                 +14.4 ps
Setup slack, shift, SS                 n/a                 +1,922 ps
Clock latency, SS                      n/a                 422 ps (mean)
Clock skew (sign-off)                  n/a                 32.3 ps
Port registers from the mean           n/a                 17.8 ps
Clock-pin slew, TT                     n/a                 26.8 ps
Power (workload run)                   2.08 mW             108.6 mW (100.8 in macros and tiles)
IR drop                                within 1.0 %        2.39 % (VSS)
Synthesized cells                      15,375              27,336
Cell area (no fill, taps)              2,721.5 um2         6,528.6 um2
Die                                    4,917.3 um2         72,919.2 um2
Coverage, lines / branches             100 % / 100 %       99.8 % / 99.4 %
Mutants, all / control                 30 of 30 / 20/20    29 of 30 / 18 of 20
Router violations                      0                   0
All levels' cells                      n/a                 150,211
=====================================  ==================  ==================

The memory power is the specification's estimate (3 mW a history memory, 2 mW a weight
memory), since their models carry none, so the top's power and IR figures are estimates.

The project's scripts
---------------------

``make signoff-scripts`` (flat timing, clocks, layout figures, Vt and leakage) and ``make
sim-checks`` (scan flush, four-state reset, latency, each with its spoiled-input runs) ran on the
same build.

========================================  ============================================  =========
Item                                      Result                                        Verdict
========================================  ============================================  =========
Flat timing, func, SS                     setup +18.3 ps, hold +33.3 ps                 pass
Flat timing, func, FF                     setup +214.4 ps, hold +4.1 ps                 pass
Flat timing, shift, SS and FF             setup +1,921.5 ps, hold +4.1 ps               pass
Into and out of the tiles, func, SS       setup +151.5 and +128.6 ps                    pass
Into and out of the tiles, func, FF       hold +55.5 and +35.4 ps                       pass
Insertion delay, top, SS                  468.1 ps at a history memory (target 450)     pass
Insertion delay, tile, SS                 183.9 ps                                      pass
Skew, top, SS / TT / FF                   47.8 / 39.2 / 42.9 ps                         pass
Skew inside a tile, SS                    12.9 ps                                       pass
Port registers from the mean, top, SS     -13.9 to +17.9 ps (873 registers)             pass
Port registers from the mean, tile, SS    -7.1 to +3.7 ps (146 registers)               pass
Clock slew at TT, tile                    39.8 ps at every tree pin                     pass
Clock slew at TT, top                     66.6 ps at clock_node_west/A and _east/A      fail
Tile routed utilization                   58.1 % (window 56 to 60 %)                    pass
Channels between tiles                    12.000 um, no cells or rows                   pass
Die aspect                                381.888 x 190.944 um, 2:1                     pass
Vt mix, tile                              RVT 97.1 %, LVT 2.8 %, SLVT 0.2 %              pass
Vt mix, top                               RVT 81.5 %, LVT 11.4 %, SLVT 7.1 %             pass
Leakage at TT, tile                       3.46 uW                                       figure
Leakage at TT, top                        52.3 uW in cells, 1,857 uW with memories      figure
Scan flush, tile and top                  6 and 64 chains, longest 560                  pass
Four-state reset, RTL and routed netlist  every control output known, CTRL.run 0        pass
Latency, hit input register to sums       8 cycles (limit 11)                           pass
========================================  ============================================  =========

Each script was seen to fail on a spoiled copy in the same run: a cut period, a missing SPEF, a
heavier clock leaf net, a moved tile, SLVT cells, a flop dropped from a chain, a flipped end
inverter, a clock gate without its reset term and added latency stages.

The top's clock slew miss is on two pins of the trunk, at the end of the 96 um H-tree wires from
the die centre to each half node, which get no repeater at the flow's 150 um repeater distance.
Every register and memory clock pin is at most 26.8 ps, which is sign-off's figure.

Not run: the leakage ECO, KLayout's DRC outside sign-off, and the timing of the routed netlists in
the bench (gate-level runs are without delays).
