Release 1.0 setup endpoints by cause, for the 1.25 GHz grade
=============================================================

The 1.25 GHz grade takes 89 ps off the ``core_clk`` period. An endpoint of release 1.0 with less
setup slack at SS than 89 ps plus the leakage ECO's setup margin (10 ps in the tile, 20 ps at the
top, specification section "Vt plan and leakage recovery") fails at 800 ps on the same layout. The
threshold is therefore 99 ps in the tile and 109 ps at the top. This record lists every such
endpoint of the closed, routed databases of the release run (record "Sign-off of both levels after
the leakage ECO (release 1.0)"), before the ECO, and sorts them into groups by cause.

``scripts/path_groups.tcl`` reads a level's database, its functional SDC and the flow's parasitics
with both corners loaded, as the final stage does. It frees ``scan_en`` as the layout flow does (at
the top it then drops ``scan_en``'s setup, as the flow's false path does) and writes the worst path
to every endpoint under the threshold at the slow corner. The script stops if the number of paths
differs from the number of endpoints that the timer counts under the threshold. It read the flow's
own worst setup, +43.1 ps in the tile and +34.0 ps at the top. The timer also lists four unloaded
carry outputs of full adders at the top as endpoints (92.6 to 106.0 ps), with no check ending there.
They are left out. ``scripts/path_groups.py`` groups the rows by the rules at its head.

Commands
--------

The timer script runs in the layout tool in batch mode at 4 threads, as the make include's
``layout`` function starts it, from the repository root. ``$RELEASE`` is the release run's flow
build folder and ``$OUT`` an output folder::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_DIR=flow FLOW_UNMATCHED=<SDC_UNMATCHED of the make include>
    PATHS_LEVEL=ttp_tile PATHS_THRESHOLD=99 PATHS_SCAN_EN=free
    PATHS_DB=$RELEASE/ttp_tile/final/final.odb PATHS_SDC=constraints/ttp_tile_func.sdc
    PATHS_SPEF=$RELEASE/ttp_tile/final/ttp_tile.spef PATHS_OUT=$OUT/tile_free

    # the top: the same with ttp_top, 109 ps, and the macros and the tile's views
    MACRO_LEFS="$PLATFORM_DIR/lef/fakeram_256x64.lef $PLATFORM_DIR/lef/fakeram7_128x64.lef $RELEASE/ttp_tile/views/ttp_tile.lef"
    MACRO_LIBS="$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_128x64.lib"
    MACRO_LIBS_SLOW=$RELEASE/ttp_tile/views/ttp_tile_ss.lib MACRO_LIBS_FAST=$RELEASE/ttp_tile/views/ttp_tile_ff.lib

    python3 scripts/path_groups.py $OUT/tile_free/ttp_tile_setup.tsv
    python3 scripts/path_groups.py --compare $OUT/tile_free/ttp_tile_setup.tsv $OUT/tile_held/ttp_tile_setup.tsv

``PATHS_SCAN_EN=held`` keeps ``scan_en`` at 0, which is sign-off's view. Without ``PATHS_SPEF`` the
database is timed as placed, with ideal clocks. On the release run's placed tile, with ``scan_en``
held as at placement, this read +63.4 ps, the placement stage's own figure. Each level took 6 to 8
seconds.

Tile
----

===============================  =========  ==========  ===================  ====================
Group                            Endpoints  Worst (ps)  At 800 ps, estimate  ``scan_en`` held
===============================  =========  ==========  ===================  ====================
Arithmetic                       18         +43.1       -45.9                18, +43.1
Tile edge                        2,190      +71.8       -17.2                none
Other: table read-back           3          +75.5       -13.5                3, +75.5
All                              2,211      +43.1       -45.9                21, +43.1
===============================  =========  ==========  ===================  ====================

The estimate is the slack less 89 ps, on the same layout. The arithmetic group is the bin
accumulator's ripple (10 full-adder and majority cells among the 18 cells of the worst path), the
window update after it and the six-score sub-sector sums. The tile edge group is ``scan_en`` alone:
with ``scan_en`` free and a 500 ps input budget, its paths to the SE pins of the 10 clock gates
(worst +71.8 ps) and of 2,180 of the 3,261 scan flops (worst +73.6 ps) are under the threshold. A
stated timing relation for ``scan_en`` must therefore cover the scan flops, not only the clock
gates. The tile's other ports keep at least +166.6 ps (inputs) and +132.8 ps (outputs) in the tile's
own timing. The table read-back from the tile's entry register to ``u_table.rdata`` (a 384-way
select) fits none of the four groups.

