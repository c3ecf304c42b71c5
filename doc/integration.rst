===========================
Gila-TTP integration notes
===========================

``ttp_top`` is a hard block of 381.888 × 190.944 µm on the ASAP7 PDK. It holds eight copies of the
hardened sector tile ``ttp_tile`` (85.104 × 57.780 µm each), fourteen SRAM macros and the top
logic, 27,336 synthesized cells of its own (Gila-TTP specification, Levels). The tiles sit in two rows, 2 µm
inside the south and north edges. Tiles 0 to 3 form the south row (R0) and tiles 7 to 4 the north
row (MX), so all of them face a 71.384 µm band across the middle of the die, which holds the top
logic and the memories. The block is built in two speed grades, closed at 1.125 GHz and at 1.25 GHz
at the slow corner, and goes into the chip as one macro, with the views listed under Hand-off
views.

These notes give what you need to place the block, drive its clocks, resets and test ports, feed
its supplies and time its ports. The function at the ports, the register map and the readout
protocol are given in the Gila-TTP interface, and the design behind them in the Gila-TTP
specification.

These notes cover release 1.1, which holds both speed grades. The 1.125 GHz grade is release 1.0's
partition unchanged, from the same RTL and constraints, so every section but the one on the 1.25 GHz
grade gives release 1.0's figures: both levels after the leakage ECO, signed off in the run of the
record "Sign-off of both levels after the leakage ECO" (commit 183caa5). A figure marked with a
build report comes from the build of that run; a figure marked with another record comes from the
run of that record in ``runs/``. The section "The 1.25 GHz grade" gives what differs in the faster
grade and where its figures come from. The leakage ECO changes only cell masters in place and keeps
the pins, the clock tree, the port registers and the port buffers, so the outline, pins, clocks and
port budgets equal those of the closed levels (their LEF views and scan chain lists are identical in
that build). Releases 1.2 and 1.3 change only the top, as the sections of those names near the end
give.


Outline and pins
================

The LEF blocks all layers from M1 to M9 over the whole die, so your wiring cannot cross the block.
Signal pins are on M4 and M6 at the east and west edges and on M7 at the south and north edges.
The side pins all lie within the band (y from 60.8 to 130.2 µm). The hit pins of an octant lie in
line with that octant's tile, and their wires run over the tile on M7 to the band.

The table is derived from ``build/eco_flow/ttp_top/views/ttp_top.lef`` of the release build. Spans
are pin centres in µm from the lower left corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 42

   * - Pins
     - Side
     - Layer
     - Count
     - Span (µm)
   * - ``hit_o0_code``
     - south
     - M7
     - 48
     - x 15.760 to 58.064 (tile 0)
   * - ``hit_o1_code``
     - south
     - M7
     - 48
     - x 112.848 to 155.216 (tile 1)
   * - ``hit_o2_code``
     - south
     - M7
     - 48
     - x 209.936 to 252.304 (tile 2)
   * - ``hit_o3_code``
     - south
     - M7
     - 48
     - x 307.088 to 349.392 (tile 3)
   * - ``hit_valid``, ``hit_layer``, ``hit_bin``
     - south
     - M7
     - 21
     - x 184.272 to 196.176 (channel between tiles 1 and 2)
   * - ``hit_o4_code``
     - north
     - M7
     - 48
     - x 307.088 to 349.392 (tile 4)
   * - ``hit_o5_code``
     - north
     - M7
     - 48
     - x 209.936 to 252.304 (tile 5)
   * - ``hit_o6_code``
     - north
     - M7
     - 48
     - x 112.848 to 155.216 (tile 6)
   * - ``hit_o7_code``
     - north
     - M7
     - 48
     - x 15.760 to 58.064 (tile 7)
   * - ``hodo_*``
     - east
     - M4, M6
     - 44, 37
     - y 61.164 to 128.208
   * - ``accept_*``
     - east
     - M4, M6
     - 8, 9
     - y 67.920 to 118.188
   * - ``dec_*``
     - east
     - M4, M6
     - 17, 17
     - y 67.884 to 74.028
   * - ``rd_*``
     - west
     - M4, M6
     - 67, 64
     - y 63.312 to 76.176
   * - ``s_axi_*``
     - west
     - M4, M6
     - 54, 60
     - y 62.316 to 121.836
   * - ``core_clk``, ``axi_clk``
     - west
     - M4
     - 1, 1
     - y 95.004 and 95.964
   * - ``core_rst_n``, ``axi_rst_n``
     - west
     - M4
     - 1, 1
     - y 115.692 and 117.036
   * - ``scan_en``, ``test_mode``
     - west
     - M6
     - 1, 1
     - y 121.872 and 114.384
   * - ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - 65, 63
     - y 60.816 to 130.128
   * - ``VDD``, ``VSS``
     - die
     - M9
     - 19 straps each
     - see Supplies

