Top placement, second pass
==========================

Run: ``make top-place top-check`` on commit 33b2870 (register stages added to the perceptron,
the weight port, the accept checks and the hodoscope lookup) with the joined scan chains of
commit 8e8794d, 4 threads for synthesis and 8 for layout. A clean build of the top takes about
40 s once the tile is placed.

The first pass missed by 63.3 ps. Two causes were fixed. The RTL gained register stages where the
placed paths were logic-bound, and the tile scan chains now begin and end with eight top flops
near the west scan ports instead of running straight from an east tile to a west port.

==============================  ==========  ==========  ==========  ==========================
Run                             WNS (ps)    TNS (ps)    Hold (ps)   Die above route capacity
==============================  ==========  ==========  ==========  ==========================
first pass                      -63.3       -1,319.6    -5.9        3.2 %
old chains, new RTL             -42.2       -169.3      -6.3        3.5 %
joined chains, new RTL          +60.8       0           -6.3        3.7 %
clean build, commit 33b2870     +57.3       0           -6.5        2.4 %
==============================  ==========  ==========  ==========  ==========================

Report lines::

    place: worst setup slack 57.3 ps, total negative slack 0.0 ps, worst hold slack -6.5 ps
    place: 42152 cells and taps, 5728.2 um2
    check_floorplan: 16 passed, 0 failed

The worst east scan output went from -43.7 to +143.4 ps and the worst scan input from -9.2 to
+244.7 ps. The tightest remaining path is the perceptron's operand to product stage at +60.8 ps.

======  ===============  ======  =============
Column  Cell area (um2)  Cells   Utilization
======  ===============  ======  =============
0       559.6            4,758   14.2 %
1       1,740.2          12,671  40.6 %
2       2,414.1          17,656  56.2 %
3       1,014.3          7,067   32.9 %
======  ===============  ======  =============

Fences for the west-end logic and for the classifier were tried and dropped, since every one
was worse than none:

=======================================  ==========  ==========================
Region                                   WNS (ps)    Die above route capacity
=======================================  ==========  ==========================
none                                     +57.3       2.4 %
west: readout, AXI, resets               -1.9        6.9 %
west: AXI and resets only                +19.9       2.7 %
east: perceptron, hodoscope, decision    -476.5      11.5 %
east: whole classifier                   -313.8      18.9 %
=======================================  ==========  ==========================

The placement density of 0.75 was compared with 0.65 (+50.1 ps, 1.3 %), 0.70 (+45.4 ps, 1.9 %)
and 0.85 (+35.9 ps, 2.3 %). It stays at 0.75, and 0.65 is the fallback if detailed routing is
tight. The west-end logic therefore sits in columns 1 and 2, not at the west end as the plan
draws it, and column 0 holds mostly its memories.

The floorplan check was seen to fail on four spoiled inputs (``make top-check-faults``): a pin
off its side, a cut scan link, a row cut that raises utilization to 82.8 %, and a misplaced
macro. Not run: the clock tree, hold repair, routing, IR drop, equivalence of the top.
