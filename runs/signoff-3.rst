Closure sign-off of both levels
===============================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 10ff053. It built both
levels from the RTL to GDS and views, ran ``signoff run`` on the tile and then on the top (8 jobs
each), then ``make signoff-scripts``, ``make signoff-scripts-faults`` and ``make sim-checks``. The
run took 86 minutes. ``runs/signoff.csv`` holds its recorded figures.

Verdict
-------

::

    SIGNOFF PASS ttp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ttp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff-scripts: 135 items passed, 0 failed
    signoff-scripts-faults: every fault caught
    sim-checks: PASS

``signoff/pending`` is empty. The record check is not applicable because the run wrote the
figures. Antenna has no rules in the kit, and nothing is frozen before the leakage ECO.

A first clean run, at commit b9f4eb2 and in a folder where the lock could not be compared, gave
the same figures but stopped the faults target on a make syntax error: the new scan input fault's pattern held a parenthesis, which ended
make's ``call`` early. Commit e6244a9 fixed the pattern, and the later commits before this run only
add the shift-mode view SDC, which no check reads.

What changed since the top's last sign-off
------------------------------------------

- Scan stitching: every tile scan input keeps the top port that drives it in the RTL, through
  buffers only, and the 16 top flops of a joined chain follow the tile's scan output (chains of
  559 and 560 flops). Equivalence and the RTL comparison of the top pass, and the three pending
  rows of the top are gone. In ``func`` the paths from the scan inputs get a second cycle of the
  capturing clock for setup and keep their hold check; the scan input check is their proof.
- Two tile scan inputs met their tile's pin with no buffer (sign-off's port buffer item in a
  partial run); every input port that meets anything but a buffer now gets one.
- Hold is repaired 10 ps beyond the constraints instead of 5 ps (record: top hold margin at the
  fast corner).
- The route stage routes again, once, any net that the wiring check names. In this run it tore up
  and routed one net with a loop (``net18296``).
- Each tile counts at its own run's 2.08 mW for power and IR drop (record: power of the top by
  part).
- The trunk attempt was not kept (record: top clock trunk, one attempt).

Figures
-------

=====================================  ==================  ==================
Figure                                 ttp_tile            ttp_top
=====================================  ==================  ==================
Setup slack, func, SS                  +46.4 ps            +40.4 ps
Hold slack, func and shift, FF         +13.3 ps            +3.5 ps
Setup slack, shift, SS                 +2,776.5 ps         +1,917.4 ps
Clock latency (sign-off, mean, SS)     160 ps              448 ps
Clock skew (sign-off)                  13.1 ps             31.6 ps
Clock-pin slew (sign-off)              32.6 ps             25.6 ps
IR drop (worst rail)                   0.21 %              1.80 %
DRC markers judged                     0                   0
Power (workload run, TT)               2.08 mW             108.8 mW
Leakage (sign-off power, TT)           4.51 uW             1,864 uW
Die area                               4,917.3 um2         72,919.2 um2
Cell area (no fill)                    2,721.5 um2         6,548.9 um2
Coverage, lines / branches             100 % / 100 %       99.8 % / 99.4 %
Mutants, all / control                 100 % / 100 %       96.7 % / 90 %
=====================================  ==================  ==================

DRC ran on 36 of the tile's 54 windows and 156 of the top's 780 windows, so a clean result covers
those windows. Markers in the rules that stock blocks break too (17,524 in the tile, 90,496 in the
top) are not judged. The RTL comparison of the top leaves 126 of 22,263 compare points, all
perceptron products and partial sums, on 20,000 random cycles; the check accepts that and says
so in a note.

The project's scripts
---------------------

========================================  ============================================
Item                                      Result
========================================  ============================================
Flat timing, func, SS                     setup +34.0 ps, hold +21.6 ps
Flat timing, func and shift, FF           setup +222.8 ps, hold +3.3 ps
Flat timing, shift, SS                    setup +1,916.9 ps
Across tile boundaries                    setup at least +68.0 ps (SS), hold +25.1 ps (FF)
Clock report, top, SS                     latest arrival 494.3 ps, skew 53.6 ps, port registers -12.3 to +12.7 ps
Clock report, top, TT                     slowest tree pin 44.1 ps
Clock report, tile, SS                    latest arrival 183.9 ps, skew 12.9 ps, port registers -7.1 to +3.7 ps
Scan inputs                               64 top scan inputs reach only buffers and SI pins, SE from scan_en
Layout                                    tile 58.1 %, channels 12.000 um, die 2:1
Vt mix                                    tile 0.2 % SLVT / 97.1 % RVT, top 5.6 % / 82.1 %
TT leakage (own script)                   tile 3.46 uW, top 44.7 uW in cells, 1,849 uW with memories
Scan flush                                tile 6 chains, top 64 chains (32,870 flops, longest 560)
Reset, latency                            pass on the RTL and the routed netlists; 8 cycles
========================================  ============================================

What was not run or judged
--------------------------

The lock was compared in this run and passed. Sign-off does not trace scan chains,
so the scan flush simulation stands in. Power and IR drop rest on estimates for the memories,
which count twice (record: power of the top by part). The leakage ECO has not run.