Ten worst of each group (slack in ps, endpoint, startpoint, launch less capture clock arrival,
reconvergence credit, cells between the registers; register names without their synthesis suffix)::

    arithmetic
     43.1  u_sum.g_window[0].accumulator[11]/D <- u_sum.g_window[0].accumulator[0]/QN  (+27.8, 20.6, 18)
     61.1  u_sum.g_window[1].accumulator[11]/D <- u_sum.g_window[1].accumulator[0]/QN  (+25.6, 27.1, 16)
     61.3  u_sum.g_window[3].accumulator[10]/D <- u_sum.partial[3][0]/QN  (+24.6, 7.3, 16)
     61.7  u_sum.g_window[3].accumulator[11]/D <- u_sum.partial[3][0]/QN  (+24.4, 7.3, 17)
     62.1  u_sum.g_window[3].window[14]/D <- u_sum.g_window[3].accumulator[0]/QN  (+29.3, 20.6, 21)
     68.6  u_sum.g_window[3].window[13]/D <- u_sum.g_window[3].accumulator[0]/QN  (+29.3, 20.6, 21)
     71.6  u_sum.partial[2][6]/D <- u_lookup.scores[87]/QN  (+27.1, 27.1, 10)
     74.4  u_sum.g_window[0].accumulator[10]/D <- u_sum.g_window[0].accumulator[0]/QN  (+27.9, 20.6, 17)
     75.4  u_sum.partial[3][6]/D <- u_lookup.scores[92]/QN  (+31.8, 7.3, 8)
     76.5  u_sum.g_window[1].window[14]/D <- u_sum.g_window[1].history[7][0]/QN  (+41.1, 13.3, 19)

    tile edge
     71.8  u_table.g_group[4].u_gate.u_icg/SE <- scan_en  (+137.2, 0.0, 2)
     71.9  u_table.g_group[2].u_gate.u_icg/SE <- scan_en  (+137.2, 0.0, 2)
     71.9  u_table.g_group[0].u_gate.u_icg/SE <- scan_en  (+137.0, 0.0, 2)
     71.9  u_table.g_group[5].u_gate.u_icg/SE <- scan_en  (+137.0, 0.0, 2)
     72.0  u_table.g_group[3].u_gate.u_icg/SE <- scan_en  (+137.2, 0.0, 2)
     72.0  u_table.g_group[1].u_gate.u_icg/SE <- scan_en  (+137.1, 0.0, 2)
     73.6  u_lookup.active[13]/SE <- scan_en  (+39.1, 0.0, 4)
     74.9  u_sum.g_window[2].u_gate.u_icg/SE <- scan_en  (+115.8, 0.0, 3)
     76.0  u_lookup.active[8]/SE <- scan_en  (+38.3, 0.0, 4)
     76.4  u_table.g_group[1].entries[206]/SE <- scan_en  (+38.2, 0.0, 4)

    other: table read-back
     75.5  u_table.rdata[4]/D <- entry[3]/QN  (+30.8, 7.3, 11)
     75.9  u_table.rdata[0]/D <- entry[5]/QN  (+26.8, 26.4, 13)
     83.4  u_table.rdata[3]/D <- entry[3]/QN  (+29.4, 7.3, 12)

Top
---

The top gives the same 384 endpoints with ``scan_en`` free and held, because its flow already leaves
``scan_en``'s setup to the shift mode. The last column counts the endpoints whose start and end lie
in different band columns and whose launch clock arrives at least 40 ps after the capture clock, net
of the reconvergence credit. The skew group takes those that no earlier rule takes.

