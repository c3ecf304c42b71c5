Top placement, first pass
=========================

Run: ``make -f build/flow/ttp_top/run.mk top-picture`` on the tree of commit 24b5c69 with the
RTL as it stood at 17:45 (6,596 top flops), 4 threads for synthesis and 8 for layout, followed by
``signoff run signoff/ttp_top.toml --early`` on the placed DEF. The tiles are hard blocks from the
placed tile's abstract and a slow-corner timing model written before the tile's clock tree.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Synthesized top cells (tiles apart)    26,986 (6,596 flops)
Die                                    387.018 x 193.509 um (2:1)
Band                                   70.709 um, 253 rows
Tile channels                          11.958 um
Placed cells and taps                  38,732 and 3,436, 5,674 um2 (36.3 % of the band rows)
Worst setup slack (SS, func)           -63.3 ps, TNS -1,319.6 ps
Worst hold slack (ideal clocks)        -5.9 ps, not yet repaired
Global route overflow                  0; 3.2 % of the die above detailed-route capacity
Vt mix of the top's own cells          80.4 % RVT, 14.1 % LVT, 5.5 % SLVT
Early sign-off                         PARTIAL: lock, placement, sdc, constrained, exceptions pass
=====================================  ==========================================

============  ========  ==============  ===============  ============
Column        Rows um2  Memories um2    Cells um2        Utilization
============  ========  ==============  ===============  ============
0 (west)      3,946     2,107           538              13.6 %
1             4,291     2,107           1,900            44.3 %
2             4,293     2,107           2,312            53.8 %
3 (east)      3,081     2,829           925              30.0 %
============  ========  ==============  ===============  ============

Two causes stand behind the setup miss. The perceptron's operand to partial-sum stage
(``u_perceptron.operand`` to ``u_perceptron.quad``, about nine full adders deep) misses by
63.3 ps over 32 endpoints; it appeared with an RTL change to the perceptron, before which the
worst slack was -41.8 ps. The east tiles' scan outputs reach the west scan ports straight across
the die and miss their 445 ps functional budget by 43.3 and 35.8 ps. Setup repair was added to
placement: without it the worst slack was -349 ps, from long wires.

The placer also put the configuration slave and the readout engine at the die centre instead of
the west end, and left column 0 nearly empty. Widening the memories' pin channel from 10 to
12 um cut the share of the die above routing capacity from 4.3 % to 3.2 %.

Next: join the tile chains with top chains near the ports, fix the perceptron stage, and judge a
fence for the west-end logic. Not run: the clock tree, routing, IR drop, equivalence of the top.