That makes 916 signal pins and the two supplies. Groups on the same side are interleaved within
their spans, so take the place of each pin from the LEF.


Port budgets
============

Each input of the block goes to a register and each output comes from one, so the path of a port
inside the block starts or ends at a register. The budgets count from the mean
arrival of the port's clock at the block's registers. The block's constraints take the register
nearest that mean at each corner as the reference pin of the input and output delays, so a budget
holds for your registers when they clock at that mean. The block's port registers lie within
12.7 ps of it at SS (see Clocks).

An input's maximum delay is the time after the mean arrival by which the data must be at the pin,
and its minimum of 0 means that the data must not change before that arrival. An output's maximum
delay is the time that you need from the pin to your register. Its minimum of 0 means that the
output changes no earlier than the mean arrival, and your path from the pin must meet your
register's hold from there. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input and
that each output drives 5 fF, in both modes.

.. list-table:: Budgets in ``func`` (ps, counted from the mean arrival of the clock named)
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``hit_*``
     - ``core_clk``
     - 0, 400
     -
   * - ``hodo_*``, ``accept_*``
     - ``core_clk``
     - 0, 490
     -
   * - ``dec_*``
     - ``core_clk``
     -
     - 0, 445
   * - ``rd_ready`` (in), ``rd_valid``, ``rd_data``, ``rd_last`` (out)
     - ``core_clk``
     - 0, 355
     - 0, 355
   * - ``s_axi_*``
     - ``axi_clk``
     - 0, 890
     - 0, 890
   * - ``scan_en``, ``test_mode``, ``scan_in`` (in), ``scan_out`` (out)
     - ``core_clk``
     - 0, 445
     - 0, 445

In ``shift`` all ports have 0 and 2,000 ps each way against the 5.0 ns clock. In ``func``, a path
from ``scan_in`` gets a second cycle for setup and keeps its hold check, because ``scan_en`` then
holds the scan flops on their functional input and no scan input carries data.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and have no budget against a clock. Their wire
from the pin to the first synchronizer flop is bounded to 445 ps in ``func`` and 2,000 ps in
``shift``, with no hold check.

The timing views are written from constraints without the driving cell, so the sessions that write
them see an ideal edge at the inputs. With that edge, a few hit inputs show negative hold slack at
the feeder registers, at worst -14.6 ps at TT on ``hit_o1_code[9]`` (build report
``build/eco_flow/ttp_top/views/logs/views_tt.log``). Sign-off puts the ``BUFx4_ASAP7_75t_R`` driver on
these inputs and passed hold with it (record: sign-off of both levels after the leakage ECO). Time the
hit inputs on the views with your real driver.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - Pin
     - Period in ``func``
     - Period in ``shift``
     - Pin capacitance (SS model)
     - Drives
   * - ``core_clk``
     - 889 ps
     - 5.0 ns
     - 2.6 fF
     - the trigger path, history, readout, configuration registers and the eight tiles
   * - ``axi_clk``
     - 1,778 ps
     - 5.0 ns
     - 9.3 fF
     - the AXI4-Lite protocol logic with its request and response registers

``axi_clk`` must come from the same source as ``core_clk``, with its rising edges on every other
rising edge of ``core_clk``. The block times the paths between the two clocks as single-cycle
synchronous paths with the edges aligned at the pins, and has no synchronizer on data. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and 27 ps of setup and 8 ps of
hold uncertainty on both clocks.

``core_clk`` runs from its pin in a balanced trunk to the die centre and then in an H-tree to one
tap in each of the four band columns. Each tile's clock pin receives the clock earlier than the
top's registers by the tile's insertion delay, so the tiles' registers clock with the top's.
``axi_clk`` feeds only the west end of the band, behind a root delay that puts its registers within
the block skew of the ``core_clk`` registers.

Insertion delay and skew
------------------------

Your link receivers, which drive the hits, and the global-trigger interface, which drives the
hodoscope word and the accept and receives the decision, balance to the figures below. The mean
arrival is what the budgets count from, so an offset of your registers from it comes out of one
side of that interface's budgets.

