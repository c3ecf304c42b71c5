Scan chain ending on a synchronizer
===================================

Run: ``make top-place top-check`` on the tree after commit 2286f69.

The placed top of commit 33b2870 ended chain 63 (the ``axi_clk`` chain, 98 flops) on
``u_axi_reset.stage[0]``, the first stage of the AXI reset synchronizer, and split the core
reset synchronizer's three stages over chains 24, 30 and 31. The stitching kept a flop next to
its successor only where the flop's output went straight to the next D pin. SDFH has only QN,
so synthesis puts an inverter between the stages, and repair added a buffer, so the links were
not seen. The floorplan check missed it for the same reason.

The stitching now follows up to four inverters and buffers from a flop's output to the next D
pin, and the floorplan check has a new item, "chain ends", which fails when a chain's last flop
samples an asynchronous reset pin. The check was seen to fail on the old layout::

    FAIL chain ends: 1 chains end on a synchronizer's first stage ['chain 63 ends on u_axi_reset.stage[0]$_DFF_P_']

=========================  =================================  =================================
Item                       Before                             After
=========================  =================================  =================================
Core reset stages          chains 24, 30, 31                  chain 60, positions 0 to 2, in order
AXI reset stages           chain 63, positions 84, 91, 97     chain 63, positions 95 to 97, in order
Worst setup slack          +57.3 ps                           +32.2 ps
Floorplan check            16 passed                          17 passed
=========================  =================================  =================================

The setup slack moved because the chain order changes the scan links that repair buffers; it
stays within the placement target.
