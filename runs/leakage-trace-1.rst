Leakage of the project's report against sign-off's power check
===============================================================

Release 1.0's record "Sign-off of both levels after the leakage ECO (release 1.0)" gives two
leakage figures for each level after the ECO that differ by about 30 %: the project's leakage
script reads 3.247 µW for the tile and sign-off's power check of ``ttp_tile_leak`` reads 4.237 µW.
The top's own cells read 20.590 µW against 27.979 µW, and the top with its memories 1,825.190 µW
against 1,832.578 µW. This record traces the difference to its cause. Both tools count the same
cells, from the same 15 standard-cell Liberty files, at the same corner. The whole gap is the
activity. The kit's Liberty gives leakage for each state of a cell's pins, and the timer weighs
each state by the pin duties it is given. Nothing is left unexplained beyond 0.0002 µW.

Runs
----

Every run read the build of the release run, kept in a cache folder outside the repository (the
closed levels in ``flow``, the ECO levels in ``eco_flow`` and sign-off's run folders in
``signoff``). The working scripts and their output stayed in a work folder. Each session ran in the
layout tool at 4 threads, in the way the project's checks start it, on the level's netlist and
extracted parasitics at TT.

===  =============================================================================================
Run  What it did
===  =============================================================================================
R1   ``scripts/leakage.tcl`` as it stood before commit c6916f9, on the tile after the ECO
     (``run_check.sh``, output ``base/tile_after``)
R2   a trace session on each level after the ECO, once with the default activity and once with
     sign-off's workload activity read from its ``activity/activity.tcl``, writing the leakage of
     every instance and the duty of every pin (``trace.tcl``, output ``trace/LEVEL_after``), then
     ``compare.py``, which sets both against sign-off's ``instances.tsv`` instance by instance
R3   ``states.py``, which rebuilds both timer figures of the tile from the Liberty tables and the
     pin duties
R4   ``average.py``, which sums the kit's unconditioned leakage figures and the counted states
     scaled to a probability of one
R5   the changed ``scripts/leakage.tcl`` on both levels before and after the ECO, then
     ``scripts/vt_report.py`` into ``reports`` (``sessions.sh``)
R6   planted faults on the changed scripts (``faults.sh``, log ``faults.log``)
===  =============================================================================================

Reconciliation
--------------

Tile, after the ECO:

=================================================================  ===========  ===========  =============================================
Step                                                               Figure (µW)  Change (µW)  Run or source
=================================================================  ===========  ===========  =============================================
Project script: 18,554 netlist cells (17,822 in the Vt mix, 731    3.247                     release run's ``leakage_after`` session, R1,
taps, 1 tie), default activity                                                               R5
Add the cells that exist only in the layout: 70,570 fill, no       3.247        0.000        R5, sign-off's ``instances.tsv`` (every fill,
decap                                                                                        tap and tie at 0 W)
Library: the same 15 files, five families at RVT, LVT and SLVT     3.247        0.000        sign-off's ``power.tcl`` against the
                                                                                             session's files
Corner: TT, process 1, 0.7 V, 25 C in every file, no scaling in    3.247        0.000        R5, sign-off's ``ports.sdc`` (loads only)
either tool
Tool: the layout tool against sign-off's OpenROAD                  3.247        0.000        R2 (its default run equals R1)
Activity: sign-off's per-pin workload duties in the project's      4.237        +0.989       R2 (``trace/tile_after/workload.tsv``)
session
Sign-off ``ttp_tile_leak``, ``leakage_power_mw`` 0.0042367638      4.237        0.000        sign-off's ``report.json``, each instance
                                                                                             within 0.006 pW of R2
=================================================================  ===========  ===========  =============================================

By Vt the activity step takes RVT from 2.133 to 2.732 µW, LVT from 0.942 to 1.166 µW and SLVT
from 0.172 to 0.339 µW.

Top, after the ECO:

======================================================================  ===========  =============  ==========================================
Step                                                                    Top cells    With memories  Run or source
                                                                        (µW)         (µW)
