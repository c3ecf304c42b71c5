Sign-off of the 1.25 GHz grade's closed levels
==============================================

Runs: ``signoff run signoff/ttp_tile_1250mhz.toml -j 8 --record`` and ``signoff run
signoff/ttp_top_1250mhz.toml -j 8 --record`` on the grade's closed, routed levels before the
leakage ECO, the databases in ``build/1250mhz/flow`` of record "Closure of the 1.25 GHz grade by
group".

- The tile ran in ``make GRADE=1250mhz signoff-closed SIGNOFF_FLAGS=--record`` in the checkout of
  commit af7e581, on the tile built with the grade's files of commit 5ec8be3 (29 minutes, figures
  committed in 3bac639). No later commit changes an input of the tile.
- The top ran alone in the checkout of commit 0032909 on the top rebuilt with release 1.0's pin
  shapes from a table (commit 02d3ddd), the one the ECO and release 1.1 start from. The build's
  inputs are those of the release 1.1 run at commit 37b19a0. It took 49 minutes and read the
  tile's report of the run above. Its figures were committed in 6824ff2.

The grade's first closed top, whose side pins the flow placed, had passed the same configuration
in the tile's run (SIGNOFF PASS, 29 passed, setup +17.0 ps, hold +3.1 ps at FF, leakage
1,901.7 uW). 485 of its 916 signal pins lay elsewhere than in release 1.0, so it was replaced,
and every top figure below is the rebuilt top's. The leakage goals of the grade's two ECO
configurations lie under this record's leakage figures: 0.00693 mW for the tile and 1.8993 mW for
the top. The top's goal was 1.9 mW until the rebuilt top read 1.8993 mW.

Release 1.0's closed levels were signed off at 889 ps in the run of record "Closure sign-off of
both levels". The grade signs off the same RTL at 800 ps under its own locked limits, with its own
constraints, tile outline and pin table, and repair margins.

Verdict
-------

::

    SIGNOFF PASS ttp_tile_1250mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-closed: both levels of grade 1250mhz passed
    SIGNOFF PASS ttp_top_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items passed in each check :

============  ================  ===============  ============  ================  ===============
Check         tile              top              Check         tile              top
============  ================  ===============  ============  ================  ===============
lock          3 of 3            3 of 3           exceptions    3 of 3            3 of 3
placement     4 of 4            4 of 4           constrained   19 of 19          19 of 19
grid          7 of 7            7 of 7           clocks        10 of 10          16 of 16
size          2 of 2            2 of 2           sdc           20 of 20          21 of 21
structure     6 of 6            7 of 7           bench         15 of 15          16 of 16
design        14 of 14          14 of 14         coverage      3 of 3            4 of 4
parasitics    3 of 3            3 of 3           drc           3 of 3            3 of 3
electrical    13 of 13          13 of 13         gatesim       24 of 24          24 of 24
slack         30 of 30          36 of 36         power         3 of 3            4 of 4
corners       11 of 11          11 of 11         ir            2 of 2            2 of 2
crossings     2 of 2            3 of 3           mutants       2 of 2            2 of 2
lvs           7 of 7            7 of 7           goals         1 of 1            2 of 2
routing       5 of 5            6 of 6           macros        n/a               15 of 15
equiv         5 of 5            6 of 6           levels        n/a               1 of 1
rtl           6 of 6            7 of 7
============  ================  ===============  ============  ================  ===============

The record check is not applicable because the run wrote the figures (13 for the tile, 15 for the
top). Nothing is frozen before the leakage ECO, the kit has no antenna rules, no configuration
lists a rebuilt view or a planted fault, and the tile holds no macro and no lower level. The top's
levels check read the tile's report of this run.

Worst paths
-----------

From the reports ``timing/func/SS`` and ``timing/func/FF`` (``setup.rpt``, ``hold.rpt``) of each
level under ``build/signoff/``:

::

    ttp_tile_1250mhz
    SS setup  +10.6 ps  hit_code[46] (input port)         -> code[46]
    SS hold   +36.2 ps  u_sum.partial_close               -> u_sum.g_window[3].history[4][2] (SI)
    FF setup +113.7 ps  hit_code[46] (input port)         -> code[46]
    FF hold   +12.6 ps  u_sum.partial_close               -> u_sum.g_window[3].history[4][2] (SI)

    ttp_top_1250mhz
    SS setup  +14.0 ps  u_classifier.u_perceptron.operand[11][2] -> u_classifier.u_perceptron.product[11][14]
    SS hold    +7.4 ps  accept_bin[10] (input port)       -> u_accept.request_bin[10]
    FF setup +132.9 ps  accept_bin[13] (input port)       -> u_accept.request_bin[13]
    FF hold    +6.2 ps  u_axi.req_wdata[4] (axi_clk)      -> u_config.bus_wdata[4] (core_clk)

The tile's worst setup is on its hit code inputs, which keep 208 ps inside the tile after the
565 ps that the grade gives the top (Gila-TTP specification, Tile port budgets at 1.25 GHz). The
path runs from the pin through the input buffer and three hold buffers to the input register and
arrives at 894.0 ps against 904.6 ps required. The specification measured 14.6 ps of margin there
on release 1.0's layout. ``hit_code[47]`` follows at +10.9 ps. The tile's hold at both corners is
a scan path into the SI pin of a window history register.

The top's worst setup is a perceptron product, launched from column 2's register tree and captured
behind the product clock gate, 1 ps under the top's 15 ps repair margin. It touches no memory, so
it is not an estimate. The hodoscope word inputs follow at +15.2 ps (``hodo_word[1]``). The top's
hold at FF is +6.2 ps on the AXI write data into the configuration bus, from an ``axi_clk``
register to a ``core_clk`` one, which carries two hold buffers; ``accept_bin[10]`` follows at
+7.8 ps. At SS the worst hold is that input, +7.4 ps, which the flow's two-corner session read at
-1.9 ps. Both hold figures are thin, as release 1.0's +3.5 ps on the hit inputs was.

Figures
-------

=========================================  ========================  ==========================
Figure (sign-off)                          ttp_tile_1250mhz          ttp_top_1250mhz
=========================================  ========================  ==========================
Setup slack, func, SS / TT / FF            +10.6 / +81.6 / +113.7    +14.0 / +102.7 / +132.9
Hold slack, func and shift, SS / TT / FF   +36.2 / +22.6 / +12.6     +7.4 / +7.7 / +6.2
Setup slack, shift, SS                     +2,775.6 ps               +1,910.9 ps
Clock latency (mean, SS)                   162.7 ps                  457.6 ps, ``axi_clk`` 444.4
Clock skew                                 8.3 ps                    32.9 ps
Port registers from the mean, SS           3.1 ps (limit 40)         17.9 ps (40), ``axi_clk``
                                                                     2.5 ps (80)
Clock-pin slew at TT                       34.5 ps                   26.7 ps
IR drop, VDD / VSS                         0.21 % / 0.22 % (0.5)     1.73 % / 1.92 % (2.5)
Power (workload run, TT)                   2.32 mW                   116.18 mW
Leakage (power check, TT)                  6.94 uW                   1,899.3 uW
Die area                                   4,917.3 um2               72,919.2 um2
Cell area (no fill), utilization           2,720.4 um2, 58.1 %       6,649.6 um2
Synthesized cells (registers)              15,426 (3,261)            28,067 (6,782)
Wire length, router violations             113,709 um, 0             490,206 um, 0
DRC markers judged                         0                         0
Coverage, lines / branches                 100 % / 100 %             99.8 % / 99.4 %
Mutants caught, all / control              30 of 30 / 20 of 20       29 of 30 / 18 of 20
Cycles per bin (workload)                  16                        16
=========================================  ========================  ==========================

The slack figures are in ps. The tile's die is 85.104 x 57.780 um and the top's 381.888 x
190.944 um, those of release 1.0. The worst IR drop of the tile is at its clock leaf buffers
(``clkbuf_leaf_30_core_clk`` on VSS, 1.56 mV) and that of the top at weight memory A
(``u_classifier.u_perceptron.u_weights_a.u_macro``, 13.4 mV on VSS).

