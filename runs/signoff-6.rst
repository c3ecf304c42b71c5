Sign-off of both grades after their leakage ECOs (release 1.1)
===============================================================

Run: ``make signoff SIGNOFF_FLAGS_1250mhz=--record`` in a clean checkout of commit 37b19a0, with
``build/`` an empty cache folder. It built both grades side by side from the RTL to their closed,
routed databases, ran the leakage ECO of each level, extracted, streamed and wrote the views of the
ECO databases, and then ran ``signoff run`` on each grade's tile and then top ECO configuration
(8 jobs each): ``ttp_tile_leak`` and ``ttp_top_leak`` of the 1.125 GHz grade with their record
compared, then ``ttp_tile_1250mhz_leak`` and ``ttp_top_1250mhz_leak`` with ``--record``. Each
grade's own scripts on its ECO build (``make signoff-own``: flat timing after both ECOs, clocks,
layout figures, Vt mix and leakage, scan inputs, the scripts on spoiled inputs and the
simulations on the ECO netlists) ran while the next grade was signed off. The run took 157
minutes. The sign-off part began 18 minutes after the start, and the four sign-off runs took about 21, 45, 26 and 40 minutes. ``runs/signoff.csv`` holds the 1.25 GHz grade's recorded figures.

Verdict
-------

::

    SIGNOFF PASS ttp_tile_leak: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_leak: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS ttp_tile_1250mhz_leak: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttp_top_1250mhz_leak: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``signoff/pending`` is empty. The lock check is not applicable in a checkout without the locked
copy beside it; in the working checkout ``signoff lock`` passes (19 locked files). The 1.125 GHz
grade's record check compared its figures with release 1.0's and passed, and its layouts are
release 1.0's bit for bit (same RTL; the tile's and top's routed DEFs and the tile's Liberty were
compared with release 1.0's build during the grade's work).

Figures
-------

================================  ==============  ==============  =====================  ====================
Figure (sign-off, after the ECO)  ttp_tile_leak   ttp_top_leak    ttp_tile_1250mhz_leak  ttp_top_1250mhz_leak
================================  ==============  ==============  =====================  ====================
Period of core_clk                889 ps          889 ps          800 ps                 800 ps
Setup slack, worst corner         +10.0 ps        +11.5 ps        +10.7 ps               +13.0 ps
Hold slack, worst corner          +12.9 ps        +3.5 ps         +13.5 ps               +7.4 ps
Leakage at TT                     4.237 uW        1,832.6 uW      4.214 uW               1,848.7 uW
The ECO's goal, at most           4.51 uW         1,863.8 uW      6.93 uW                1,900.0 uW
Power on the workload at TT       2.074 mW        108.7 mW        2.314 mW               116.1 mW
Static IR drop                    0.21 %          1.80 %          0.22 %                 1.92 %
Synthesized cells                 15,375          27,336          15,426                 28,067
Record check                      compared, pass  compared, pass  written                written
Frozen check                      pass            pass            pass                   pass
================================  ==============  ==============  =====================  ====================

The 1.125 GHz grade's figures equal release 1.0's (record: sign-off of both levels after the
leakage ECO) to the last digit. The 1.25 GHz tile's ECO took its leakage from 6.937 uW, its
closed figure, to 4.214 uW on the workload's activity, and the top's to 1,848.7 uW with the
memories, below the goal of 1,900.0 uW that was set under the first closed top's 1,901.7 uW. The
rebuilt closed top then read 1,899.3 uW, so the goal is now 1,899.3 uW (commit 6824ff2), which
the release runs below judged. The top's worst hold is +7.4 ps at SS in both modes and +7.8 ps
at FF.

Worst paths
-----------