===============================  =========  ==========  ===================  ==============
Group                            Endpoints  Worst (ps)  At 800 ps, estimate  Launch-late
===============================  =========  ==========  ===================  ==============
Arithmetic                       97         +34.0       -55.0                0
Control logic                    75         +48.3       -40.7                49
Clock skew between columns       39         +80.4       -8.6                 39
Tile edge (tile model)           1          +91.0       +2.0                 0
Other: block ports               109        +58.6       -30.4                0
Other: configuration             17         +74.9       -14.1                0
Other: memory pins               14         +83.1       -5.9                 0
Other: readout                   8          +68.0       -21.0                0
Other: shift and saturation      24         +52.2       -36.8                0
All                              384        +34.0       -55.0                88
===============================  =========  ==========  ===================  ==============

The arithmetic group is the perceptron's 8x8 products, the sums of four products and the final sum.
The control group holds the accept check (17 endpoints, worst +49.9 ps from ``u_feeder.open`` to
``u_accept.check_present[4]``, launched 62.1 ps after its capture flop is clocked, 45.2 ps net of
the reconvergence credit) and the hodoscope pass (58 endpoints). The pass paths to the gated sums
(37 endpoints, 18 to 24 cells deep) are an OR gate followed by the ripple carry of the 16-bit sector
sum in full-adder and majority cells, so the adder fix reaches them as well.

The block ports are paths from the hodoscope, accept and ``hit_bin`` inputs and ``rd_ready`` (100
endpoints) and to ``scan_out``, ``rd_data``, ``rd_valid`` and ``dec_trigger`` (9). Their budgets
stay in ps, so all 109 fail at 800 ps unless the logic behind the ports gets faster. The worst is
``scan_out[63]`` at +58.6 ps, a functional path from the AXI request register under the scan port's
445 ps budget. None of these, nor the configuration crossing from ``u_axi`` into
``u_config.ack_data`` (+74.9 ps), the readout overrun check (+68.0 ps), the decision's shift and
threshold compare (+52.2 ps) or the history macros' write pins (+83.1 ps), fits the four groups.

The single tile edge endpoint, from ``u_tile3/sum_valid`` to the collection register's clock gate,
reads +91.0 ps through the tile's timing model. The project's flat timing script, run on the release
run's views before the ECO, reads the same endpoint at +68.0 ps (about -21 ps at 800 ps) and nothing
else across a tile edge under 109 ps (into the tiles +128.2 ps, out of them next +116.5 ps). The
tile edge at the top must be judged flat.

In 356 of the 384 paths at the top the launch clock arrives 55 to 90 ps after the capture clock,
because the 5 % derates act on about 440 ps of insertion. The reconvergence credit gives back up to
66 ps of it. The placement also spreads the classifier: every listed perceptron register lies in
band column 2, and the gated sums' registers lie in all four columns.