The power of the top is the sum of its cells (8.73 mW: clock network 3.64, registers 4.15, other
logic 0.94), the eight tiles at 2.32 mW each (18.56 mW) and the fourteen memories (88.89 mW, of
which 48.89 mW is the kit's Liberty figure at 1.25 GHz and 40.00 mW the limits' 3 mW or 2 mW per
memory). The memories therefore count twice, as in release 1.0 (record: power of the top by
part). Of the top's leakage, 1,804.6 uW is the memories' Liberty figure and 94.7 uW its cells.
Against release 1.0's closed run the tile's power rose 11.7 % and the memories' Liberty figure
10.7 %, as the clock rate did (11.1 %). The top's rose 6.8 %, because the 40 mW that the limits add
does not scale with the clock. Leakage rose more, by 54 % in the tile and from 59 to 95 uW in the
top's cells, because repair at 800 ps spent LVT and SLVT cells (record: closure of the 1.25 GHz
grade by group).

Notes of the run
----------------

- Estimates. ``paths that touch fakeram7_128x64, fakeram_256x64 are estimates: the timing views
  are typical only`` (top, slack), and ``the power of fakeram7_128x64, fakeram_256x64 is only what
  Liberty and power.macro_mw state, if anything, so power and IR drop are estimates`` (top, power).
  ``each ttp_tile counts with the 2.32 mW of its own run``.
- The top times the tiles through their timing models, not flat. Flat timing below covers the
  whole path.
- Mutant survivors of the top, the same three as in release 1.0's runs::

      survivor 7 (all): rtl/ttp_axi_slave.sv:92: bit 1 of the value after 'if (core_rst) begin' stuck at 1,
          in the logic of u_axi.response_data
      survivor 91 (control): rtl/ttp_history.sv:135: bit 0 of a constant inverted in 'if (rst) begin',
          in the logic of u_history.mask
      survivor 95 (control): rtl/ttp_perceptron.sv:212: u_classifier.u_perceptron.read_axi stuck at 1
          in 'read_axi && !read_axi_we', in the logic of u_classifier.u_perceptron.u_read_gate.enable

  Mutants 7 and 95 change only ``s_axi_rdata`` while ``s_axi_rvalid`` is 0, which the interface
  leaves open (record: coverage and mutants, second pass). Mutant 91 is proved equivalent at the
  top's pins (record: mutant 91 of the top). The grade's RTL is release 1.0's, so both findings
  stand.
- The RTL comparison is not a full proof: 8 of the tile's 9,849 compare points (sub-sector partial
  sums) and 128 of the top's 22,263 (perceptron products) rest on 20,000 random cycles. Both
  levels are compared with ``scan_en`` at 0 and without the scan outputs.
- The top's exceptions check names the two multicycle paths from the scan inputs
  (``constraints/ttp_top_1250mhz_func.sdc`` lines 80 and 81) as needing the project's proof. That
  proof is the scan input check, which passed on the grade's ECO netlists (``make GRADE=1250mhz
  signoff-own``). The ECO changes only cell masters, so the connections it checks are the closed
  top's.