.. list-table:: Clock arrivals from the pin (ps, midway between early and late)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the top's registers
     - 439.6
     - 330.2
     - 268.4
   * - ``core_clk``, top registers, min to max
     - 423.6 to 455.8
     - 317.4 to 343.9
     - 257.8 to 280.4
   * - ``axi_clk``, mean at its registers
     - 413.7
     - 300.8
     - 235.4
   * - ``axi_clk``, registers, min to max
     - 407.5 to 415.5
     - 296.5 to 302.4
     - 231.1 to 236.7
   * - Port registers of both clocks, from their clock's mean
     - -12.3 to +12.7
     - -10.4 to +10.4
     - -9.3 to +9.4
   * - Memory clock pins, min to max
     - 450.8 to 461.1
     - 339.8 to 347.4
     - 275.5 to 282.8
   * - Tile registers, min to max
     - 408.7 to 428.0
     - 309.8 to 325.2
     - 253.4 to 267.8
   * - Insertion delay (latest late arrival at a register or memory)
     - 494.3
     - 371.7
     - 302.1
   * - Skew over the registers and memories of both clocks
     - 53.6
     - 50.9
     - 51.7
   * - Sign-off's mean arrival, ``core_clk`` / ``axi_clk``
     - 448.2 / 413.0
     - 338.1 / 300.5
     - 276.0 / 235.6

Every row but the last comes from the project's clock script on the flat netlists of the
top and the eight tiles after the ECO, with each copy's parasitics, in ``func`` (build reports
``build/eco_flow/checks/clocks/ttp_top/func_SS``, ``func_TT`` and ``func_FF``, with every sink's
arrival in ``sinks.tsv``). The last row is sign-off's clock check of the top, which reads the
tiles through their timing models (record: sign-off of both levels after the leakage ECO). The
shift mode has the same arrivals. The specification's limits are 595 ps of insertion delay from
the pin to any register or memory, 100 ps of skew block-wide and 80 ps within a tile. Within a
tile the skew is 12.9 ps at SS, 10.2 ps at TT and FF. The closure build, before the ECO, gave the
same SS and FF figures for the top's registers, memories, insertion delay and skew, since the ECO
keeps the clock network.


Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each is synchronized
in its domain by three flops in series, and the logic behind it is reset synchronously. An AXI
reset takes effect three ``axi_clk`` edges after the pin, for assertion and release alike. The
top's core logic takes the synchronized core reset through one more register, so a core reset
reaches it four edges after the pin. With the pin first sampled low at edge P, that logic is reset
from edge P+4. With the pin first sampled high at edge R, the first hit, hodoscope and accept inputs
that it takes are those sampled at R+4, and the AXI side offers its ready signals again from its
first edge at or after R+4. The minimum lengths are counted in clock cycles, so both clocks must
run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 32

   * - Reset
     - Minimum low
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (16 ``axi_clk`` cycles)
     - the trigger path in the top and the tiles, the framing, the history's slot tags, written
       flags and masks, the readout, the hodoscope buffer, the classifier queue, ``CTRL``,
       ``SHIFT_IN``, ``SHIFT_HID``, ``SHIFT_OUT``, ``THRESHOLD``, the counters, the weight staging
       register and the core half of the AXI crossing
     - the tables in the tiles, the weights and the history memories' contents, and the AXI
       protocol logic
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16 ``core_clk`` cycles)
     - the AXI protocol logic, its request and response registers and the AXI half of the
       crossing. The core drops any request or response in flight. A weight access already
       passed to the classifier is completed and its result discarded.
     - the core domain, so the trigger keeps running with its configuration

While the top's core logic is in reset, the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low. An access that it took before the core reset began and had not yet answered
is answered once with SLVERR and is not replayed. After a core reset ``CTRL.run`` is 0, so no
decision comes out until you set it again. The two resets may be asserted together, each for at
least its minimum, and may end in either order. The minimum lengths are derived in the Gila-TTP
specification, Resets.


Scan and test
=============

Scan is full mux-D scan. Scan flops replace the registers after the floorplan, and the chains are
stitched by location. A chain stays within one clock domain, so there are no lockup latches, and
each chain ends so that ``scan_out`` repeats ``scan_in``. The six chains of each tile are joined
into top chains, so the block shows 64 chains on ``scan_in[63:0]`` and ``scan_out[63:0]``, 32,870
flops in all. The table is read from ``build/eco_flow/ttp_top/views/scan_chains.txt`` of the release
top build, which also lists the flops of each chain in order.

