Tile size against the table group count
=======================================

Run: trial synthesis of ``ttp_tile`` at the slow corner (RVT and LVT, 889 ps clock, 4 threads),
once for each accepted value of ``LAYER_GROUPS``, on the tile RTL of commit 4835ca8 with the
package value edited in a build copy.

The plan sizes the tile at 24,000 cells with four groups. The synthesized tile is far smaller,
because most of its cells are the 24 lookup multiplexers, whose size does not depend on the group
count, and the table flops add only about 320 flops a group.

============  ======  =====  ==============  ======================
Groups        Cells   Flops  Area (um2)      Synthesis estimate
============  ======  =====  ==============  ======================
2             10,393  1,806  1,277           met, 5 ps spare
3             11,385  2,129  1,435           met, 7 ps spare
4             13,055  2,447  1,614           met, 11 ps spare
5             13,861  2,769  1,772           met, 4 ps spare
6             15,388  3,089  1,937           met, 5 ps spare
============  ======  =====  ==============  ======================

Decision: ``LAYER_GROUPS`` is 6, the value nearest 24,000 cells. The planned tile size in the
specification is corrected to the synthesized figure (about 15,400 cells), without padding and
without removing function. The flow's own synthesis keeps every register, which gives 15,377
cells and 3,261 flops (see the tile placement record).

An earlier version held each wire's table index as six binary bits. Its lookup was the worst
path at 23 ps short before repair, because one index decode gate drove 20 loads. The indices
are now held as three one-hot codes a wire, decoded one stage earlier.