- Coverage leaves out one of 480 points (the AXI slave's unreachable state codes). The top misses
  two lines and two branches (``rtl/ttp_config.sv`` lines 375 and 376, ``rtl/ttp_readout.sv``
  line 155).
- The tile holds 15,419 of the 31,000 cells planned, buffers and ties aside. One set of RC rules
  serves the slow and the fast corner, so wire capacitance is the same at both.

Flat timing at 800 ps
---------------------

``make GRADE=1250mhz checks-flat`` timed the rebuilt closed top with the eight closed tiles flat,
each with its parasitics, under ``constraints/ttp_top_1250mhz_func.sdc`` and the shift constraints
(build reports ``build/1250mhz/checks/flat/``, with every verdict in ``verdicts.txt``), in the
checkout of commit 6824ff2. It passed every item.

===================================  ===========================================================
Item                                 Result
===================================  ===========================================================
func, SS                             setup +8.9 ps (``operand[11][2]`` to ``product[11][14]``),
                                     hold +2.9 ps (``accept_bin[10]``)
func, FF                             setup +136.4 ps (``accept_bin[13]``), hold +6.0 ps
                                     (``accept_bin[10]``)
shift, SS / FF                       setup +1,909.8 / +1,955.5 ps, hold +2.9 / +6.0 ps
Into the tiles, SS                   setup +82.7 ps (``u_feeder.valid`` to ``u_tile3`` close),
                                     hold +75.0 ps
Out of the tiles, SS                 setup +94.5 ps (``sum_valid`` of ``u_tile3`` to the window
                                     gate's enable), hold +50.6 ps
Across the tile edges, FF            hold +18.3 ps into (``scan_in[42]`` to an SI pin of
                                     ``u_tile7``), +33.8 ps out of the tiles
===================================  ===========================================================

Flat timing and sign-off find the same worst setup endpoint at the top, but flat timing reads it
5.1 ps lower. It reads the launch clock 5.8 ps and the capture clock 5.6 ps earlier than
sign-off, and the data path 4.8 ps slower. The ``sum_valid`` path, which the specification could
not fit into a 773 ps split on release 1.0's layout (-21.0 ps), keeps +94.5 ps. Flat timing reads
the hold of ``accept_bin[10]`` at SS 4.5 ps lower than sign-off (+2.9 against +7.4 ps), as the
flow's own sessions do (record: leakage ECO margins against sign-off at 800 ps). The first closed
top read +10.2 ps of setup and +4.9 ps of hold at FF here.

Against release 1.0's closed levels
-----------------------------------

Release 1.0's figures come from record "Closure sign-off of both levels" at 889 ps, and its FF
setup from record "Sign-off of both levels after the leakage ECO", whose before columns are that
run.

==================================  ===========  ===========  ===========  ===========
Figure                              tile, 1.0    tile, grade  top, 1.0     top, grade
==================================  ===========  ===========  ===========  ===========
``core_clk`` period (ps)            889          800          889          800
Setup, func, SS (ps)                +46.4        +10.6        +40.4        +14.0
Setup, func, FF (ps)                +267.6       +113.7       +220.0       +132.9
Hold, FF (ps)                       +13.3        +12.6        +3.5         +6.2
Setup, shift, SS (ps)               +2,776.5     +2,775.6     +1,917.4     +1,910.9
Flat setup, SS (ps)                                            +34.0        +8.9
Flat hold, FF (ps)                                             +3.3         +6.0
Clock latency, SS (ps)              160          162.7        448          457.6
Clock skew (ps)                     13.1         8.3          31.6         32.9
Clock-pin slew at TT (ps)           32.6         34.5         25.6         26.7
IR drop, worst rail (limit)         0.21 (1.0)   0.22 (0.5)   1.80 (2.0)   1.92 (2.5)
Power, TT (mW)                      2.08         2.32         108.8        116.2
Leakage, power check (uW)           4.51         6.94         1,864        1,899
Cell area (um2)                     2,721.5      2,720.4      6,548.9      6,649.6
Synthesized cells                   15,375       15,426       27,336       28,067
==================================  ===========  ===========  ===========  ===========

The flat figures are of the whole block and stand in the top's columns. The die areas, coverage
and mutant figures are the same in both grades.

What was not run or judged
--------------------------

Neither configuration was run with ``--release``, and the record check wrote the figures without
comparing them. The first closed top's run is not repeated here, and its figures in this record are
those quoted above. Of the project's own scripts only flat timing ran on the closed build. The clock
report, layout figures, Vt mix and leakage, scan inputs, scan flush, four-state reset and latency
simulations ran on the grade's ECO build (``make GRADE=1250mhz signoff-own``), not on the closed
levels. DRC ran on 36 of the tile's 54 windows and 156 of the top's 780, and the markers in rules
that stock blocks break too (16,900 in the tile, 91,590 at the top) are not judged. LVS traces the
metal to the cells' pins without device extraction, takes the memories as their LEF pins and the
tiles as their pins at the top. The memories' power, leakage and timing rest on typical-only views
and estimates, and glitch power is left out. Sign-off's crossing check does not search the shift
mode, and it does not trace scan chains. Why flat timing reads the top's worst endpoint 5.1 ps
lower than sign-off, with both clocks earlier and the data path slower, was not examined.