.. list-table::
   :header-rows: 1
   :widths: 16 16 50 18

   * - Chains
     - Clock
     - Contents
     - Flops each
   * - 0 to 47
     - ``core_clk``
     - chain *c* of tile *t* as chain 6t+c (543 or 544 flops), then 16 top flops on the way back
       to the west edge
     - 559 or 560
   * - 48 to 62
     - ``core_clk``
     - top flops
     - 394 or 395
   * - 63
     - ``axi_clk``
     - top flops
     - 98

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Value in ``func``
     - Use
   * - ``scan_en``
     - 0
     - At 1 the chains shift. It is also the test enable of the clock gates, so they are open
       while it is 1. A buffer tree takes it to the top's 6,782 scan flops and its clock gates,
       and each tile has a tree of its own behind its ``scan_en`` pin.
   * - ``test_mode``
     - 0
     - At 1 both reset synchronizers are held inactive, so a scan capture does not depend on the
       reset pins.

In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz. Sign-off
times two modes, ``func`` and ``shift``. Capture cycles, with ``scan_en`` at 0 and ``test_mode``
at 1, are not timed as a mode of their own.


Supplies
========

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of the
top's mesh, 1.6 µm wide on a 20 µm pitch, which run the full height of the die and end on the
south and north edges. Each net has 19 straps, whose left edges run from x = 4.28 µm to 364.28 µm
for ``VSS`` and from x = 7.48 µm to 367.48 µm for ``VDD``. Below them the mesh continues on M8, and
M7 straps join it to the band's M6 straps and to the tiles. The tiles bring their supplies out on
M6 straps 0.288 µm wide, which the top reaches through M7 and M8. You connect only to the M9
straps.

Static IR drop
--------------

The specification allows 3% of static drop on each rail and shares it between the levels, because
their drops add. Each level is measured with its supply pins held at the supply along their whole
length, so the drop in your grid and along the M9 straps is not part of these figures. Both runs
used the bench's workload at TT, 0.7 V and 1.125 GHz, in the runs of the record "Sign-off of both
levels after the leakage ECO".

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 22 28

   * - Level
     - Share
     - Measured, ``VDD``
     - Measured, ``VSS``
     - Run
   * - Tile
     - 1.0%
     - 0.20% (1.4 mV)
     - 0.21% (1.5 mV)
     - the tile's sign-off run after the ECO
   * - Top
     - 2.0%
     - 1.62% (11.4 mV)
     - 1.80% (12.6 mV)
     - the top's sign-off run after the ECO
   * - Total
     - 3.0%
     - 1.82%
     - 2.01%
     - sum of the two

The tile's worst point is at its clock root and the top's at the two weight memories at the east
end, so the sum is an upper bound. The top's run counts the memories at the kit's Liberty figure
and the specification's estimate together (see Power), so its drop is an estimate on the safe
side.

Power
-----

The figures come from the bench's workload run at TT, 0.7 V and 1.125 GHz (record: power of the
top by part). The memories' simulation models carry no power, and the kit's Liberty gives both
sizes the same clock-pin energy and leakage. Their figures are therefore estimates, the Liberty
figure plus the specification's 3 mW for each 256x64 memory and 2 mW for each 128x64 memory. The
tile's timing views carry no power either, so each tile counts with the figure of the tile's
sign-off run on the same workload.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Part
     - Count
     - Power (mW)
     - Basis
   * - Tiles
     - 8
     - 16.61
     - 2.08 mW each, the tile's sign-off run
   * - Top clock network
     - 700 cells
     - 3.36
     - Liberty and the workload's activity
   * - Top registers
     - 6,782
     - 3.75
     - Liberty and the workload's activity
   * - Other top logic
     - 42,180 cells
     - 0.81
     - Liberty and the workload's activity
   * - History memories, ``fakeram_256x64``
     - 12
     - 73.87
     - estimate, 37.87 from Liberty and 36.00 added
   * - Weight memories, ``fakeram7_128x64``
     - 2
     - 10.31
     - estimate, 6.31 from Liberty and 4.00 added
   * - Block
     -
     - 108.71
     - 155 mA at 0.7 V

Glitch power is left out, because the activity comes from a run without cell delays. The
release sign-off reads 108.7 mW for the block (the top with its tiles counted at 2.08 mW each) and
2.07 mW for a tile.

Leakage at TT, after the leakage ECO, is given by level and Vt in each level's Vt and leakage
report among the views. In short, from the project's leakage script:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Before the ECO (µW)
     - After (µW)
     - Change
   * - One tile's cells
     - 3.460
     - 3.247
     - -6.2%
   * - Top cells
     - 44.68
     - 20.59
     - -53.9%
   * - Memories (estimate, typical-only models)
     - 1,804.6
     - 1,804.6
     - 0
   * - Block, eight tiles, top and memories
     - 1,877.0
     - 1,851.2
     - -1.4%

