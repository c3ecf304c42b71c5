Closure of the 1.25 GHz grade by group
======================================

The 1.25 GHz grade closes the same RTL as release 1.0 at a ``core_clk`` period of 800 ps. Record
"Release 1.0 setup endpoints by cause, for the 1.25 GHz grade" listed every endpoint of release
1.0's closed, routed levels that would fail at 800 ps, and sorted them into groups by cause. This
record takes each group through the grade's closed build and says what fixed it. The RTL is
unchanged, so every fix is a setting of the grade: its constraints, its synthesis at 800 ps, the
tile's outline and pin table, and its repair margins.

The closed build is ``make GRADE=1250mhz tile top`` in ``build/1250mhz/flow``, with the grade's
files ``constraints/ttp_tile_1250mhz_func.sdc``, ``constraints/ttp_top_1250mhz_func.sdc``, the two
``*_1250mhz_scan_en.sdc`` files, ``flow/tile/grade_1250mhz.tcl`` and ``flow/top/grade_1250mhz.tcl``.
Figures are the flow's own at SS in ``func`` unless a line names sign-off.

======================================  ===================  ===================
Figure (ps)                             ``ttp_tile``         ``ttp_top``
======================================  ===================  ===================
Setup, placed (ideal clocks)            +45.5                +33.1
Setup after the clock tree              +18.1                +8.1
Setup on global routes, after repair    +12.4                +6.3
Setup, routed and extracted             +11.1                +10.2
Hold at SS / FF, routed                 +37.0 / +13.0        +16.0 / +7.9
Sign-off slack check, setup / hold      +10.6 / +12.6        +17.0 / +3.1
======================================  ===================  ===================

The sign-off figures come from sign-off's slack check alone (``signoff run
signoff/ttp_tile_1250mhz.toml --only slack`` and the same for ``ttp_top_1250mhz``) on the same
databases. Its worst setup endpoints are the flow's (``hit_code[46]`` and ``hit_code[47]`` in the
tile, ``u_classifier.u_perceptron.product[11][14]`` at the top). Its worst hold is +12.6 ps at FF on a
scan input of a window history register in the tile and +3.1 ps at FF on the ``hodo_valid`` input
at the top, as thin as release 1.0's +3.5 ps on the hit inputs.

Commands
--------

The path tables come from the timer script of the earlier record through the make targets, and the
groups and comparisons from the grouping script::

    make GRADE=1250mhz PATHS_STAGE=place paths-tile paths-top   # build/1250mhz/paths/place
    make GRADE=1250mhz paths-tile paths-top                     # build/1250mhz/paths/final
    python3 scripts/path_groups.py --compare BEFORE AFTER
    python3 scripts/path_groups.py AFTER

``BEFORE`` is release 1.0's table with ``scan_en`` free (``tile_free`` and ``top_free`` of the
earlier record) and ``AFTER`` the grade's table of the same level. Both use the thresholds of the
earlier record, 99 ps in the tile and 109 ps at the top, which are now counted at 800 ps. An
endpoint under the threshold in the grade is therefore as close to failing at 800 ps as an endpoint
of release 1.0 was at 889 ps. The placed tables are timed with ideal clocks, so their launch and
capture arrivals are 0 and no path counts as launched late.

Ideas judged
------------

Each idea was built from the RTL at 800 ps and judged on the flow's figures. Only the third was
kept.

====  =====================================================  ========================  =====================================
Idea  Settings                                               Tile: placed, tree,       Top: placed, tree, routed
                                                             routed
====  =====================================================  ========================  =====================================
1     Release 1.0's settings with an 800 ps SDC (a scratch   +37.2, +20.5, +26.6       +37.3, +2.9, -2.8 (hold -6.1 at SS on
      constraint set, 440 ps outside the tile both ways)                               ``accept_bin``)
2     The grade's constraints, release 1.0's outline and     +45.5, +18.0, +2.7        not built
      pin table, no repair margin
3     The same with repair margins of 20 ps in the tile and  +45.5, +18.1, +11.1       +33.1, +8.1, +10.2 (closed build)
      15 ps at the top
4     As 3, with synthesis at high effort                    +64.0, +16.5, +3.7        +46.8, +4.3, +0.3 after route repair
====  =====================================================  ========================  =====================================

In the first idea synthesis met 800 ps by its own estimate (tile 15,427 cells and 2,275.6 µm²,
top 28,089 cells and 13,099.5 µm², against 15,375 and 27,358 cells at 889 ps). The top failed
setup and hold after routing, with the worst setup on the hodoscope pass to the gated sums. The
tile's outline came out at 4,920 µm², over the 4,918 µm² limit, because the floorplan sizes the
core from the synthesized area. The grade therefore fixes release 1.0's core of 1,556 sites by 208
rows, which gives the 85.104 × 57.780 µm outline of release 1.0.

In the second idea the first run let the flow place the pins afresh and read +35.8, +25.0 and
+5.3 ps. With release 1.0's pin table (``flow/tile/pins_release_1_0.tcl``) the top's wiring to the
tiles stays as it was, and the tile read +2.7 ps routed, worst on the ``hit_code`` inputs. Repair
kept no margin, so the routed slack was what routing left of it.

The third idea is the closed build. The margins are derived in ``flow/tile/grade_1250mhz.tcl`` and
``flow/top/grade_1250mhz.tcl``: in the tile, a session like the flow's read up to 3.8 ps more setup
than sign-off, flat timing reads paths inside a tile up to 6 ps worse and extraction took up to
7 ps off the global-route estimate, so repair keeps 20 ps. At the top, sign-off's extraction reads
up to 12.3 ps less than the flow's at an endpoint, so repair keeps 15 ps.

The fourth idea placed better and routed worse at both levels, so its synthesis file was dropped
and the grade synthesizes as release 1.0 does, at its own clock. Its top run stopped after route
repair.

Groups
------

============================  ============  ============  ===============  ==============
Group, ``ttp_tile``           889 ps        800 ps        800 ps           800 ps routed
                              routed        placed        routed (idea 2)  (closed tile)
============================  ============  ============  ===============  ==============
Arithmetic                    18, +43.1     29, +58.5     44, +27.0        32, +36.2
Tile edge                     2,190, +71.8  10, +78.6     153, +2.7        152, +11.1
Other: table read-back        3, +75.5      5, +45.5      5, +76.2         5, +71.0
Other: lookup (``u_lookup``)  none          none          55, +56.2        4, +92.6
All                           2,211, +43.1  44, +45.5     250, +2.7        193, +11.1
============================  ============  ============  ===============  ==============

============================  ============  ============  ============
Group, ``ttp_top``            889 ps        800 ps        800 ps
                              routed        placed        routed