Ten worst of each group (columns of start and end after the cell count; ``-`` is a port)::

    arithmetic
     34.0  u_classifier.u_perceptron.partial[2][16]/D <- u_classifier.u_perceptron.product[8][0]/QN  (+65.9, 40.1, 18, 2 to 2)
     35.2  u_classifier.u_perceptron.product[4][15]/D <- u_classifier.u_perceptron.operand[4][3]/QN  (+81.8, 33.1, 20, 2 to 2)
     36.9  u_classifier.u_perceptron.partial[3][17]/D <- u_classifier.u_perceptron.product[14][0]/QN  (+67.4, 40.1, 23, 2 to 2)
     38.1  u_classifier.u_perceptron.product[2][14]/D <- u_classifier.u_perceptron.operand[2][2]/QN  (+78.8, 33.1, 21, 2 to 2)
     39.5  u_classifier.u_perceptron.product[9][14]/D <- u_classifier.u_perceptron.operand[9][1]/QN  (+84.9, 33.1, 19, 2 to 2)
     39.9  u_classifier.u_perceptron.product[0][14]/D <- u_classifier.u_perceptron.operand[0][2]/QN  (+79.3, 33.1, 17, 2 to 2)
     43.6  u_classifier.u_perceptron.partial[1][16]/D <- u_classifier.u_perceptron.product[6][0]/QN  (+68.5, 40.1, 20, 2 to 2)
     43.7  u_classifier.u_perceptron.partial[0][17]/D <- u_classifier.u_perceptron.product[0][7]/QN  (+68.5, 40.1, 21, 2 to 2)
     43.9  u_classifier.u_perceptron.product[15][14]/D <- u_classifier.u_perceptron.operand[15][2]/QN  (+83.8, 33.1, 18, 2 to 2)
     44.4  u_classifier.u_perceptron.product[15][13]/D <- u_classifier.u_perceptron.operand[15][2]/QN  (+83.8, 33.1, 17, 2 to 2)

    control logic
     48.3  u_classifier.u_gate.gate_sums[190]/D <- u_classifier.u_hodo.lookup_pass[22]/QN  (+89.3, 33.1, 20, 2 to 2)
     49.9  u_accept.check_present[4]/D <- u_feeder.open/QN  (+62.1, 16.9, 16, 1 to 2)
     51.0  u_classifier.u_gate.gate_sums[46]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 20, 2 to 1)
     54.9  u_classifier.u_gate.gate_sums[142]/D <- u_classifier.u_hodo.lookup_pass[16]/QN  (+82.4, 32.7, 18, 3 to 3)
     59.2  u_classifier.u_hodo.lookup_pass[25]/D <- u_classifier.u_collect.collect_valid/QN  (+55.1, 25.4, 22, 3 to 2)
     61.8  u_classifier.u_gate.gate_sums[45]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 20, 2 to 1)
     62.1  u_accept.check_present[3]/D <- u_feeder.open/QN  (+62.2, 16.9, 16, 1 to 2)
     63.1  u_accept.check_partial[7]/D <- u_accept.request_bin[0]/QN  (+71.4, 16.9, 18, 2 to 1)
     63.1  u_accept.check_present[7]/D <- u_accept.request_bin[1]/QN  (+66.3, 66.2, 18, 2 to 2)
     64.0  u_classifier.u_gate.gate_sums[47]/D <- u_classifier.u_hodo.lookup_pass[5]/QN  (+86.6, 16.9, 21, 2 to 1)

    clock skew between columns
     80.4  u_classifier.u_int8.head[163]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+66.7, 25.3, 16, 0 to 1)
     85.2  u_classifier.u_int8.head[74]/D <- u_classifier.u_int8.shift_in[1][3]/QN  (+63.7, 16.9, 15, 1 to 2)
     86.9  u_classifier.u_int8.head[160]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+66.7, 25.3, 16, 0 to 1)
     86.9  u_classifier.u_int8.head[58]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+62.9, 16.9, 15, 0 to 2)
     90.1  u_classifier.u_int8.head[159]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+64.9, 16.9, 15, 0 to 2)
     90.4  u_history.g_column[3].u_column.column_q[161]/D <- u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/rd_out[33]  (+80.0, 16.9, 6, 3 to 1)
     93.9  u_classifier.u_int8.head[172]/D <- u_classifier.u_int8.shift_in[7][3]/QN  (+64.8, 16.9, 15, 0 to 2)
     94.4  u_classifier.u_int8.head[50]/D <- u_classifier.u_int8.shift_in[0][3]/QN  (+65.8, 25.3, 14, 0 to 1)
     96.2  u_readout.u_buffer.rd_data[53]/D <- u_readout.stage_select[0]/QN  (+78.8, 25.3, 14, 1 to 0)
     96.7  u_readout.u_buffer.rd_data[44]/D <- u_readout.stage_select[2]/QN  (+78.8, 25.3, 15, 1 to 0)

    tile edge
     91.0  u_classifier.u_collect.u_window_gate.u_icg/ENA <- u_tile3/sum_valid  (-22.7, 16.9, 11, 3 to 0)

    other: block ports
     58.6  scan_out[63] <- u_axi.req_wdata[3]/QN  (+30.0, 0.0, 7, 0 to -)
     67.3  u_classifier.u_hodo.word_bin[13]/D <- hodo_bin[13]  (+64.4, 0.0, 7, - to 3)
     72.4  u_classifier.u_hodo.word[10]/D <- hodo_word[10]  (+64.9, 0.0, 7, - to 3)
     72.9  u_feeder.bin_match/D <- hit_bin[0]  (+66.9, 0.0, 6, - to 1)
     73.4  u_classifier.u_hodo.word[34]/D <- hodo_word[34]  (+62.2, 0.0, 7, - to 3)
     73.8  u_classifier.u_hodo.word[39]/D <- hodo_word[39]  (+62.2, 0.0, 7, - to 3)
     73.9  u_classifier.u_hodo.word[47]/D <- hodo_word[47]  (+61.6, 0.0, 7, - to 3)
     74.2  u_classifier.u_hodo.word[61]/D <- hodo_word[61]  (+62.2, 0.0, 7, - to 3)
     74.3  u_classifier.u_hodo.word[41]/D <- hodo_word[41]  (+61.6, 0.0, 7, - to 3)
     74.4  u_classifier.u_hodo.word[46]/D <- hodo_word[46]  (+61.6, 0.0, 7, - to 3)

    other: configuration
     74.9  u_config.ack_data[14]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
     81.7  u_config.ack_data[13]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
     82.8  u_config.ack_data[9]/D <- u_axi.req_write/QN  (+27.0, 0.0, 16, 2 to 2)
     85.6  u_config.ack_data[12]/D <- u_axi.req_write/QN  (+26.5, 0.0, 14, 2 to 2)
     86.2  u_config.ack_data[15]/D <- u_axi.req_write/QN  (+27.4, 0.0, 14, 2 to 2)
     87.1  u_config.ack_data[10]/D <- u_axi.req_write/QN  (+27.1, 0.0, 14, 2 to 2)
     88.5  u_config.ack_data[8]/D <- u_axi.req_write/QN  (+26.4, 0.0, 15, 2 to 2)
     91.1  u_config.ack_data[7]/D <- u_axi.req_write/QN  (+26.5, 0.0, 14, 2 to 2)
     93.2  u_config.ack_data[31]/D <- u_config.state[2]/QN  (+69.9, 53.4, 19, 2 to 2)
     94.6  u_config.ack_data[3]/D <- u_axi.req_addr[4]/QN  (+23.3, 0.0, 15, 1 to 2)

    other: memory pins
     83.1  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[42] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 17, 1 to 3)
     93.0  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[40] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
     95.4  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[57] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
     99.0  u_history.g_column[0].u_column.g_macro[2].u_sram.u_macro/addr_in[7] <- u_history.hold_state[1]/QN  (+59.0, 25.3, 14, 1 to 0)
    100.9  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[11] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 16, 1 to 3)
    101.5  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/addr_in[4] <- u_history.hold_state[1]/QN  (+55.8, 16.9, 14, 1 to 3)
    101.6  u_history.g_column[0].u_column.g_macro[0].u_sram.u_macro/wd_in[46] <- u_history.hold_state[1]/QN  (+56.3, 25.3, 15, 1 to 0)
    103.1  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/addr_in[1] <- u_history.hold_state[1]/QN  (+55.8, 16.9, 14, 1 to 3)
    104.4  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/wd_in[30] <- u_history.hold_state[0]/QN  (+55.8, 16.9, 15, 1 to 3)
    106.0  u_history.g_column[3].u_column.g_macro[2].u_sram.u_macro/ce_in <- u_readout.u_buffer.stored[0]/QN  (+51.4, 16.9, 14, 1 to 3)

    other: readout (all 8)
     68.0  u_readout.overrun/D <- u_readout.fetch_row[3]/QN  (+65.5, 53.5, 21, 1 to 1)
     74.0  u_readout.inflight_zero[0]/D <- u_readout.fetch_row[3]/QN  (+66.7, 65.6, 17, 1 to 1)
     75.3  u_readout.inflight_zero[1]/D <- u_readout.fetch_row[3]/QN  (+66.6, 65.6, 21, 1 to 1)
     91.6  u_readout.u_buffer.rd_data[0]/D <- u_readout.stage_select[1]/QN  (+71.2, 32.3, 15, 1 to 1)
     99.6  u_readout.u_buffer.rd_data[119]/D <- u_readout.stage_select[0]/QN  (+69.8, 32.3, 13, 1 to 1)
    102.6  u_readout.u_buffer.rd_data[125]/D <- u_readout.stage_select[1]/QN  (+69.7, 32.3, 15, 1 to 1)
    105.0  u_readout.u_buffer.rd_data[24]/D <- u_readout.stage_select[1]/QN  (+71.0, 32.3, 15, 1 to 1)
    105.4  u_readout.u_buffer.rd_data[114]/D <- u_readout.stage_select[1]/QN  (+73.6, 32.3, 15, 1 to 1)

    other: shift and saturation
     52.2  u_classifier.u_decision.dec_trigger/D <- u_classifier.u_perceptron.result_shift_out[4]/QN  (+58.6, 33.1, 17, 2 to 2)
     92.2  u_classifier.u_perceptron.hidden[1][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
     93.3  u_classifier.u_perceptron.hidden[2][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.0, 33.1, 15, 2 to 2)
     94.0  u_classifier.u_perceptron.hidden[0][6]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.8, 33.1, 15, 2 to 2)
     94.3  u_classifier.u_perceptron.hidden[2][2]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
     95.3  u_classifier.u_perceptron.hidden[2][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+76.2, 33.1, 15, 2 to 2)
     96.0  u_classifier.u_perceptron.hidden[3][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.8, 33.1, 15, 2 to 2)
     96.3  u_classifier.u_perceptron.hidden[0][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.5, 33.1, 15, 2 to 2)
     96.5  u_classifier.u_perceptron.hidden[0][2]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.6, 33.1, 15, 2 to 2)
     96.7  u_classifier.u_perceptron.hidden[1][1]/D <- u_classifier.u_perceptron.sum_shift[4]/QN  (+75.7, 33.1, 15, 2 to 2)