Sign-off's power check, which runs with the workload's activity, reads 4.237 µW for a tile and
1,832.6 µW for the top with its memories after the ECO (4.510 and 1,863.9 before). The memories
dominate the block's leakage, and their figure is an estimate.


Hand-off views
==============

``make views`` builds both levels to their closed, routed databases where needed, runs the leakage
ECO on each (the tile first, since the top's ECO is timed with the tile ECO's views) and writes the
views of the ECO databases into ``build/eco_flow/ttp_tile/views`` and
``build/eco_flow/ttp_top/views``. ``make signoff`` does the same and then signs both levels off. A
clean build of both took about 15 minutes in the release run, at 4 threads a step. Each Liberty model is written
in a session with its corner alone, because a session with several corners gives all the models
the slow corner's clock-to-output. The session reads the ``func`` constraints with their
``set_driving_cell`` lines removed, and the view SDCs of both modes leave those lines out too. The
models carry the clock tree's insertion delay on the clock pins and carry no power.

The ECO changes only cell masters in place, so the outline, pins, clock tree and wiring equal those
of the closed levels, whose views of the same form stay under ``build/flow/LEVEL/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files (tile, then top)
   * - Layout (GDS)
     - ``build/eco_flow/ttp_tile/views/ttp_tile.gds``,
       ``build/eco_flow/ttp_top/views/ttp_top.gds``
   * - Abstract (LEF)
     - ``build/eco_flow/ttp_tile/views/ttp_tile.lef``,
       ``build/eco_flow/ttp_top/views/ttp_top.lef``
   * - Netlist (Verilog), routed, with scan
     - ``build/eco_flow/ttp_tile/views/ttp_tile.v``,
       ``build/eco_flow/ttp_top/views/ttp_top.v``
   * - Parasitics (SPEF)
     - ``build/eco_flow/ttp_tile/views/ttp_tile.spef``,
       ``build/eco_flow/ttp_top/views/ttp_top.spef``
   * - Constraints (SDC), ``func``
     - ``build/eco_flow/ttp_tile/views/ttp_tile_func.sdc``,
       ``build/eco_flow/ttp_top/views/ttp_top_func.sdc``
   * - Constraints (SDC), ``shift``
     - ``build/eco_flow/ttp_tile/views/ttp_tile_shift.sdc``,
       ``build/eco_flow/ttp_top/views/ttp_top_shift.sdc``
   * - Timing models (Liberty), SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``build/eco_flow/ttp_tile/views/ttp_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``build/eco_flow/ttp_top/views/ttp_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Scan chain list
     - ``build/eco_flow/ttp_tile/views/scan_chains.txt``,
       ``build/eco_flow/ttp_top/views/scan_chains.txt``
   * - Vt mix and TT leakage, before and after the ECO, with the slack change
     - ``build/eco_flow/ttp_tile/views/ttp_tile_vt_leakage.txt``,
       ``build/eco_flow/ttp_top/views/ttp_top_vt_leakage.txt``

The top's GDS holds the top's cells and the tile's layout, but the two memory masters
(``fakeram_256x64`` and ``fakeram7_128x64``) are left as empty cells at their 14 places, because
the kit's memories have no layout (build report ``build/eco_flow/ttp_top/final/gds_merge.log``). You
must supply their layout under those cell names. Their timing views are typical only, so a timing
figure through them is an estimate, and the block's constraints derate them by 10% rather than 5%.


The 1.25 GHz grade
==================

The block is also built in a second speed grade for a trigger system with a faster clock. The
1.25 GHz grade is the same RTL closed at a ``core_clk`` period of 800 ps. It has the same function
and the same cycle behaviour at every port, the same outline, pins, memories, resets and supplies,
and scan chains on the same ports with the same lengths. What these notes say of release 1.0 holds
for the grade, except what this section gives.

The figures of this section come from the grade's build of commit 37b19a0 under ``build/1250mhz``:
the views and the Vt and leakage reports of its leakage ECO (``make GRADE=1250mhz eco-views``), and
the project's clock, flat timing, layout, Vt and scan input scripts on that ECO build, which all
passed (``make GRADE=1250mhz eco-checks``). The grade's power and IR drop come from its sign-off
run. Both grade levels are signed off after the leakage ECO, each with ``SIGNOFF PASS`` under the
grade's locked limits and again under the release bars (record: sign-off of both grades after
their leakage ECOs).