============================  ============  ============  ============
Arithmetic                    97, +34.0     124, +33.1    166, +10.2
Control logic                 75, +48.3     66, +35.3     78, +28.0
Clock skew between columns    39, +80.4     none          262, +42.6
Tile edge (tile model)        1, +91.0      none          1, +101.2
Other: block ports            109, +58.6    33, +58.3     542, +17.6
Other: memory pins            14, +83.1     10, +58.9     82, +32.9
Other: readout                8, +68.0      6, +46.7      47, +40.7
Other: shift and saturation   24, +52.2     7, +55.7      33, +17.9
Other: configuration          17, +74.9     10, +75.4     none
Other: classifier             none          4, +82.2      2, +91.1
Other: clock gate enables     none          none          4, +74.3
Other: history                none          none          2, +106.0
All                           384, +34.0    260, +33.1    1,219, +10.2
============================  ============  ============  ============

Each cell gives the endpoints under the threshold and the worst slack. The grouping script names
the four lookup endpoints of the closed tile by their start (``u_lookup`` and two of its
``g_wire`` blocks), and the table joins them. The routed top has more endpoints under 109 ps than
release 1.0 had, because repair stops at its 15 ps margin and leaves many paths between 15 and
109 ps. Of the 1,219, 330 are launched late across columns.

The lists give, for each endpoint, its slack in the listed run, then its slack in the other run
(``-`` where it is not under the threshold there), the endpoint and startpoint, and at the top the
launch less capture clock arrival, the reconvergence credit, the cells between the registers and
the band columns of start and end. Register names are given without their synthesis suffix.

Arithmetic
~~~~~~~~~~

Cause: the tile's bin accumulator and window update are ripples of full-adder and majority cells,
and the top's 8x8 products and the sums after them were built for area at 889 ps. At 800 ps they
were estimated 46 to 55 ps short.

Fix: synthesis at 800 ps. Synthesis plans each operator for the clock it is given, so the
arithmetic's structure follows the grade's clock without an RTL change. Its operator report
(``synth/estimate.rpt`` of each level) shows the change:

=========================================  ==========================  ==========================
Operator (count)                           889 ps: kind, area, output  800 ps: kind, area, output
=========================================  ==========================  ==========================
Tile, 27 bits shared under a select (4)    small, 9.6, 782.1 ps        for speed, 10.8, 693.7 ps
Top, 8x8 product, radix-4 digits (9)       small, 17.3, 784.9 ps       for speed, 19.8, 681.4 ps
Top, 8x8 product, radix-4 digits (7)       small, 17.3, 798.8 ps       for speed, 20.5, 704.2 ps
Top, 18-bit sum of 4 rows (4)              for speed, 13.8, 742.8 ps   for speed, 16.5, 624.0 ps
Top, 20-bit sum of 4 rows (1)              for speed, 16.9, 683.6 ps   for speed, 18.3, 629.8 ps
=========================================  ==========================  ==========================

The masters column of the path tables shows it on the paths themselves. Counted over the ten
worst paths of each kind (a master listed as ``*2`` counts twice), the FA and MAJ cells per path
among all cells per path are:

====================================  ==================  ==================  ==================
Ten worst paths to                    889 ps routed       800 ps placed       800 ps routed
====================================  ==================  ==================  ==================
Top products                          8.1 of 19.3         5.1 of 18.8         4.9 of 19.0
Top partial sums                      11.2 of 19.7        6.0 of 16.6         6.9 of 17.8
Top final sums                        8.8 of 19.8         5.4 of 15.9         6.4 of 19.5
Tile accumulators                     10.0 of 16.5        10.0 of 14.8        9.7 of 14.3
Tile window updates                   12.4 of 20.4        9.3 of 17.1         9.3 of 16.9
Tile sub-sector partial sums          5.4 of 8.2          6.2 of 11.0         5.6 of 10.1
====================================  ==================  ==================  ==================

At the top the products and sums carry about half the adder cells in series that they did. The
top's synthesized netlist has 660 FA cells against 765 at 889 ps, 146 MAJ against 122 and 571
XOR and XNOR against 472. The tile has fewer than ten such paths in most columns, and the counts
then cover all of them: 6, 7 and 5 in release 1.0, 6, 10 and 4 placed and 3, 10 and 7 routed
(accumulators, window updates, partial sums). The data shows no such change on the accumulator:
it stays a ripple of about 10 full-adder and majority cells per path. Its paths are shorter (14.8 cells placed and 14.3
routed, against 16.5) and use faster cells: of the 89 cells on the six accumulator paths under
99 ps placed, 56 are LVT and 7 SLVT, against 26 LVT of 99 in release 1.0. Routed, 8 of the 43
cells on the three accumulator paths are LVT and 16 SLVT.

Result: the tile's arithmetic keeps +36.2 ps routed at 800 ps, 6.9 ps less than at 889 ps
(+43.1 ps) and 25 ps above the tile's worst endpoint. Its worst is now a sub-sector partial sum
(``u_sum.partial[3][6]``). Release 1.0's worst path, the accumulator of window 0, reads +75.9 ps
placed and is not under 99 ps routed. At the top the arithmetic sets the level's worst slack, +10.2 ps
on a product, which repair left at its margin.