Checks of the scripts
---------------------

The grouping script stops with exit code 1 on a spoiled table, a cut-short table, a row with a
missing field, a table with no row, a missing file and two tables of different levels::

    path groups: FAIL .../slack_not_number.tsv:40: 'x41.2' is not a number
    path groups: FAIL .../cut_short.tsv:200: no row count at the end, so the table may be cut short
    path groups: FAIL .../field_missing.tsv:10: 12 fields, 13 expected
    path groups: FAIL .../no_rows.tsv: no endpoint under the threshold, so there is no group
    path groups: FAIL .../absent.tsv: No such file or directory
    path groups: FAIL the tables hold different levels, ttp_tile and ttp_top

The timer script stopped on its first top run, where the path count (384) and the endpoint count
(388) differed. The four extra endpoints were the full-adder carry outputs named above.

Not checked
-----------

- The figures at 800 ps are estimates (the slack less 89 ps). Nothing was timed at 800 ps.
- Paths timed over a whole ``axi_clk`` period lose 178 ps at 1.6 ns, not 89 ps. One such endpoint,
  ``s_axi_rdata[9]`` at +186.8 ps, is under 198 ps (178 ps plus the top's margin) and is not in
  the tables. The other ``axi_clk`` endpoints under 198 ps are crossings from ``core_clk`` (+180.0
  ps and up), which lose 89 ps.
- Flat timing was run only as the project's flat timing script, which lists the five worst paths
  in each direction. The grouping of the top rests on the tile's timing model.
- Sign-off's own extraction (up to 12.3 ps less setup slack at the top, as the ECO's margin
  derivation gives), the fast corner, hold and the shift mode were not run.
- The skew limit of 40 ps and the order of the rules are choices of this record. A path whose
  logic and skew both cost slack counts in its logic group, and the launch-late column shows the
  overlap.
