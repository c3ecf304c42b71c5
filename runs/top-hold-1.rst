Top hold margin at the fast corner
==================================

The top's worst hold at FF is set by input ports, not by paths between registers. In the
closure build (record "Closure sign-off of both levels") sign-off reads +3.5 ps and flat timing
+3.3 ps, in both modes, since the shift mode keeps the functional hold budget at every port. The
first sign-off of the grid read +9.9 ps and +9.1 ps on another placement (record "Top sign-off
with the final power grid").

Paths
-----

The five worst hold paths are the same in sign-off and in flat timing, and all end on the
feeder's hit input registers::

    sign-off   flat     path
    +3.5 ps    +3.3 ps  hit_o6_code[7]  -> u_feeder.code[295]
    +3.9 ps    +3.3 ps  hit_o1_code[14] -> u_feeder.code[62]
    +6.5 ps    +6.1 ps  hit_bin[1]      -> u_feeder.bin[1]
    +6.6 ps    +5.2 ps  hit_o1_code[9]  -> u_feeder.code[57]
    +6.7 ps    +6.8 ps  hit_o6_code[44] -> u_feeder.code[332]

The worst path between registers has +8.5 ps in the flow's final timing
(``u_history.g_column[2].u_column.column_q[53]`` to ``u_classifier.u_int8.head[37]``), and the
worst path on ``axi_clk`` +15.0 ps (``s_axi_wdata[3]`` to ``u_axi.req_wdata[3]``). Every path
across a tile boundary has at least +25.1 ps in flat timing.

The worst path, from sign-off's FF report (ps)::

    launch: input delay 0 at the mean register arrival      256.1
    hit_o6_code[7], port buffer, one hold buffer              59.1   arrival 315.2
    capture clock at u_feeder.code[295] (column 1 root)     300.5
    uncertainty 8.0, hold time 3.1                                   required 311.7
    slack                                                       +3.5

Cause
-----

The port budget counts the input from the mean clock arrival of the top's registers, taken
early, while the capture register's clock is taken late, so the 5% derates and the register's
own offset from the mean (column 1 is one of the later register roots) stand against the short
path from the pin. The layout flow repairs hold 10 ps beyond the constraints on global-route
parasitics (5 ps before this build, which gave +1.1 ps at sign-off). On these paths the detailed
routes came out faster than the global-route estimate, and the flow's final timing read +4.7 ps
where the repair had left +10.8 ps.

Both levels keep positive hold at FF in both modes, in sign-off and flat. The leakage ECO keeps
the port registers, the port buffers and the clock tree as they are (review finding R10), and a
swap to a higher threshold only slows a cell, so it cannot take these paths lower. The top's
inputs hold at a minimum input delay of 0 ps from the mean register arrival with a BUFx4 driver,
with 3.5 ps to spare at FF.