Tile (columns: 889 ps routed, 800 ps placed, 800 ps routed; then 800 ps routed, 800 ps placed,
889 ps routed; then 800 ps placed, 800 ps routed, 889 ps routed)::

    before (18)
      43.1   75.9      -  u_sum.g_window[0].accumulator[11]/D <- u_sum.g_window[0].accumulator[0]/QN
      61.1   79.9      -  u_sum.g_window[1].accumulator[11]/D <- u_sum.g_window[1].accumulator[0]/QN
      61.3   90.1   78.4  u_sum.g_window[3].accumulator[10]/D <- u_sum.partial[3][0]/QN
      61.7   73.4   75.5  u_sum.g_window[3].accumulator[11]/D <- u_sum.partial[3][0]/QN
      62.1   78.3   74.3  u_sum.g_window[3].window[14]/D <- u_sum.g_window[3].accumulator[0]/QN
      68.6   74.2   67.2  u_sum.g_window[3].window[13]/D <- u_sum.g_window[3].accumulator[0]/QN
      71.6   85.3   97.7  u_sum.partial[2][6]/D <- u_lookup.scores[87]/QN
      74.4   97.5      -  u_sum.g_window[0].accumulator[10]/D <- u_sum.g_window[0].accumulator[0]/QN
      75.4   68.9   36.2  u_sum.partial[3][6]/D <- u_lookup.scores[92]/QN
      76.5   79.3   78.1  u_sum.g_window[1].window[14]/D <- u_sum.g_window[1].history[7][0]/QN

    after, routed (32)
      36.2   68.9   75.4  u_sum.partial[3][6]/D <- u_lookup.scores[117]/QN
      40.2   76.7   82.8  u_sum.g_window[2].window[14]/D <- u_sum.g_window[2].accumulator[0]/QN
      40.2   62.0      -  u_sum.g_window[0].window[14]/D <- u_sum.g_window[0].accumulator[1]/QN
      46.5   98.8      -  u_sum.g_window[1].window[12]/D <- u_sum.g_window[1].accumulator[1]/QN
      55.7   73.5   98.7  u_sum.g_window[2].window[13]/D <- u_sum.g_window[2].accumulator[0]/QN
      60.3   90.5   92.2  u_sum.g_window[0].window[13]/D <- u_sum.g_window[0].accumulator[1]/QN
      61.5   80.0      -  u_sum.g_window[2].window[12]/D <- u_sum.g_window[2].accumulator[0]/QN
      65.3      -      -  u_sum.partial[3][7]/D <- u_lookup.scores[117]/QN
      65.7   64.6   85.5  u_sum.g_window[1].window[13]/D <- u_sum.g_window[1].accumulator[1]/QN
      66.5   96.0      -  u_sum.g_window[0].window[12]/D <- u_sum.g_window[0].accumulator[1]/QN

    after, placed (29)
      58.5   81.7   87.2  u_sum.partial[0][6]/D <- u_lookup.scores[26]/QN
      62.0   40.2      -  u_sum.g_window[0].window[14]/D <- u_sum.g_window[0].accumulator[1]/QN
      64.6   65.7   85.5  u_sum.g_window[1].window[13]/D <- u_sum.g_window[1].accumulator[1]/QN
      68.9   36.2   75.4  u_sum.partial[3][6]/D <- u_lookup.scores[118]/QN
      73.4   75.5   61.7  u_sum.g_window[3].accumulator[11]/D <- u_sum.g_window[3].accumulator[0]/QN
      73.5   55.7   98.7  u_sum.g_window[2].window[13]/D <- u_sum.g_window[2].window[0]/QN
      74.2   67.2   68.6  u_sum.g_window[3].window[13]/D <- u_sum.g_window[3].accumulator[1]/QN
      75.5   79.0      -  u_sum.g_window[3].window[9]/D <- u_sum.g_window[3].accumulator[1]/QN
      75.6   87.0      -  u_sum.g_window[3].window[11]/D <- u_sum.g_window[3].accumulator[1]/QN
      75.9      -   43.1  u_sum.g_window[0].accumulator[11]/D <- u_sum.g_window[0].accumulator[0]/QN

Top::

    before (97)
      34.0   35.2  u_classifier.u_perceptron.partial[2][16]/D <- u_classifier.u_perceptron.product[8][0]/QN  (+65.9, 40.1, 18, 2 to 2)
      35.2   33.3  u_classifier.u_perceptron.product[4][15]/D <- u_classifier.u_perceptron.operand[4][3]/QN  (+81.8, 33.1, 20, 2 to 2)
      36.9   43.0  u_classifier.u_perceptron.partial[3][17]/D <- u_classifier.u_perceptron.product[14][0]/QN  (+67.4, 40.1, 23, 2 to 2)
      38.1   23.7  u_classifier.u_perceptron.product[2][14]/D <- u_classifier.u_perceptron.operand[2][2]/QN  (+78.8, 33.1, 21, 2 to 2)
      39.5   34.0  u_classifier.u_perceptron.product[9][14]/D <- u_classifier.u_perceptron.operand[9][1]/QN  (+84.9, 33.1, 19, 2 to 2)
      39.9   20.9  u_classifier.u_perceptron.product[0][14]/D <- u_classifier.u_perceptron.operand[0][2]/QN  (+79.3, 33.1, 17, 2 to 2)
      43.6   60.9  u_classifier.u_perceptron.partial[1][16]/D <- u_classifier.u_perceptron.product[6][0]/QN  (+68.5, 40.1, 20, 2 to 2)
      43.7   52.7  u_classifier.u_perceptron.partial[0][17]/D <- u_classifier.u_perceptron.product[0][7]/QN  (+68.5, 40.1, 21, 2 to 2)
      43.9   22.5  u_classifier.u_perceptron.product[15][14]/D <- u_classifier.u_perceptron.operand[15][2]/QN  (+83.8, 33.1, 18, 2 to 2)
      44.4   38.5  u_classifier.u_perceptron.product[15][13]/D <- u_classifier.u_perceptron.operand[15][2]/QN  (+83.8, 33.1, 17, 2 to 2)

    after (166)
      10.2   63.7  u_classifier.u_perceptron.product[11][14]/D <- u_classifier.u_perceptron.operand[11][2]/QN  (+87.5, 32.3, 17, 2 to 2)
      15.8   54.2  u_classifier.u_perceptron.product[5][14]/D <- u_classifier.u_perceptron.operand[5][4]/QN  (+83.2, 32.3, 18, 2 to 2)
      17.0   64.0  u_classifier.u_perceptron.product[7][14]/D <- u_classifier.u_perceptron.operand[7][3]/QN  (+80.9, 25.5, 20, 3 to 2)
      20.9   60.5  u_classifier.u_perceptron.product[11][15]/D <- u_classifier.u_perceptron.operand[11][2]/QN  (+87.5, 32.3, 18, 2 to 2)
      20.9   39.9  u_classifier.u_perceptron.product[0][14]/D <- u_classifier.u_perceptron.operand[0][0]/QN  (+82.2, 32.3, 21, 2 to 2)
      21.1   66.9  u_classifier.u_perceptron.product[9][13]/D <- u_classifier.u_perceptron.operand[9][1]/QN  (+89.7, 32.3, 19, 2 to 2)
      22.5   43.9  u_classifier.u_perceptron.product[15][14]/D <- u_classifier.u_perceptron.operand[15][1]/QN  (+90.0, 32.3, 17, 2 to 2)
      23.7   38.1  u_classifier.u_perceptron.product[2][14]/D <- u_classifier.u_perceptron.operand[2][2]/QN  (+86.3, 32.3, 18, 2 to 2)
      24.0   71.6  u_classifier.u_perceptron.product[0][13]/D <- u_classifier.u_perceptron.operand[0][0]/QN  (+82.2, 32.3, 21, 2 to 2)
      24.4   66.1  u_classifier.u_perceptron.product[0][15]/D <- u_classifier.u_perceptron.operand[0][0]/QN  (+82.2, 32.3, 21, 2 to 2)

Placed, the top's worst arithmetic endpoint is ``u_classifier.u_perceptron.partial[3][16]`` at
+33.1 ps (5 FA cells in 15), and ``product[11][14]`` reads +43.8 ps.

Control logic
~~~~~~~~~~~~~