======================================================================  ===========  =============  ==========================================
Project script: 52,752 netlist cells (49,286 in the Vt mix, 3,451       20.590       1,825.190      release run's ``leakage_after`` session,
taps, 1 tie, 14 memories), tiles left to their own report                                           R2, R5
Add 307,596 fill cells, which have no Liberty model                     20.590       1,825.190      R5, sign-off's ``instances.tsv``
Tiles: sign-off reads each ``u_tile*`` through the tile's TT timing     20.590       1,825.190      sign-off's ``instances.tsv`` (8 rows of
model, which has no leakage, so at 0 W                                                              ``ttp_tile`` at 0.0)
Memories: 128.9 µW each, without activity, the same in the kit's        20.590       1,825.190      R5 (14 memories, 1,804.600 µW), a ``diff``
files and sign-off's copies                                                                         of the files
Library and corner as for the tile                                      20.590       1,825.190      R5
Activity: sign-off's workload duties in the project's session           27.979       1,832.579      R2 (``trace/top_after/workload.tsv``)
Sign-off ``ttp_top_leak``, ``leakage_power_mw`` 1.8325784               27.979       1,832.578      sign-off's ``report.json``
======================================================================  ===========  =============  ==========================================

The 0.0002 µW left is the memories' 14.6 pW each, the single-precision rounding of 128.9 µW.
Standard cells agree within 0.006 pW per instance. By Vt the activity step takes RVT from 5.471 to
7.081 µW, LVT from 5.324 to 6.937 µW and SLVT from 9.795 to 13.960 µW. Sign-off's memory models
differ from the kit's only in one ``timing_type``.

The project's partition figure, 1,851.166 µW, is 1,825.190 µW plus eight tiles at 3.247 µW. With
the workload's activity the same sum is 1,832.578 + 8 × 4.237 = 1,866.47 µW. Sign-off gives no
partition leakage, because its top counts the tiles at 0 W.

Cause
-----

Every standard cell in the kit's TT Liberty has ``leakage_power`` groups with a ``when``
condition (50,244 of the 51,456 groups in the 15 files) and one group without a condition. No
standard cell has ``cell_leakage_power``, and the two memory models have only that. For all 202
RVT cells the unconditioned group is the plain mean of the cell's state values.

The timer (the power code of OpenSTA, ``Power::findLeakagePower``, read in its public source) sums
each conditioned value times the probability of its condition, and ignores the unconditioned group
where conditioned groups exist. The probability is the product of the pins' duties, taken as
independent, the output pin included.

The default activity puts 0.1 transitions a clock period and a duty of 0.5 on every input, clocks
by their waveforms, and propagates them. Most pins then sit near a duty of 0.5: 14.2 % of the
tile's pins are below 0.1 or above 0.9, against 94.0 % with the workload's duties. With inputs and
output taken as independent at 0.5, the states that a combinational cell can really be in carry
only part of the probability: 0.54 of it on average for the tile's inverters and buffers and 0.65
for its other logic under the default activity, against 0.94 and 0.96 under the workload.
Registers enumerate every pin combination and keep 1.00.

=====================  =====  ============  =============  ==================  ==================
Tile cells (R3)        Count  Default (µW)  Workload (µW)  Share counted,      Share counted,
                                                           default             workload
=====================  =====  ============  =============  ==================  ==================
Inverters and buffers  4,580  1.153         1.686          0.540               0.936
Other logic            9,982  0.990         1.466          0.651               0.962
Registers              3,261  1.104         1.085          1.000               1.000
=====================  =====  ============  =============  ==================  ==================

The share counted is the mean share of each cell's state probability that the timer's conditions
cover.

R3 rebuilds both timer figures from the Liberty tables and the pin duties to within 0.0002 µW.
Scaled so that each cell's counted states sum to one, the tile reads 4.510 µW with the default
activity and 4.451 µW with the workload's, 1.3 % apart, and the top's cells 31.08 and 30.89 µW.
The kit's unconditioned figures sum to 4.451 µW for the tile and 31.31 µW for the top's cells
(R4). The gap is therefore almost entirely the share of state probability that the timer drops at
a duty of 0.5, not another state of the design under the workload. Sign-off's own figure drops
some too: 4.8 % in the tile and 9.4 % in the top's cells.

At the top, 6,068 pins get no activity under the default: the memories' read data, which has no
function in their models, and the buffers and scan flops that it drives. The timer takes them as
always low.

