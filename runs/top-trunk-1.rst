Top clock trunk, one attempt
============================

The tree of record (commit 4b59cda) reaches the four column taps 239 to 241 ps after the
``core_clk`` pin at SS, and its latest arrival at a register or memory is 509 ps, against the
plan's targets of 200 ps and 450 ps (limit 595 ps). The trunk was read stage by stage on the
routed and extracted top of that commit, with the trunk report that the final stage now writes
(``final/trunk.rpt``: each stage's wire length, input slew and delay, from the output of the stage
before it to its own output).

Two causes were read from it. The memories fill the band middle, so the flow moved each repeater
that fell beside a memory to the nearest free row, 22 um above or below the band middle, and the
trunk zigzagged: 444 um from the pin to a tap, of which 88 um run across the band. And the stages
took 24 to 37 ps each, eight of them in every path.

The attempt put three changes into one build. The trunk, the centre and the half nodes ran along
one free row above the memories (117.85 um), with vertical legs only at the pin and at the taps,
which shortened the path to 397 um. The trunk and H-tree buffers became BUFx24, whose input load
equals BUFx12f's. The repeaters stood 110 um apart, to save stages. At 110 um the global-route
estimate gave 50 to 60 ps a stage and 71 ps of slew at the half nodes at SS, so the build that went
on to the routed layout kept 80 um.

Stage delays at SS, pin to the tap of column 3, routed and extracted (ps, um)::

    tree of record (BUFx12f, 80 um)             attempt (BUFx24, 80 um, trunk row)
    stage              wire  slew  delay  at    stage              wire  slew  delay  at
    clock_root          3.1  20.0  26.4   26.4  clock_root          3.1  19.8  32.3   32.3
    clock_trunk_1      84.5  30.0  31.8   58.2  clock_trunk_1      70.0  22.8  34.1   66.3
    clock_trunk_2      62.6  30.2  31.3   89.5  clock_trunk_2      70.5  24.5  35.0  101.3
    clock_center       85.0  37.6  36.6  126.1  clock_center       70.3  27.3  39.0  140.3
    clock_h_east_1     70.6  43.2  35.7  161.8  clock_h_east_1     48.1  28.5  35.4  175.7
    clock_node_east    48.2  23.3  29.0  190.8  clock_node_east    48.3  21.0  34.0  209.7
    clock_h_column3_1  33.4  24.2  24.9  215.7  clock_h_column3_1  44.7  24.5  32.6  242.3
    clock_tap_3        56.1  21.7  23.5  239.1  clock_tap_3        44.9  17.9  23.9  266.1

===========================================  ================  ================
Clock figure at SS (flow's final stage)      Tree of record    Attempt
===========================================  ================  ================
Pin to column tap                            238.7 to 241.2    264.0 to 267.8
Latest arrival at a register or memory       509.0             520.5
Skew, block-wide                             43.4              55.7
Port registers from the mean (core_clk)      -10.4 to +15.5    -12.7 to +14.8
Clock-pin slew at most                       32.7              33.8
Worst hold at FF (flow)                      n/a               +2.9
===========================================  ================  ================

The attempt lost 27 ps at the taps. BUFx24 has the input stage of BUFx12f in front of a larger
output stage, so it took 32 to 39 ps a stage even on 45 to 70 um of wire with 20 to 28 ps of input
slew, where BUFx12f took 24 to 37 ps on longer wires with more slew. The straighter path saved
47 um, about 10 ps, which the slower cells more than spent. Insertion and skew rose, so the tree of
record was kept, as the plan for this attempt required.

What the record shows for a later change: the trunk row and BUFx12f together, which neither run
built, and the fact that the latest arrival is set below the taps. The balancing step brings every
register group to the latest group's mean, and that group is a column-2 clock gate whose registers
sit about 236 ps below their tap, against about 210 ps for the tiles (pin wire and model). A faster
trunk moves every group alike, so insertion falls with the taps, while the gap to the 450 ps
target of 59 ps is more than the trunk alone can give.

The trunk report is made by ``report_trunk_stages`` in ``flow/top/reports.tcl``, and the figures of
the tree of record come from the routed top of commit 4b59cda read with that report.