Cause: the accept check (feeders and ``u_accept`` to ``u_accept``) is 15 to 18 cells of AO and OR
logic, launched late across columns, and the hodoscope pass reaches the gated sums through an OR
gate and the ripple carry of the 16-bit sector sum.

Fix: none of its own. The group closed under the grade's synthesis and the top's 15 ps repair
margin, which spent LVT and SLVT cells on it. The gated sums keep their ripple (9.7 FA and MAJ
cells per path on the ten worst, 11.6 in release 1.0), while SLVT cells on those paths rose from
106 of 198 to 163 of 198. On the ten worst accept paths SLVT rose from 56 of 171 cells to 105 of
177. ``u_feeder.open``, the start of release 1.0's worst accept path (launched 62 ps late), is no
longer among the ten worst. The group's worst is +28.0 ps, 18 ps above the level's worst. Placed,
it was +35.3 ps.

::

    before (75)
      48.3   91.3  u_classifier.u_gate.gate_sums[190]/D <- u_classifier.u_hodo.lookup_pass[22]/QN  (+89.3, 33.1, 20, 2 to 2)
      49.9   42.5  u_accept.check_present[4]/D <- u_feeder.open/QN  (+62.1, 16.9, 16, 1 to 2)
      51.0   95.3  u_classifier.u_gate.gate_sums[46]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 20, 2 to 1)
      54.9  104.2  u_classifier.u_gate.gate_sums[142]/D <- u_classifier.u_hodo.lookup_pass[16]/QN  (+82.4, 32.7, 18, 3 to 3)
      59.2   75.5  u_classifier.u_hodo.lookup_pass[25]/D <- u_classifier.u_collect.collect_valid/QN  (+55.1, 25.4, 22, 3 to 2)
      61.8      -  u_classifier.u_gate.gate_sums[45]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 20, 2 to 1)
      62.1   43.7  u_accept.check_present[3]/D <- u_feeder.open/QN  (+62.2, 16.9, 16, 1 to 2)
      63.1   47.3  u_accept.check_partial[7]/D <- u_accept.request_bin[0]/QN  (+71.4, 16.9, 18, 2 to 1)
      63.1   58.4  u_accept.check_present[7]/D <- u_accept.request_bin[1]/QN  (+66.3, 66.2, 18, 2 to 2)
      64.0      -  u_classifier.u_gate.gate_sums[47]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 21, 2 to 1)

    after (78)
      28.0   67.9  u_accept.check_present[6]/D <- u_accept.request_bin[1]/QN  (+67.7, 66.9, 18, 2 to 2)
      36.0   68.9  u_accept.check_present[2]/D <- u_accept.request_bin[1]/QN  (+67.7, 66.9, 18, 2 to 2)
      38.2   70.2  u_accept.check_partial[0]/D <- u_accept.request_bin[1]/QN  (+62.5, 17.1, 17, 2 to 1)
      39.1   89.8  u_accept.check_present[0]/D <- u_feeder.layer_match/QN  (+72.4, 17.1, 15, 1 to 2)
      39.5   67.3  u_accept.check_partial[2]/D <- u_accept.request_bin[1]/QN  (+63.9, 17.1, 18, 2 to 1)
      39.7   85.8  u_classifier.u_gate.gate_sums[78]/D <- u_classifier.u_hodo.lookup_pass[9]/QN  (+73.4, 25.5, 21, 3 to 2)
      39.8   66.7  u_accept.check_partial[6]/D <- u_accept.request_bin[1]/QN  (+63.9, 17.1, 19, 2 to 1)
      41.7   88.7  u_classifier.u_hodo.lookup_pass[23]/D <- u_classifier.u_collect.collect_valid/QN  (+57.2, 25.5, 22, 3 to 2)
      42.5   49.9  u_accept.check_present[4]/D <- u_accept.request_bin[1]/QN  (+67.8, 66.9, 18, 2 to 2)
      42.8   66.9  u_accept.check_partial[4]/D <- u_accept.request_bin[0]/QN  (+64.2, 17.1, 18, 2 to 1)

Clock skew between columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the 5 % derates act on about 440 ps of insertion, so a launch clock in one column can
arrive 55 to 90 ps after the capture clock in another, of which the reconvergence credit gives
back only part.

Fix: none. The clock tree was not changed. Since release 1.0 the top's and the tile's clock tree
scripts have changed only in the ``scan_en`` relation and the setup repair margin, and the closed
top's clock report shows the same tree:

=====================================  ==================  ==================
Top clock, SS, routed                  Release 1.0         Grade
=====================================  ==================  ==================
Pin to column tap                      237.3 to 243.1 ps   237.2 to 237.9 ps
Target of the branch balancing         445.5 ps            459.0 ps
Spread of all clock pins               53.6 ps             47.7 ps
Latest late arrival                    494.3 ps            506.8 ps
Port registers from the mean           -12.3 to +12.7 ps   -8.5 to +17.9 ps
=====================================  ==================  ==================

The group is larger (262 endpoints under 109 ps, most of them the configuration crossing, the
INT8 head, the readout buffer and the history), but its worst is +42.6 ps, 32 ps above the
level's worst, so it needed no fix of its own. The placed table has no such group, because its
clocks are ideal.

::

    before (39)
      80.4   96.3  u_classifier.u_int8.head[163]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+66.7, 25.3, 16, 0 to 1)
      85.2      -  u_classifier.u_int8.head[74]/D <- u_classifier.u_int8.shift_in[1][3]/QN  (+63.7, 16.9, 15, 1 to 2)
      86.9   95.2  u_classifier.u_int8.head[160]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+66.7, 25.3, 16, 0 to 1)
      86.9   80.2  u_classifier.u_int8.head[58]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+62.9, 16.9, 15, 0 to 2)
      90.1   96.7  u_classifier.u_int8.head[159]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+64.9, 16.9, 15, 0 to 2)
      90.4   74.3  u_history.g_column[3].u_column.column_q[161]/D <- u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/rd_out[33]  (+80.0, 16.9, 6, 3 to 1)
      93.9   83.5  u_classifier.u_int8.head[172]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+64.8, 16.9, 15, 0 to 2)
      94.4   54.7  u_classifier.u_int8.head[50]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+65.8, 25.3, 14, 0 to 1)
      96.2      -  u_readout.u_buffer.rd_data[53]/D <- u_readout.stage_select[0]/QN  (+78.8, 25.3, 14, 1 to 0)
      96.7      -  u_readout.u_buffer.rd_data[44]/D <- u_readout.stage_select[2]/QN  (+78.8, 25.3, 15, 1 to 0)

    after (262)
      42.6      -  u_history.g_column[3].u_column.g_macro[1].u_sram.u_macro/wd_in[25] <- u_history.hold_state[0]/QN  (+61.6, 17.1, 16, 1 to 3)
      45.5      -  u_history.g_column[3].u_column.g_macro[1].u_sram.u_macro/wd_in[26] <- u_history.hold_state[0]/QN  (+61.6, 17.1, 16, 1 to 3)
      50.1      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[47] <- u_history.hold_state[1]/QN  (+65.2, 17.1, 17, 1 to 3)
      54.7   94.4  u_classifier.u_int8.head[50]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+81.1, 25.6, 13, 0 to 1)
      54.9      -  u_classifier.u_int8.head[64]/D <- u_classifier.u_gate.gate_sums[47]/QN  (+71.7, 17.1, 14, 1 to 2)
      55.0      -  u_history.g_column[3].u_column.g_macro[1].u_sram.u_macro/wd_in[14] <- u_history.hold_state[0]/QN  (+61.6, 17.1, 16, 1 to 3)
      56.4      -  u_classifier.u_int8.head[62]/D <- u_classifier.u_gate.gate_sums[47]/QN  (+71.7, 17.1, 14, 1 to 2)
      56.9      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[58] <- u_history.hold_state[1]/QN  (+65.2, 17.1, 18, 1 to 3)
      61.0      -  u_classifier.u_int8.head[65]/D <- u_classifier.u_gate.gate_sums[47]/QN  (+71.7, 17.1, 14, 1 to 2)
      61.9      -  u_classifier.u_int8.head[46]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+80.9, 25.6, 13, 0 to 1)

