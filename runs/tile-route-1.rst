Tile routing, first full pass
=============================

Run: ``make tile`` (clock tree, routing, extraction, GDS and views) on the placed tile, 4 threads,
first on the outline of commit be23e14 and then, after the growth factor was corrected, on commit
f6b4a21. The second is the tile of the first full pass.

The first routed tile landed at 55.1% routed utilization on the outline that the plan's growth
factor of 1.25 gave. Its cells grew from 2,272.3 µm² synthesized to 2,707 µm² routed, a factor of
1.19, so the factor was set to 1.19 and the tile floorplanned again. The outline shrank from
86.778 × 59.400 µm to 85.104 × 57.780 µm, and the routed tile then came to 58.1%.

=====================================  ======================  ======================
Item                                   Factor 1.25             Factor 1.19 (f6b4a21)
=====================================  ======================  ======================
Die                                    86.778 x 59.400 um      85.104 x 57.780 um
Core                                   85.698 x 57.780 um      84.024 x 56.160 um
Placed utilization                     53.2 %                  56.0 %
Routed cells and taps                  18,436, 2,728.5 um2     18,554, 2,742.8 um2
Routed utilization                     55.1 %                  58.1 %
Setup, SS (extracted)                  +39.7 ps                +43.1 ps
Hold, FF (extracted)                   +13.6 ps                +13.6 ps
Register skew, SS                      14.0 ps                 12.9 ps
Insertion delay, SS                    162 to 176 ps           153 to 166 ps
Port registers from the mean, SS       -6.2 to +6.0 ps         -7.1 to +3.7 ps
Global route overflow                  0                       0
Router DRC                             0                       0
=====================================  ======================  ======================

Report lines (commit f6b4a21)::

    final: core_clk at slow, 3261 registers, insertion 153.4 to 166.3 ps, skew 12.9 ps, mean 160.8 ps; 146 port registers -7.1 to +3.7 ps from the mean
    final: slow setup 43.1 ps (total 0.0 ps), hold 36.0 ps (total 0.0 ps)
    final: fast setup 203.2 ps (total 0.0 ps), hold 13.6 ps (total 0.0 ps)
    final: 18554 cells and taps, 2742.8 um2, routed utilization 58.1 %

The first sign-off runs on the routed tile failed two things that the flow did not see. Seven
ports met logic with no buffer (``hit_valid``, ``hit_close``, ``hit_run`` and ``cfg_wr`` on an
AND2, and three scan outputs straight from flops that also feed logic), so placement now buffers
every port. The end inverters of the odd chains carried bracketed names, which the SPEF writer
and the netlist reader escape differently, so three nets had no parasitics and the power run
stopped. They are now named by chain number. The tile's ``test_mode`` input was read by no logic
and failed the structure check, so the port was removed from the RTL (see the sign-off record).

The timer's own skew report reads 151 ps on this tile. That figure is the clock-gate enable
check, because the gates clock about 130 ps before their registers; between registers the skew is
the 12.9 ps above.

Not run here: the whole sign-off run (see the first sign-off record), and KLayout's DRC on the
GDS outside sign-off.