From the reports ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each run, the worst
endpoint of each check over both modes (the shift mode's setup is the reset inputs' or the
scan path's, with 1.9 to 2.9 ns to spare):

::

    ttp_tile_leak
    SS setup  +10.0 ps  entry[2]                          -> u_table.rdata[4]
    SS hold   +39.4 ps  u_sum.g_window[1].window[1]       -> u_sum.g_window[1].window[4]
    FF hold   +12.9 ps  hit_code[17] (input port)         -> code[17]

    ttp_top_leak
    SS setup  +11.5 ps  u_classifier.u_collect.delay_bin[4][6] -> u_classifier.u_hodo.lookup_pass[0]
    SS hold   +20.6 ps  hit_o1_code[30] (input port)      -> u_feeder.code[78]
    FF hold    +3.5 ps  hit_o6_code[7] (input port)       -> u_feeder.code[295]

    ttp_tile_1250mhz_leak
    SS setup  +10.7 ps  hit_code[46] (input port)         -> code[46]
    SS hold   +39.9 ps  u_sum.g_window[2].window[5]       -> u_sum.g_window[2].window[4]
    FF hold   +13.5 ps  u_sum.g_window[2].history[7][11]  -> u_sum.g_window[0].history[5][7]

    ttp_top_1250mhz_leak
    SS setup  +13.0 ps  u_classifier.u_collect.collect_valid -> u_classifier.u_hodo.lookup_pass[29]
    SS hold    +7.4 ps  accept_bin[10] (input port)       -> u_accept.request_bin[10]
    FF hold    +7.8 ps  accept_bin[10] (input port)       -> u_accept.request_bin[10]

Setup after the ECO sits at the ECO's margins in the tiles (10 ps) and below them at the top,
where the ECO left the paths under 20 ps as it found them (record: leakage ECO margins against
sign-off at 800 ps). The thin hold at the tops is on input ports, whose cells the ECO keeps.

Own scripts and simulations (``make signoff-own`` of each grade):

::

    1125mhz: signoff-scripts: 135 items passed, 0 failed
    1125mhz: signoff-scripts-faults: every fault caught
    1125mhz: eco-faults: every fault caught
    1125mhz: sim-checks: PASS
    1125mhz: signoff-own: grade 1125mhz, every script and simulation passed
    1250mhz: signoff-scripts: 135 items passed, 0 failed
    1250mhz: signoff-scripts-faults: every fault caught
    1250mhz: eco-faults: every fault caught
    1250mhz: sim-checks: PASS
    1250mhz: signoff-own: grade 1250mhz, every script and simulation passed
    make signoff: every part of both grades passed


Release runs of the 1.25 GHz grade
----------------------------------

Runs: ``signoff run signoff/ttp_tile_1250mhz_leak.toml -j 8 --release`` and then ``signoff run
signoff/ttp_top_1250mhz_leak.toml -j 8 --release``, one after the other in the working checkout
with the configurations of commit 6824ff2, on the grade's ECO build in
``build/1250mhz/eco_flow``. That build has the same inputs as the clean build above, and the
runs' record checks compared every figure with the rows this run wrote. The tile took 26 minutes
and the top 43, and the top read the tile's report of the run before it.

::

    SIGNOFF PASS ttp_tile_1250mhz_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ttp_top_1250mhz_leak: 31 passed; not applicable: antenna, rebuilt, faults

With the lock beside the checkout the lock check passed (2 of 2 items), and the record check
passed with 15 and 17 items. The frozen check found no change in logic, clock tree, pins,
placement or any layer, and only resized cells (482 in the tile, 6,122 at the top). The top's
goals check judged its leakage, 1.8487 mW, against the goal of 1.8993 mW. Every figure in the two
reports equals the clean run's but the bench's run time. ``signoff/pending`` is empty, so nothing was open under the
release bars.

Not run or not checked
----------------------

- ``signoff run --release`` on the 1.125 GHz grade's ECO configurations was not repeated for
  release 1.1. Its build equals release 1.0's, whose release runs passed (record: sign-off of
  both levels after the leakage ECO).
- DRC runs on sampled windows, as in release 1.0.