Tile edge
~~~~~~~~~

Cause: in the tile, ``scan_en`` to the SE pins of the clock gates and of 2,180 scan flops under a
500 ps input budget (2,190 endpoints), and across the boundary a split that left the tile 273 ps
of the 773 ps that a flat path keeps at 800 ps. At the top, ``sum_valid`` of each tile meets the
window gate's enable through an OR of the eight flags, +68.0 ps flat at 889 ps.

Fix: the grade's tile constraints split the 773 ps again by direction (565 ps outside and 208 ps
inside for inputs, 523 and 250 ps for outputs, 593 and 180 ps for ``sum_valid``), and
``scan_en`` gets a stated relation instead of being timed as a functional input (a setup
multicycle of four ``core_clk`` cycles to the SE pins, hold on the launching edge). The
specification derives both, in its sections on the tile port budgets and the scan enable at
1.25 GHz.

Evidence: neither grade table holds an SE endpoint under the threshold with ``scan_en`` free, so
all 2,190 endpoints of release 1.0's group left it. The tile's edge is now its inputs, which keep
208 ps inside the tile. The ``hit_code`` inputs are the tile's worst endpoints, +11.1 ps in the
routed table and +10.6 ps in sign-off. Of the outputs, ``sum_valid`` keeps +43.5 ps of its 180 ps
routed, and 71 outputs are under 99 ps. Placed with ideal clocks, only outputs fall under the
threshold (worst ``sum_valid`` at +78.6 ps), since the input paths lose their room only when the
port registers get their real clock.

At the top, the only endpoint at a tile pin under 109 ps is ``u_tile3/hit_close`` at +101.2 ps,
through the tile's timing model. That model reads these paths more kindly than flat timing, so the
top's edge must be judged flat. Flat timing at 800 ps of the grade's closed databases, before the
ECO, comes from ``make GRADE=1250mhz checks-flat``. It times the top with the tiles' routed
netlists and extracted parasitics in place (``build/1250mhz/flow/ttp_top/views`` and
``ttp_tile/views``) under the grade's top constraints, and writes its reports to
``build/1250mhz/checks/flat``. Every check passed:

=====================================  ============  ===========
Flat timing at 800 ps, ``func`` (ps)   SS            FF
=====================================  ============  ===========
Setup, all paths                       +10.2         +148.0
Hold, all paths                        +14.5         +4.9
Setup into the tiles                   +101.0        +424.7
Setup out of the tiles                 +105.6        +397.5
Hold into the tiles                    +82.5         +19.0
Hold out of the tiles                  +66.9         +36.4
=====================================  ============  ===========

The worst setup path is the top's own (``product[11][14]``, as in the top's flow) and the worst
hold is the ``hodo_valid`` input at FF. Into the tiles the worst setup path runs from
``u_feeder.valid`` to ``u_tile3/close``. Out of them it runs from ``u_tile4/u_sum.sum_valid`` to
the window gate's column 3 copy (``u_icg_column3/ENA``), whose +105.6 ps replaces the -21 ps
projected for ``sum_valid`` on release 1.0's layout at 800 ps. The path from the eight flags to
the gate runs through SLVT logic and slew buffers that the top's repair placed. Hold across the
tile pins is worst from ``scan_in[43]`` into tile 7 and from the window registers out of tiles 3
and 6. The grade's ECO views read the setup crossings at +101.8 ps and +105.6 ps
(``build/1250mhz/eco_flow/checks/flat``, the flat part of ``make GRADE=1250mhz eco-checks``).

Tile (columns: 889 ps routed; then 800 ps routed; then 800 ps placed, 800 ps routed)::

    before (2,190)
      71.8  u_table.g_group[4].u_gate.u_icg/SE <- scan_en
      71.9  u_table.g_group[2].u_gate.u_icg/SE <- scan_en
      71.9  u_table.g_group[0].u_gate.u_icg/SE <- scan_en
      71.9  u_table.g_group[5].u_gate.u_icg/SE <- scan_en
      72.0  u_table.g_group[3].u_gate.u_icg/SE <- scan_en
      72.0  u_table.g_group[1].u_gate.u_icg/SE <- scan_en
      73.6  u_lookup.active[13]/SE <- scan_en
      74.9  u_sum.g_window[2].u_gate.u_icg/SE <- scan_en
      76.0  u_lookup.active[8]/SE <- scan_en
      76.4  u_table.g_group[1].entries[206]/SE <- scan_en

    after, routed (152: 81 inputs, 71 outputs)
      11.1  code[47]/D <- hit_code[47]
      11.5  code[46]/D <- hit_code[46]
      18.6  code[43]/D <- hit_code[43]
      18.9  code[42]/D <- hit_code[42]
      19.0  code[40]/D <- hit_code[40]
      19.1  code[41]/D <- hit_code[41]
      19.1  code[25]/D <- hit_code[25]
      19.6  code[26]/D <- hit_code[26]
      19.7  code[28]/D <- hit_code[28]
      19.8  code[31]/D <- hit_code[31]

    after, placed (10)
      78.6   43.5  sum_valid <- u_sum.sum_valid/QN
      80.9   58.3  cfg_rdata[3] <- u_table.rdata[3]/QN
      83.0   59.2  cfg_rdata[0] <- u_table.rdata[0]/QN
      86.1   76.1  scan_out[2] <- code[44]/QN
      95.2   68.4  sum_window[39] <- u_sum.g_window[2].window[9]/QN
      95.2   66.0  sum_window[38] <- u_sum.g_window[2].window[8]/QN
      95.7   67.1  sum_window[42] <- u_sum.g_window[2].window[12]/QN
      97.5   56.6  cfg_rdata[1] <- u_table.rdata[1]/QN
      97.9   66.4  sum_window[41] <- u_sum.g_window[2].window[11]/QN
      98.9   74.3  scan_out[4] <- u_table.g_group[4].entries[156]/QN

