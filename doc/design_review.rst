======================
Gila-TTP design review
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding was shown with a concrete failing case, and the plan was fixed before the RTL was
written. The tables name the bench run or the script that covers each fix. Bench runs are those of
the top-level testbench. Scripts marked "first full pass" run once the first complete layout of
both levels exists.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``CTRL`` sits behind a clock gate that opens only on its write. With the core reset asserted
       and no write, ``run`` keeps its power-up X or whatever a scan shift left, possibly 1, and
       the window history keeps stale bins that offset the sliding sum for good.
     - high
     - The synchronized reset is ORed into the enable of every gate in front of registers with a
       reset, and the minimum reset length covers the gate.
     - ``both_resets`` (four-state from all-X, and from a random start state that stands for what
       a scan shift leaves)
   * - R2
     - A write to ``THRESHOLD`` is accepted while only the core is in reset and is lost or lands
       on the freshly reset core. A weight read waiting for a slot outlives an AXI reset and
       returns a response nobody asked for.
     - high
     - The AXI side holds its ready signals low during a core reset, either reset clears both
       halves of the crossing, the crossing is a four-phase level handshake, and each reset's
       minimum length covers its synchronizer, the tile reset stages and the 13-cycle slot wait.
     - ``core_reset``, ``axi_reset``, ``both_resets``, ``config`` (access in the first cycle after
       each reset)
   * - R3
     - Losing ``hit_valid`` at layer 15 merges 31 layers into one bin, whose sum of 2,790 wraps in
       12 bits, and a free-running bin count then gates every later bin with the wrong hodoscope
       word. A core reset alone restarts the count, so no word matches again.
     - high
     - The global ``hit_bin`` is used throughout. A layer that does not follow closes the bin
       early and counts as a framing error, and out-of-reach hodoscope words are counted.
     - ``framing``, ``core_reset``
   * - R4
     - After a core reset, an accept for bin 2 reads bins 65531 to 65535 from slots never written
       since reset. Overrun judged by 16-bit bin distance wraps after 65,536 bins of stall.
     - medium
     - Each slot keeps its bin tag and a written flag. An accept whose window is not wholly in the
       history is dropped and counted, and overrun is found by the tags and is sticky in the
       trailer.
     - ``readout`` (accept right after reset, stalled readout overtaken by the writer)
   * - R5
     - A bank switch at the bin boundary lands after row 8 of a pass, so one bin is classified
       with two banks. A shift or threshold write can split a pass the same way.
     - medium
     - Bank, shifts and threshold are captured when the bin loads the INT8 register, and a write
       applies from the first bin that loads it after the write.
     - ``live_writes``
   * - R6
     - An accept for a bin six bins old leaves about 20 cycles before the newest rows are
       overwritten, so a receiver that drops ``rd_ready`` one cycle in sixteen loses hits.
     - high
     - The accept age is limited to 64 cycles, and the receiver's ``rd_ready`` budget is derived
       and stated as its requirement.
     - ``readout`` (throttled to the budget and past it)
   * - R7
     - The tile was sized at 58% before scan, clock tree and repair, which bring a placed tile to
       62% and a signed-off one to 66 to 77%.
     - high
     - 58% is the routed figure, the tile is sized from 1.25 times the synthesized area, and the
       first full pass corrects the factor.
     - utilization script (routed tile), first full pass. Floorplan check on the placed tile in
       CI. First figure: the placed tile at 53.2% against 57.8% foreseen routed (tile placement,
       first pass). The routed figure comes with the first full pass.
   * - R8
     - Tile port registers are ungated while most tile flops are gated, so a 60 ps offset of the
       gated branches moves the mean by 40 ps, near the 44 ps that sign-off allows.
     - medium
     - Port registers are budgeted at 30 ps from the mean at every corner, and the tree balances
       gated against ungated branches.
     - clock script and sign-off's clock check at both levels, first full pass
   * - R9
     - Four history macros and the west-end logic did not fit in column 0, which would have run at
       116%, while column 3 was nearly empty. The band density was also overstated.
     - medium
     - Three history macros in each column, and area budgeted per column.
     - floorplan check (area per column) and the density of the first placement, first full pass.
       Placed top per column: see Column density below.
   * - R10
     - A tile leakage ECO that moves clock buffers and gates to RVT adds about 50 ps of insertion
       and 22 ps at the port registers, so block-wide skew reaches 140 ps and hold fails at the tile
       inputs after the top has closed.
     - medium
     - The ECO keeps the masters of clock-tree cells and tile port registers, and flat timing runs
       again after both ECOs.
     - leakage ECO frozen check, and flat timing after both ECOs, first full pass

Column density
--------------

The per-column report of the placed top (top placement, first pass) gives the following share of
each column's band rows.

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
   * - Placed cells over band rows
     - 14.2%
     - 40.6%
     - 56.2%
     - 32.9%

Second review
=============

A second review of the amended plan found six more cases. Each is fixed in the specification and
the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 12 15

   * - Case
     - Failing case
     - Fix
     - Disposition
     - Covered by
   * - S1
     - The top's IR check counts no current for the eight tiles, because the tile's timing model
       carries no power, so the top's mesh could pass with a fraction of the real load.
     - The top's check takes each tile's power from the tile's own routed run, and the M8 and M9
       mesh is sized from a floorplan estimate.
     - fixed in the specification and design
     - the top's IR check, first full pass
   * - S2
     - Bins scored with tables that were not loaded yet reach the first decisions after ``run`` is
       set.
     - ``run`` travels with each layer, and windows and their history are cleared while it is 0.
     - fixed in the specification and design
     - ``live_writes``
   * - S3
     - The tile cannot see a change of bin number, so two broken bins are merged.
     - The top frames the bins and sends the close marker.
     - fixed in the specification and design
     - ``framing``
   * - S4
     - Bins closed early reach the classifier faster than it can process them.
     - A two-entry queue in front of the classifier. A bin that finds it full is dropped and
       counted.
     - fixed in the specification and design
     - ``framing``
   * - S5
     - Reading out an incomplete bin sends hits left in its slot from 32 bins earlier.
     - A received-layer mask per slot. Unpaired layers are written, and missing layers read as
       zeros.
     - fixed in the specification and design
     - ``incomplete_bin``
   * - S6
     - An AXI access accepted just before a core-only reset has no defined outcome.
     - It is answered once with SLVERR and never replayed.
     - fixed in the specification and design
     - ``core_reset``

Layout findings
===============

The first placements of the tile and the top showed two more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 12 15

   * - Case
     - Failing case
     - Fix
     - Disposition
     - Covered by
   * - L1
     - With the tile chains wired straight to the west scan ports, the scan outputs of the east
       tiles missed their 445 ps functional budget by 43.3 and 35.8 ps.
     - Each tile chain is joined with 8 top flops on the way in and 8 on the way out, near the
       tile, and the joined chain goes to the port.
     - fixed in the design
     - top placement run, scan chain report of the placed top
   * - L2
     - The stitching does not keep the stages of a reset synchronizer together. In the placed top,
       chain 63 ends on the first stage of the ``axi_clk`` synchronizer, and the three stages of
       the ``core_clk`` synchronizer sit in chains 24, 30 and 31.
     - none yet
     - open
     - scan chain report of the placed top