What changes for you
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 (1.125 GHz)
     - 1.25 GHz grade
   * - ``core_clk`` in ``func``
     - 889 ps
     - 800 ps
   * - ``axi_clk`` in ``func``
     - 1,778 ps
     - 1,600 ps, still divided by two and edge-aligned
   * - Both clocks in ``shift``, uncertainty, OCV
     - 5.0 ns, 27 / 8 ps, 5 %
     - the same
   * - Clock pin capacitance at SS, ``core_clk`` / ``axi_clk``
     - 2.6 / 9.3 fF
     - 2.6 / 8.3 fF
   * - Outline, pin names, sides, layers and places
     - 381.888 × 190.944 µm, 916 signal pins
     - the same (see Pins below)
   * - Block port budgets
     - 355 to 890 ps (see Port budgets)
     - the same in ps
   * - Port registers from their clock's mean, SS
     - -12.3 to +12.7 ps
     - -13.5 to +18.0 ps
   * - Insertion delay at SS, skew
     - 494.3 ps, 53.6 ps
     - 509.1 ps, 41.5 ps
   * - Reset minimum lengths
     - 32 ``core_clk`` and 8 ``axi_clk`` cycles
     - the same cycles (25.6 ns and 12.8 ns)
   * - Scan chains
     - 64 chains of up to 560 flops
     - the same ports, lengths and inverting ends, with other flops in each chain
   * - ``scan_en`` in test
     - changes within 2,000 ps after an edge
     - the same, and only while the clocks run at the shift period
   * - Static IR-drop share, tile / top
     - 1.0 % / 2.0 %
     - 0.5 % / 2.5 %, still 3 % in all

The clock pin capacitances are read from the SS timing models of each build
(``build/1250mhz/eco_flow/ttp_top/views/ttp_top_ss.lib`` for the grade).

Pins
----

Every pin of the grade is at release 1.0's place. The grade's abstracts
(``build/1250mhz/eco_flow/ttp_top/views/ttp_top.lef`` with 918 pins, the 916 signal pins and the
two supplies, and ``build/1250mhz/eco_flow/ttp_tile/views/ttp_tile.lef`` with 157) are identical to
release 1.0's. The table under Outline and pins and the supply straps under Supplies therefore hold
for both grades.

Port budgets
------------

The budgets under Port budgets hold unchanged in ps, counted from the mean arrival of the port's
clock, because they are the delays of your links and neighbouring blocks. The paths from
``scan_in`` keep their second cycle for setup, and the reset pins keep their 445 ps bound. At
800 ps the block keeps less of each cycle for itself, and its port registers lie within 18.0 ps of
the mean at SS (see below). Sign-off holds them within 5 % of their clock's period, 40 ps for
``core_clk`` and 80 ps for ``axi_clk``.

Inside the block the grade splits a path across a tile edge differently from release 1.0, by
direction, from the 773 ps that remain at 800 ps (Gila-TTP specification, Tile port budgets at
1.25 GHz). The split is internal. The top's constraints name none, and the top's views do not
carry it. Only the tile's own views do, which matters if you time a tile alone.

Insertion delay and skew
------------------------

.. list-table:: Clock arrivals from the pin (ps, midway between early and late)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the top's registers
     - 451.8
     - 338.3
     - 274.3
   * - ``core_clk``, top registers, min to max
     - 436.9 to 469.8
     - 326.4 to 353.6
     - 263.9 to 287.6
   * - ``axi_clk``, mean at its registers
     - 442.4
     - 321.1
     - 250.8
   * - ``axi_clk``, registers, min to max
     - 437.8 to 445.3
     - 318.3 to 323.3
     - 249.0 to 252.9
   * - Port registers of both clocks, from their clock's mean
     - -13.5 to +18.0
     - -9.8 to +15.2
     - -7.8 to +13.3
   * - Memory clock pins, min to max
     - 462.9 to 475.7
     - 347.5 to 357.5
     - 280.8 to 290.5
   * - Tile registers, min to max
     - 434.2 to 445.6
     - 328.4 to 338.0
     - 269.0 to 278.3
   * - Insertion delay (latest late arrival at a register or memory)
     - 509.1
     - 382.1
     - 309.9
   * - Skew over the registers and memories of both clocks
     - 41.5
     - 39.2
     - 41.5

The figures come from the project's clock script on the flat netlists of the grade's top and
eight tiles after the ECO, with each copy's parasitics, in ``func`` (build reports
``build/1250mhz/eco_flow/checks/clocks/ttp_top/func_SS``, ``func_TT`` and ``func_FF``, with every
sink's arrival in ``sinks.tsv``). The shift mode has the same arrivals. These notes quote no
mean arrival from the grade's sign-off clock check. The latest arrival is at a history memory of
column 1, and the insertion delay keeps the 595 ps limit and misses the 450 ps target as in
release 1.0. Within a tile the skew is 8.8 ps at SS and 7.5 ps at TT and FF. The ``axi_clk``
registers clock about 9 ps before the ``core_clk`` mean at SS, against 26 ps in release 1.0.