Top::

    before (1)
      91.0      -  u_classifier.u_collect.u_window_gate.u_icg/ENA <- u_tile3/sum_valid  (-22.7, 16.9, 11, 3 to 0)

    after (1)
     101.2      -  u_tile3/hit_close <- u_feeder.valid/QN  (+228.7, 17.1, 11, 1 to 3)

Other groups
~~~~~~~~~~~~

None of the other groups needed a fix of its own. Each sits above the level's worst after the
grade's synthesis and repair.

- Block ports (top): the block's budgets stay in ps, so these paths lose the whole 89 ps. The
  hodoscope inputs reach their registers through chains of RVT buffers and keep +17.6 ps, above
  the 15 ps repair margin, so repair left them as they were.
- Shift and saturation (top): ``dec_trigger`` from the output shift keeps +17.9 ps (+52.2 ps at
  889 ps), now with SLVT cells on the path.
- Memory pins, readout, classifier, clock gate enables and history (top): worst +32.9, +40.7,
  +91.1, +74.3 and +106.0 ps.
- Configuration (top): the crossing from ``u_axi`` into ``u_config.ack_data`` is still under
  109 ps, but its launch now arrives 40 ps or more late across columns, so its endpoints count in
  the skew group (``ack_data[14]`` at +99.3 ps).
- Table read-back (tile): +71.0 ps routed, +45.5 ps placed. The table lookup (``u_lookup`` to its
  score registers) had 55 endpoints from +56.2 ps in the second idea's routed table, and has 4
  from +92.6 ps in the closed tile's.

