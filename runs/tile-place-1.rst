Tile placement, first pass
==========================

Run: ``make tile-place`` on commit 7d5d699 (tile RTL of 4835ca8, ``LAYER_GROUPS`` = 6), 4 threads
for synthesis and 8 for layout, followed by ``make tile-equiv``, ``make tile-check`` and
``signoff run signoff/ttp_tile.toml --early``.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Synthesized cells                      15,377 (3,261 registers), 2,272.3 um2
Die                                    86.778 x 59.400 um
Core                                   85.698 x 57.780 um (214 rows)
Taps                                   752
Routed utilization foreseen            57.8 %
Scan                                   3,261 SDFH in 6 chains of 543 or 544
Placed instances                       17,452
Placed utilization (cells and taps)    53.2 %
Worst setup slack (SS, func)           +38.8 ps, TNS 0
Worst hold slack (ideal clocks)        -9.1 ps, not yet repaired
Global route overflow                  0 after repair (107 tracks on the first pass)
Equivalence with the RTL               equivalent (scan enable held low)
Early sign-off                         PARTIAL: lock, placement, sdc, constrained, exceptions pass
Floorplan check                        17 passed, 0 failed
=====================================  ==========================================

Report lines::

    place: worst setup slack 38.8 ps, total negative slack 0.0 ps, worst hold slack -9.1 ps
    place: 17452 instances, cells and taps 2633.3 um2, utilization 53.2 %
    floorplan: 752 taps, 21.9 um2; routed utilization foreseen 57.8 %

The nearest paths are the table read-back multiplexer (+38.8 ps) and the window update
(+49 ps). Both stay in the RTL as they are.

The floorplan check was seen to fail on spoiled inputs (``make check-floorplan-faults``): a pin
moved off its edge, a broken chain, a utilization outside its window and a stray macro each
made it fail. The equivalence job was seen to fail on a netlist copy with one XOR2 turned into
an XNOR2.

The tile's shape follows the top's band. The band was first planned at 60 um. The top's
synthesized logic and taps take 4,538 um2, about 75 % of the rows such a band holds, so the band
height setting was raised to 72 um, and the tile is now wider than tall at the same area.

Not run: hold repair, the clock tree, routing. Output ports have no slew limit in the
constraints yet.