Scan chains
-----------

The grade's scan chain lists (``build/1250mhz/eco_flow/ttp_top/views/scan_chains.txt`` and
``build/1250mhz/eco_flow/ttp_tile/views/scan_chains.txt``) keep release 1.0's chains. The top has
the same 64 chains on the same ``scan_in`` and ``scan_out`` ports, each with the same length and
the same inverting end, 32,870 flops in all, and each tile's six chains sit at the same places in
top chains 0 to 47. The chains are stitched by location after the grade's own placement, so the
flops in each chain and their order differ from release 1.0's. Generate the test patterns of each
grade from its own lists.

Scan enable
-----------

Each grade's layout times the paths from ``scan_en`` to the SE pins of the scan flops and to the
tiles' ``scan_en`` pins over three ``core_clk`` cycles at 1.125 GHz (2,667 ps) and four at
1.25 GHz (3,200 ps), with hold on the launching edge (Gila-TTP specification, Scan enable). This is a requirement on your test controller.
It must change ``scan_en`` only while both clocks run at the 5.0 ns shift period, within 2,000 ps
after an edge, and it must run the capture cycles at the shift period as well. The relation does
not hold for a capture at the functional period. Sign-off and the views hold ``scan_en`` at 0 in
``func`` and at 1 in ``shift``, so the views do not show the relation.

Static IR drop and power
------------------------

The grade shares the specification's 3 % of static drop as 0.5 % to the tile and 2.5 % to the top.
The drop that the grade's sign-off measured after the ECO is tile 0.22 %, top 1.92 % (record: release 1.1).

The block's power on the bench's workload at TT, 0.7 V and 1.25 GHz is 116.1 mW, an estimate (memories counted twice), with each tile copy at 2.31 mW (record: release 1.1).

The project's leakage script, which runs with the timer's default activity, gives the change of the
grade's ECO (build reports ``build/1250mhz/eco_flow/ttp_tile/views/ttp_tile_vt_leakage.txt`` and
``build/1250mhz/eco_flow/ttp_top/views/ttp_top_vt_leakage.txt``). After the ECO, SLVT is 0.2 % and
RVT 97.1 % of the tile's cells, and 4.1 % and 86.8 % of the top's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Before the ECO (µW)
     - After (µW)
     - Change
   * - One tile's cells
     - 5.771
     - 3.381
     - -41.4%
   * - Top cells
     - 72.454
     - 32.204
     - -55.6%
   * - Memories (estimate, typical-only models)
     - 1,804.6
     - 1,804.6
     - 0
   * - Block, eight tiles, top and memories
     - 1,923.2
     - 1,863.9
     - -3.1%

Hand-off views
--------------

``make GRADE=1250mhz eco eco-views`` writes the grade's views into
``build/1250mhz/eco_flow/ttp_tile/views`` and ``build/1250mhz/eco_flow/ttp_top/views``. Each folder
holds the same set as release 1.0's, with the same file names: GDS, LEF, netlist, SPEF, the
``func`` and ``shift`` SDCs, the SS, TT and FF Liberty models, the scan chain list and the Vt and
leakage report. The SDCs carry the grade's periods of 800 ps and 1,600 ps. The closed levels keep
views of the same form under ``build/1250mhz/flow/LEVEL/views``, without the Vt and leakage report.

As in release 1.0, the top's GDS leaves the two memory masters as empty cells at their 14 places
(build report ``build/1250mhz/eco_flow/ttp_top/final/gds_merge.log``), and you must supply their
layout. With the ideal input edge of the view sessions, one input shows negative hold slack at its
port register, ``accept_bin[10]`` at ``u_accept.request_bin[10]``, -5.0 ps at SS and -4.9 ps at TT
(build reports ``build/1250mhz/eco_flow/ttp_top/views/logs/hold_ss.rpt`` and ``hold_tt.rpt``). The
project's flat timing puts the ``BUFx4_ASAP7_75t_R`` driver on the inputs and reads +2.9 ps at SS
and +6.0 ps at FF on that path, the block's worst hold in ``func``, with +8.9 ps of setup at SS
(build reports ``build/1250mhz/eco_flow/checks/flat/func_SS`` and ``func_FF``). Time the accept and
hodoscope inputs on the views with your real driver.


Release 1.2: layer masks
========================