Top, the rest (columns as for the groups above)::

    block ports, before (109)
      58.6   57.3  scan_out[63] <- u_axi.req_wdata[3]/QN  (+30.0, 0.0, 7, 0 to -)
      67.3   31.4  u_classifier.u_hodo.word_bin[13]/D <- hodo_bin[13]  (+64.4, 0.0, 7, - to 3)
      72.4   21.7  u_classifier.u_hodo.word[10]/D <- hodo_word[10]  (+64.9, 0.0, 7, - to 3)
      72.9   51.1  u_feeder.bin_match/D <- hit_bin[0]  (+66.9, 0.0, 6, - to 1)
      73.4   36.0  u_classifier.u_hodo.word[34]/D <- hodo_word[34]  (+62.2, 0.0, 7, - to 3)
      73.8   21.2  u_classifier.u_hodo.word[39]/D <- hodo_word[39]  (+62.2, 0.0, 7, - to 3)
      73.9   38.4  u_classifier.u_hodo.word[47]/D <- hodo_word[47]  (+61.6, 0.0, 7, - to 3)
      74.2   19.5  u_classifier.u_hodo.word[61]/D <- hodo_word[61]  (+62.2, 0.0, 7, - to 3)
      74.3   21.2  u_classifier.u_hodo.word[41]/D <- hodo_word[41]  (+61.6, 0.0, 7, - to 3)
      74.4   32.1  u_classifier.u_hodo.word[46]/D <- hodo_word[46]  (+61.6, 0.0, 7, - to 3)

    block ports, after (542)
      17.6   75.8  u_classifier.u_hodo.word[52]/D <- hodo_word[52]  (+64.2, 0.0, 6, - to 3)
      18.8   85.8  u_classifier.u_hodo.word[59]/D <- hodo_word[59]  (+64.9, 0.0, 6, - to 3)
      18.8   75.5  u_classifier.u_hodo.word[48]/D <- hodo_word[48]  (+64.0, 0.0, 6, - to 3)
      19.0   85.9  u_classifier.u_hodo.word_bin[11]/D <- hodo_bin[11]  (+70.6, 0.0, 4, - to 3)
      19.0   77.9  u_classifier.u_hodo.word[58]/D <- hodo_word[58]  (+64.9, 0.0, 6, - to 3)
      19.5   74.2  u_classifier.u_hodo.word[61]/D <- hodo_word[61]  (+64.2, 0.0, 6, - to 3)
      19.6   80.2  u_classifier.u_hodo.word_bin[10]/D <- hodo_bin[10]  (+70.3, 0.0, 4, - to 3)
      19.8   74.9  u_classifier.u_hodo.word[55]/D <- hodo_word[55]  (+64.2, 0.0, 6, - to 3)
      19.8   92.3  u_classifier.u_hodo.word_bin[12]/D <- hodo_bin[12]  (+71.0, 0.0, 4, - to 3)
      20.2   76.2  u_classifier.u_hodo.word[54]/D <- hodo_word[54]  (+64.2, 0.0, 6, - to 3)

    shift and saturation, before (24)
      52.2   17.9  u_classifier.u_decision.dec_trigger/D <- u_classifier.u_perceptron.result_shift_out[4]/QN  (+58.6, 33.1, 17, 2 to 2)
      92.2   78.4  u_classifier.u_perceptron.hidden[1][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
      93.3   77.9  u_classifier.u_perceptron.hidden[2][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.0, 33.1, 15, 2 to 2)
      94.0   79.3  u_classifier.u_perceptron.hidden[0][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.8, 33.1, 15, 2 to 2)
      94.3   96.3  u_classifier.u_perceptron.hidden[2][2]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
      95.3      -  u_classifier.u_perceptron.hidden[2][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
      96.0      -  u_classifier.u_perceptron.hidden[3][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.8, 33.1, 15, 2 to 2)
      96.3      -  u_classifier.u_perceptron.hidden[0][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.5, 33.1, 15, 2 to 2)
      96.5   97.3  u_classifier.u_perceptron.hidden[0][2]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.6, 33.1, 15, 2 to 2)
      96.7      -  u_classifier.u_perceptron.hidden[1][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.7, 33.1, 15, 2 to 2)

    shift and saturation, after (33)
      17.9   52.2  u_classifier.u_decision.dec_trigger/D <- u_classifier.u_perceptron.result_shift_out[4]/QN  (+58.6, 32.3, 15, 2 to 2)
      77.3   98.6  u_classifier.u_perceptron.hidden[5][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+70.4, 38.2, 13, 2 to 2)
      77.6  105.5  u_classifier.u_perceptron.hidden[3][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.3, 38.2, 13, 2 to 2)
      77.9   93.3  u_classifier.u_perceptron.hidden[2][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.4, 38.2, 13, 2 to 2)
      78.3      -  u_classifier.u_perceptron.hidden[4][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.1, 38.2, 13, 2 to 2)
      78.4   92.2  u_classifier.u_perceptron.hidden[1][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.1, 38.2, 13, 2 to 2)
      79.3   94.0  u_classifier.u_perceptron.hidden[0][6]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.1, 38.2, 13, 2 to 2)
      81.9      -  u_classifier.u_perceptron.hidden[2][3]/D <- u_classifier.u_perceptron.sum[19]/QN  (+72.5, 38.2, 14, 2 to 2)
      82.0      -  u_classifier.u_perceptron.hidden[4][3]/D <- u_classifier.u_perceptron.sum[19]/QN  (+70.4, 38.2, 14, 2 to 2)
      82.4      -  u_classifier.u_perceptron.hidden[5][3]/D <- u_classifier.u_perceptron.sum[19]/QN  (+70.4, 38.2, 14, 2 to 2)

    memory pins, before (14)
      83.1   91.5  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[42] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 17, 1 to 3)
      93.0   92.4  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[40] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
      95.4   86.3  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[57] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
      99.0      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/addr_in[7] <- u_history.hold_state[1]/QN  (+59.0, 25.3, 14, 1 to 0)
     100.9  106.8  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[11] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
     101.5      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/addr_in[4] <- u_history.hold_state[1]/QN  (+55.8, 16.9, 14, 1 to 3)
     101.6      -  u_history.g_column[0].u_column.g_macro[0].u_sram.u_macro/wd_in[46] <- u_history.hold_state[1]/QN  (+56.3, 25.3, 15, 1 to 0)
     103.1      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/addr_in[1] <- u_history.hold_state[1]/QN  (+55.8, 16.9, 14, 1 to 3)
     104.4      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[30] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 15, 1 to 3)
     106.0      -  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/ce_in <- u_readout.u_buffer.stored[0]/QN  (+51.4, 16.9, 14, 1 to 3)

    memory pins, after (82)
      32.9      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[4] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 18, 1 to 0)
      40.9      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[12] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 18, 1 to 0)
      49.3      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[26] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 17, 1 to 0)
      50.7      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[62] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 17, 1 to 0)
      50.8      -  u_history.g_column[1].u_column.g_macro[1].u_sram.u_macro/wd_in[37] <- u_history.hold_state[1]/QN  (+55.0, 54.2, 18, 1 to 1)
      52.1      -  u_history.g_column[1].u_column.g_macro[1].u_sram.u_macro/wd_in[39] <- u_history.hold_state[1]/QN  (+55.0, 54.2, 18, 1 to 1)
      52.8      -  u_history.g_column[1].u_column.g_macro[1].u_sram.u_macro/wd_in[41] <- u_history.hold_state[1]/QN  (+55.0, 54.2, 18, 1 to 1)
      54.2      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[29] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 17, 1 to 0)
      54.6      -  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/wd_in[37] <- u_history.hold_state[1]/QN  (+64.9, 25.6, 16, 1 to 0)
      54.6      -  u_history.g_column[0].u_column.g_macro[0].u_sram.u_macro/wd_in[58] <- u_history.hold_state[0]/QN  (+58.2, 25.6, 18, 1 to 0)

    readout, before (8)
      68.0   54.2  u_readout.overrun/D <- u_readout.fetch_row[3]/QN  (+65.5, 53.5, 21, 1 to 1)
      74.0   40.7  u_readout.inflight_zero[0]/D <- u_readout.fetch_row[3]/QN  (+66.7, 65.6, 17, 1 to 1)
      75.3   42.1  u_readout.inflight_zero[1]/D <- u_readout.fetch_row[3]/QN  (+66.6, 65.6, 21, 1 to 1)
      91.6   88.1  u_readout.u_buffer.rd_data[0]/D <- u_readout.stage_select[1]/QN  (+71.2, 32.3, 15, 1 to 1)
      99.6   72.3  u_readout.u_buffer.rd_data[119]/D <- u_readout.stage_select[0]/QN  (+69.8, 32.3, 13, 1 to 1)
     102.6   77.0  u_readout.u_buffer.rd_data[125]/D <- u_readout.stage_select[1]/QN  (+69.7, 32.3, 15, 1 to 1)
     105.0      -  u_readout.u_buffer.rd_data[24]/D <- u_readout.stage_select[1]/QN  (+71.0, 32.3, 15, 1 to 1)
     105.4   69.8  u_readout.u_buffer.rd_data[114]/D <- u_readout.stage_select[1]/QN  (+73.6, 32.3, 15, 1 to 1)

    readout, after (47)
      40.7   74.0  u_readout.inflight_zero[0]/D <- u_readout.fetch_row[4]/QN  (+67.6, 54.2, 18, 1 to 1)
      42.1   75.3  u_readout.inflight_zero[1]/D <- u_readout.fetch_row[4]/QN  (+67.7, 54.2, 18, 1 to 1)
      54.2   68.0  u_readout.overrun/D <- u_readout.fetch_row[4]/QN  (+67.6, 54.2, 17, 1 to 1)
      68.3      -  u_readout.u_buffer.rd_data[122]/D <- u_readout.stage_select[2]/QN  (+77.6, 32.1, 14, 1 to 1)
      69.8  105.4  u_readout.u_buffer.rd_data[114]/D <- u_readout.stage_select[2]/QN  (+78.3, 32.1, 15, 1 to 1)
      71.1      -  u_readout.u_buffer.rd_data[120]/D <- u_readout.stage_select[2]/QN  (+78.1, 32.1, 15, 1 to 1)
      72.3   99.6  u_readout.u_buffer.rd_data[119]/D <- u_readout.stage_select[2]/QN  (+76.6, 32.1, 13, 1 to 1)
      72.4      -  u_readout.u_buffer.rd_data[123]/D <- u_readout.stage_select[2]/QN  (+76.8, 32.1, 14, 1 to 1)
      74.9      -  u_readout.u_buffer.rd_data[116]/D <- u_readout.stage_select[2]/QN  (+78.0, 32.1, 15, 1 to 1)
      77.3      -  u_readout.u_buffer.rd_data[4]/D <- u_readout.stage_select[1]/QN  (+73.6, 32.1, 13, 1 to 1)

    configuration, before (17; none after)
      74.9   99.3  u_config.ack_data[14]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
      81.7   83.9  u_config.ack_data[13]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
      82.8   93.8  u_config.ack_data[9]/D <- u_axi.req_write/QN  (+27.0, 0.0, 16, 2 to 2)
      85.6   81.2  u_config.ack_data[12]/D <- u_axi.req_write/QN  (+26.5, 0.0, 14, 2 to 2)
      86.2   80.8  u_config.ack_data[15]/D <- u_axi.req_write/QN  (+27.4, 0.0, 14, 2 to 2)
      87.1   78.9  u_config.ack_data[10]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
      88.5   87.4  u_config.ack_data[8]/D <- u_axi.req_write/QN  (+26.4, 0.0, 15, 2 to 2)
      91.1   77.0  u_config.ack_data[7]/D <- u_axi.req_write/QN  (+26.5, 0.0, 14, 2 to 2)
      93.2   78.8  u_config.ack_data[31]/D <- u_config.state[2]/QN  (+69.9, 53.4, 19, 2 to 2)
      94.6   78.2  u_config.ack_data[3]/D <- u_axi.req_addr[4]/QN  (+23.3, 0.0, 15, 1 to 2)

    classifier, after (2; none before)
      91.1      -  u_classifier.u_perceptron.operand[5][2]/D <- u_classifier.u_perceptron.sum_valid/QN  (+66.1, 61.5, 15, 2 to 2)
     102.4      -  u_classifier.u_perceptron.operand[5][3]/D <- u_classifier.u_perceptron.sum_valid/QN  (+66.1, 61.5, 15, 2 to 2)

    clock gate enables, after (4; none before)
      74.3      -  u_classifier.u_hodo.g_entry[1].u_entry_gate.u_icg/ENA <- u_classifier.u_collect.collect_valid/QN  (+161.8, 32.2, 15, 3 to 3)
      76.7      -  u_classifier.u_hodo.g_entry[2].u_entry_gate.u_icg/ENA <- u_classifier.u_collect.collect_valid/QN  (+162.2, 32.2, 15, 3 to 3)
      79.1      -  u_classifier.u_hodo.g_entry[0].u_entry_gate.u_icg/ENA <- u_classifier.u_collect.collect_valid/QN  (+161.9, 32.2, 15, 3 to 3)
      81.4      -  u_classifier.u_hodo.g_entry[3].u_entry_gate.u_icg/ENA <- u_classifier.u_collect.collect_valid/QN  (+161.9, 32.2, 15, 3 to 3)

    history, after (2; none before)
     106.0      -  u_history.mask[13][2]/D <- u_feeder.bin[2]/QN  (+68.8, 54.2, 12, 1 to 1)
     108.7      -  u_history.mask[13][0]/D <- u_feeder.bin[2]/QN  (+68.8, 54.2, 12, 1 to 1)