What sign-off computes was read from its ``power.tcl``, ``power.log`` and ``activity`` folder. It
reads the 15 TT files, the layout's ``final.odb`` (every instance, fill included, 89,124 in the
tile and 360,356 at the top), its TT parasitics and ``ports.sdc`` (loads only), then the duty and
density of every pin, counted in the testbench's workload run on the flat netlist
(``+test=workload +seed=1 +period_ns=0.889``). Its list of pins without activity is empty (80,450
pins in the tile). It writes the power of every leaf instance to ``instances.tsv``.

The changed report
------------------

Commit c6916f9 changed ``scripts/leakage.tcl`` and ``scripts/vt_report.py``. The leakage script
now sets the default activity explicitly and prints it, counts the pins by the source of their
activity, and prints each Liberty file's process, voltage and temperature with its conditioned
and fixed leakage groups. It fails unless all files share one condition. It counts the kit's
models of taps, fill and decap, sums leakage and cells for RVT, LVT, SLVT, SRAM-Vt, taps, fill,
decap, ties, memories and other, names the blocks it leaves out, and fails where a cell other than
a tap, fill or decap has no Liberty model or no leakage.

The Vt report keeps its tables and adds a table of every cell (count, µm², µW, before and after
the ECO), the activity, the corner and the Liberty files. It fails where the session's cell counts
differ from the layout's class by class, or where cells left out of the netlist have a Liberty
model. The make rules need no change. The figures did not move (R5):

==========================  ===========  ===========
Figure (µW)                 Before ECO   After ECO
==========================  ===========  ===========
Tile cells                  3.460        3.247
Top cells                   44.678       20.590
Top with memories           1,849.278    1,825.190
==========================  ===========  ===========

The report states the activity behind its figure, for example on the 1.25 GHz grade's tile::

    Leakage session: no workload, every input 0.1 transitions a 800 ps period at duty 0.5, clocks by their
    waveforms, propagated through the cells and registers. Pins of the level's cells by the source of their
    activity: propagated 79296, constant 1, clock 1049. A pin that no activity reaches is taken as always low.

Every planted fault of R6 made its check fail:

::

    fault ttp_tile mix (eco-faults): caught, exit 1: FAIL vt mix ttp_tile after the ECO: SLVT 98.0 % above 25 %
    fault ttp_top mix (eco-faults): caught, exit 1: FAIL vt mix ttp_top after the ECO: SLVT 93.1 % above 25 %
    fault leakage without the tile netlist (signoff-scripts-faults): caught, exit 1: FAIL inputs: .../ttp_tile.v is missing
    fault unknown master: caught, exit 1: FAIL vt report: ttp_tile: .../final.def: no LEF gives the size of INVx9_ASAP7_75t_Q
    fault cell without a leakage figure: caught, exit 1: FAIL leakage ttp_tile TT: 136 cells without a leakage figure: ...
    fault Liberty at another temperature: caught, exit 1: FAIL leakage ttp_tile TT: the Liberty files are characterized at 2 conditions: {1.0 0.7 25.0} {1.0 0.7 100.0}
    fault tap count differs: caught, exit 1: FAIL vt report: ttp_tile after the ECO: the layout has 731 tap cells, the leakage session 730
    fault session without a class line: caught, exit 1: FAIL vt report: ttp_tile: .../session.log: no leakage line for fill

Open
----

- Before the ECO, sign-off read 4.510 µW for the tile and 1,863.9 µW for the top against the
  project's 3.460 and 1,849.278 µW, gaps of 1.050 and 14.6 µW. The release run's build holds no
  sign-off power run of the closed levels, so these were not reconciled. The same cause is likely
  but not shown.
- The two figures answer different questions and neither is the level's true leakage. The
  project's figure drops 35 to 46 % of the state probability of combinational cells, and sign-off's
  drops 4.8 % (tile) and 9.4 % (top's cells). Both fall with the ECO (in the tile 3.460 to
  3.247 µW and 4.510 to 4.237 µW), so the ECO's result does not depend on which one is used.
- The workload activity depends on the clock period of the bench run (0.889 ns for release 1.0).
  The 1.25 GHz grade's sign-off power figures were not traced.