Release 1.2 adds the layer masks ``LAYER_MASK0`` to ``LAYER_MASK7`` (Gila-TTP interface, Register
map) to the top of each grade as a functional ECO. The tiles, their views, the outline, the pins,
the port budgets and the place of every cell of the top before the ECO stay as in release 1.1, so
the tile views and the top's LEF view are unchanged for you. What changes at the top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - Hand-off views of the top
     - ``build/mask_flow/ttp_top/views/`` and ``build/1250mhz/mask_flow/ttp_top/views/``, with the
       timing models of the changed top
   * - Scan chains
     - 64 chains on the same ports. Each band column's 48 new flops join one of chains 48 to 62
       as one run (442 or 443 flops in those four chains), and chain 63 takes the AXI side's new
       flop (99 flops) and now ends on an inverter, so every ``scan_out`` still repeats its
       ``scan_in``. The list is ``views/scan_chains.txt`` beside the views, and the scan flush runs
       on it.
   * - Flops
     - 193 more top scan flops (128 mask flops on four gated branches, 64 layer copies, one AXI
       flag), 6,975 at the top
   * - Leakage at TT
     - the new cells add about 7 uW (1.125 GHz) and 9 uW (1.25 GHz) to the top

Release 1.3: AXI offers and scan enable
=======================================

Release 1.3 lays out each grade's top again from RTL in which the AXI slave carries out no offer
whose valids a master reset dropped (Gila-TTP interface, Requests that meet), and the 1.125 GHz
grade's layout times ``scan_en`` over three ``core_clk`` cycles (section Scan enable). The leakage
ECO and the layer mask ECO then run on the new top as in release 1.2. The tiles and their views,
the outline, every pin and the port budgets stay as in release 1.1: the top's LEF views of both
grades equal release 1.2's line for line (record: tops laid out again from the mended RTL). What
changes for you:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - AXI slave
     - An offer of ``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready`` that meets low valids at
       the edge where it would complete is no transfer. Before, a master reset during such an
       offer could still land a write or answer a read that the master had dropped.
   * - Hand-off views of the top
     - the same files, with timing models of the new layout
   * - Scan chains
     - 64 chains on the same ports. The top's chains are stitched by location after the new
       placement, so the flops in each chain, their order, and which of chains 48 to 62 take each
       band column's mask flops differ from release 1.2's. Generate the test patterns from the new
       ``views/scan_chains.txt``.
   * - ``scan_en`` at 1.125 GHz
     - timed over three ``core_clk`` cycles to every SE pin and tile ``scan_en`` pin, where it was
       untimed. The requirement on your test controller under Scan enable is unchanged.
   * - Leakage at TT
     - 1.8508 mW (1.125 GHz) and 1.8630 mW (1.25 GHz) for the top with its tiles and memories in
       sign-off's power check

Open items
==========

Both levels are signed off after the leakage ECO, each with ``SIGNOFF PASS`` under its locked
limits and again under the release bars (record: sign-off of both levels after the leakage ECO).
The following items are open at hand-off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - What it means for you
   * - The trunk misses the specification's targets of 200 ps to the column taps (237 to 243 ps)
       and 450 ps of insertion delay (494 ps at SS), and keeps the 595 ps limit.
     - Balance to the insertion delay in the table under Clocks, not to the 450 ps target.
   * - Hold at FF at the top is thin, +3.5 ps in sign-off and +3.3 ps in flat timing, on the hit
       input ports (record: top hold margin at the fast corner).
     - Your drivers must keep the minimum input delay of 0 ps from the mean register arrival with
       at least the strength of a BUFx4, as the port budgets state.
   * - Setup at SS after the ECO is +10.0 ps in the tile, +11.5 ps at the top and +10.6 ps in flat
       timing, near the ECO's margins.
     - A later change inside the block, or an extraction that reads its wires slower, has about
       10 ps of room.
   * - After an accept at the age limit, the readout receiver may hold ``rd_ready`` low for at
       most 26 cycles in all during one packet, or for up to 51 cycles in one stretch, less than
       the 64 cycles first planned.
     - Your readout receiver must keep within this budget, which the Gila-TTP interface, Receiver
       budget, derives.
   * - The memories' power, leakage and timing rest on the kit's typical views and the
       specification's estimates.
     - Treat the power, the leakage, the IR drop and the timing of memory paths as estimates.
   * - The memories have no layout in the top's GDS.
     - Merge their layout before chip-level DRC and LVS.
   * - Sign-off's DRC ran on sampled windows (156 of the top's 780, 36 of the tile's 54).
     - Run your chip-level DRC over the whole block.