Tile, table read-back (columns: 889 ps routed; then 800 ps routed, 800 ps placed)::

    before (3)
      75.5  u_table.rdata[4]/D <- entry[3]/QN
      75.9  u_table.rdata[0]/D <- entry[5]/QN
      83.4  u_table.rdata[3]/D <- entry[3]/QN

    after, routed (5)
      71.0   64.3  u_table.rdata[4]/D <- entry[0]/QN
      85.7   55.7  u_table.rdata[0]/D <- entry[3]/QN
      87.1   45.5  u_table.rdata[1]/D <- entry[3]/QN
      87.1   64.9  u_table.rdata[3]/D <- entry[4]/QN
      91.1   53.5  u_table.rdata[2]/D <- entry[4]/QN

Vt budget and use
-----------------

The grade spends LVT and SLVT in repair, so its use was budgeted per level before the closed build,
well inside the mix limits (SLVT at most 25 % and RVT at least 35 % of each level's cells), to
leave the leakage ECO room. The budget limits SLVT alone and LVT and SLVT together. Cell shares in
percent, without taps, fill, decap and ties, from the ECO's log (start and end) and the Vt reports
of the ECO builds:

=====================  =================  ===================  =================  ===================
Level (cells)          Budget, closed     Grade closed         Grade after ECO    Release 1.0 closed
=====================  =================  ===================  =================  ===================
``ttp_tile`` (17,723)  SLVT 2, both 10    SLVT 1.2, LVT 4.3    SLVT 0.2, LVT 2.7  SLVT 0.2, LVT 2.8
``ttp_top`` (49,906)   SLVT 15, both 30   SLVT 10.5, LVT 14.2  SLVT 4.4, LVT 9.2  SLVT 5.6, LVT 12.3
=====================  =================  ===================  =================  ===================

Both levels closed within their budgets, the tile at 5.5 % LVT and SLVT and the top at 24.7 %. RVT
is 94.5 % and 75.3 % before the ECO and 97.1 % and 86.4 % after it.

The grade's leakage ECO (``make GRADE=1250mhz eco eco-views``, build ``build/1250mhz/eco_flow``)
keeps release 1.0's margins of 10 ps in the tile and 20 ps at the top, because they cover the ECO
session's error against sign-off's timing, which is in ps and does not shrink with the period.

==============================  ======================  =======================
Figure                          ``ttp_tile``            ``ttp_top``
==============================  ======================  =======================
Cells kept by query             860                     8,604
Swaps that stand                482 of 482              6,072 (366 taken back)
SLVT to RVT, SLVT to LVT        154, 21                 2,492, 552
LVT to RVT                      307                     3,028
Setup at SS, before and after   +11.1, +10.1 ps         +10.2, +10.2 ps
Hold at FF, before and after    +13.0, +14.0 ps         +7.9, +7.9 ps
Leakage of the cells at TT      5.771 to 3.381 µW       73.845 to 34.313 µW
==============================  ======================  =======================

The leakage figures come from the project's leakage session with the timer's default activity, as
for release 1.0 (3.460 to 3.247 µW and 44.678 to 20.590 µW). The grade's closed top leaks 65 %
more than release 1.0's in its cells, mostly its 5,247 SLVT cells (60.5 µW), and after the ECO
67 % more. With the memories' estimate and eight tiles the partition reads 1,924.6 µW before and
1,866.0 µW after the ECO.

Not checked
-----------

- The routed tile table reads the tile's outputs 27 to 33 ps worse than sign-off's slack check of
  the same database, and some paths inside the tile up to 29 ps worse. The inputs agree within
  4 ps. The cause was not examined, and the tile's lists above are the table's.
- No whole sign-off run of the grade's configurations was read for this record. The sign-off
  figures are those of the slack check alone.
- The synthesis of the grade's closed tile reports the 800 ps clock missed by 63 ps by its layout
  estimate, on the path from ``u_sum.sum_valid`` to its port, which the grade's budget leaves
  180 ps. The routed tile meets it with +43.5 ps in its path table. The first idea's synthesis, with
  440 ps outside the tile, met its estimate.
- The first idea's constraints were a scratch set and are not in the repository.
- The adder counts cover only the ten worst paths of each kind, and the skew limit of 40 ps and
  the order of the rules are those of the earlier record.
- The top's hold at FF is +3.1 ps in sign-off, on the ``hodo_valid`` input, and +4.9 ps in flat
  timing. It was not examined further.
