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
     - 58% is the routed figure, the tile is sized from a growth factor times the synthesized
       area, and the first full pass corrects the factor.
     - The first routed tile grew by 1.19, not 1.25, and reached 55.1%. With the factor set to
       1.19 the tile routes at 58.1% (record: tile routing, first full pass). The layout script
       of ``make signoff`` holds it to 58% within 2 points, and the CI floorplan check holds the
       placed tile to its foreseen figure.
   * - R8
     - Tile port registers are ungated while most tile flops are gated, so a 60 ps offset of the
       gated branches moves the mean by 40 ps, near the 44 ps that sign-off allows.
     - medium
     - Port registers are budgeted at 30 ps from the mean at every corner, and the tree balances
       gated against ungated branches.
     - Routed tile: port registers -7.1 to +3.7 ps from the mean at SS. Routed top: -10.6 to
       +15.5 ps for ``core_clk`` and -4.2 to +2.6 ps for ``axi_clk`` at SS, and within 11.4 ps at
       FF (clock script of ``make signoff``, every corner and mode; records: first sign-off of
       both levels, top power grid and trunk repeaters). Sign-off's clock check passes at both
       levels.
   * - R9
     - Four history macros and the west-end logic did not fit in column 0, which would have run at
       116%, while column 3 was nearly empty. The band density was also overstated.
     - medium
     - Three history macros in each column, and area budgeted per column.
     - The routed top puts 18.1%, 47.5%, 65.6% and 37.8% of the column rows in cells, 43.1% over
       the band, with no overflow (specification, Columns; records: top clock tree and routing,
       top power grid and trunk repeaters).
   * - R10
     - A tile leakage ECO that moves clock buffers and gates to RVT adds about 50 ps of insertion
       and 22 ps at the port registers, so block-wide skew reaches 140 ps and hold fails at the tile
       inputs after the top has closed.
     - medium
     - The ECO keeps the masters of clock-tree cells, port registers, port buffers and the
       ``scan_en`` tree, found by query before any swap, and flat timing runs again after both
       ECOs.
     - The specification (Vt plan and leakage recovery) states how the cells are found and kept.
       The ECO stops on a kept cell whose master changed or a cell that moved (``make
       eco-faults``), and its sign-off configurations freeze the clock tree. In the release run
       both levels kept every listed master (825 cells in the tile, 8,870 in the top), sign-off's
       frozen check found the clock tree, placement and wiring unchanged, the tile's insertion
       delay stayed 183.9 ps at SS, block-wide skew 53.6 ps and port registers -12.3 to +12.7 ps,
       and flat timing after both ECOs passed with setup +10.6 ps and hold +3.3 ps (record:
       sign-off of both levels after the leakage ECO). Closed.

Column density
--------------

The per-column report gives the following share of each column's band rows in cells, without
fill (top placement and routing, first full pass, with the final power grid and trunk).

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
   * - Placed
     - 14.4%
     - 42.1%
     - 59.2%
     - 29.2%
   * - Routed
     - 18.1%
     - 47.5%
     - 65.6%
     - 37.8%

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
     - Each tile chain's scan output returns to the port through 16 top flops spaced along the
       way. (The first fix also put 8 top flops ahead of each tile chain. That rewired the tile
       scan inputs away from their RTL ports, which the equivalence and RTL checks reported as a
       difference, so the inputs now come straight from their ports, with a functional multicycle
       and the scan input check as its proof.)
     - fixed in the design
     - top placement run, scan chain report of the placed top
   * - L2
     - The stitching does not keep the stages of a reset synchronizer together. In the placed top,
       chain 63 ends on the first stage of the ``axi_clk`` synchronizer, and the three stages of
       the ``core_clk`` synchronizer sit in chains 24, 30 and 31.
     - The stitching follows inverters and buffers between the stages, so each synchronizer's
       stages sit in order in one chain, and no chain ends on a first stage.
     - fixed in the design
     - floorplan check item "chain ends" in CI, sign-off's crossings check (record: scan chain
       ending on a synchronizer)

Closure findings
================

The closure of both levels showed five more cases (record: closure sign-off of both levels).

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 12 15

   * - Case
     - Failing case
     - Fix
     - Disposition
     - Covered by
   * - C1
     - The top's equivalence and RTL comparison fail on the 48 tile scan inputs, which the
       stitching drives from top flops where the RTL drives them from top ports. It was first
       listed as a limit of the sign-off command, which it is not.
     - Each tile scan input keeps its port, through buffers only. In ``func`` the paths from the
       scan inputs get a second cycle, with the scan input check as the proof.
     - fixed in the design
     - sign-off's equiv and rtl checks, ``make checks-scan-inputs`` and its planted fault
   * - C2
     - A hold multicycle counted in ``core_clk`` cycles puts about 900 ps of hold buffers on
       ``scan_in[63]``, which feeds the ``axi_clk`` chain, and leaves 15 ps of setup.
     - Both multicycles count in cycles of the capturing clock (``-end``).
     - fixed in the constraints
     - sign-off's slack check
   * - C3
     - Two scan inputs meet their tile's pin with no buffer, which sign-off's port buffer item
       fails.
     - Every input port that meets anything but a buffer gets one beside its pin.
     - fixed in the flow
     - sign-off's electrical check
   * - C4
     - The router leaves one net with a loop and counts no violation.
     - The route stage tears up every net that the wiring check names and routes it again once.
     - fixed in the flow
     - the route stage's wiring check
   * - C5
     - At a 5 ps hold margin the top reads +1.1 ps of hold at FF on hit input ports, because
       detailed routes come out faster than the global-route estimate that the repair used.
     - Hold is repaired 10 ps beyond the constraints. Sign-off reads +3.5 ps.
     - mitigated, thin margin listed as open
     - sign-off's slack check, flat timing (record: top hold margin at the fast corner)

Speed grade review
==================

The plan's section on the 1.25 GHz speed grade was reviewed before the grade's design work, with
the requirements, the plan, the grade's limits and release 1.0's constraints, records and routed
path reports. The ids S1 to S3 in this table are the speed grade review's own and are not the
cases of the second review above. Each case is covered by the runs named, whose records give the
verdicts summed up in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The tile boundary budgets were kept in ps, so the tile took the whole 89 ps cut. Release
       1.0 gives the top 500 ps and the tile 362 ps of the 862 ps that a flat path keeps, and at
       800 ps the tile is left 273 ps. The tile's ``scan_en`` input to the SE pin of a table clock
       gate has +71.8 ps at 889 ps under the 500 ps input budget, already on SLVT inverters, and
       so -17.2 ps at 800 ps. Flat timing across the tile edges falls from +68.0 ps to about
       -21 ps on the same layout.
     - high
     - The split is derived again from the 773 ps that a flat path keeps at 800 ps, by direction:
       565 ps outside and 208 ps inside for inputs, 523 and 250 ps for outputs, 593 and 180 ps
       for ``sum_valid``. ``scan_en`` gets a stated relation to the SE pins (a setup multicycle
       of four ``core_clk`` cycles, hold on the launching edge) instead of a functional budget.
       The tile edge is a closure group of its own.
     - Flat timing at 800 ps of the grade's closed levels (record: sign-off of the 1.25 GHz
       grade's closed levels), sign-off of both levels of the grade
       (``signoff/ttp_tile_1250mhz.toml``, ``signoff/ttp_top_1250mhz.toml``)
     - Flat timing at 800 ps of the grade's closed levels passes, with +82.7 ps into the tiles and
       +94.5 ps on ``sum_valid``. The closed tile and the closed top, rebuilt with release 1.0's
       pins, sign off with +10.6 ps and +14.0 ps of setup at SS (record: sign-off of the 1.25 GHz
       grade's closed levels). Closed.
   * - S2
     - The plan kept release 1.0's recorded figures and also changed the RTL that made them. A
       parallel-prefix accumulator removes the tile's worst path (+46.4 ps in sign-off), the next
       paths sit 15 to 19 ps higher, and the record's tolerance is 2 % of the period (17.8 ps), so
       the 1.125 GHz build from the same checkout no longer matches its record, its cell count or
       its views.
     - medium
     - The grade's own settings (synthesis, constraints, budgets, Vt use and repair margins) are
       selected by the grade, so a 1.125 GHz build keeps release 1.0's. An RTL change needs a
       path report that the settings cannot fix. After one, both grades use the new RTL, the
       1.125 GHz grade is signed off again as release 1.1, and release 1.0 is rebuilt from its
       commit.
     - ``make signoff`` of both grades (record: release 1.1)
     - In the run of release 1.1, ``ttp_tile_leak`` and ``ttp_top_leak`` passed with their record
       compared, and the 1.125 GHz layouts rebuild bit for bit. No RTL change was needed. Closed.
   * - S3
     - The closure plan named only the adders and the multipliers. Every path of release 1.0 with
       less than 89 ps of slack fails at 800 ps. The tile's window update (+62.1 ps) and its
       score-to-partial-sum path (+71.6 ps), the top's accept check (+49.9 ps, launched 62 ps late
       across band columns) and the hodoscope pass to the gated sums (+48.3 ps) fall to -17 to
       -41 ps, and the named fixes reach none of them.
     - medium
     - Every endpoint under the period cut plus the leakage ECO's margin is taken from release
       1.0's routed reports and grouped by cause (arithmetic, control logic, clock skew between
       columns, tile edge), each group with its fix. The Vt use of each level is budgeted against
       the mix before it is spent.
     - Release 1.0's endpoints by group (record: release 1.0 setup endpoints by cause, for the
       1.25 GHz grade), the grade's closure by group (record: closure of the 1.25 GHz grade by
       group)
     - Every group closes at 800 ps with the grade's settings (record: closure of the 1.25 GHz grade
       by group). Closed.

Layer mask review
=================

The plan's section on the layer mask was reviewed before the change was designed, with the
requirements, the plan, both grades' limits and release 1.1's routed path and clock reports. The
ids M1 and M2 are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The mask select hung on the broadcast layer register. Octant 4's select would be driven
       by the feeder's one ``layer`` register, which already reaches ``hit_layer`` of tile 4
       549.5 ps after the clock. Behind its ``hit_code`` pins the tile needs 184 to 197 ps, so a
       masked code has about 125 ps at 889 ps (36 ps at 800 ps) for a 16:1 select, a fan-out to
       48 AND inputs and the AND, which take about 250 ps in LVT and 330 ps in RVT at SS.
     - high
     - One gate (a NOR2 on the code register's QN) stands between each hit input register and
       the tile pins. Each band column has its own one-hot copy of the layer register, loaded
       from ``hit_layer`` by the hit input register edge, and selects its two octants' mask bits
       from it with a short AND-OR. The plan's latency reason is corrected in the specification:
       what forbids a stage is the decision's fixed edge in the interface, not the 11-cycle
       limit.
     - Flat timing at SS with the tiles at both grades after the ECO, with the worst path into
       each tile's ``hit_code`` pins before and after (record: layer mask ECO of both grades)
     - The worst path through the hit pins of every tile keeps +158.5 ps or more at 889 ps and
       +82.1 ps or more at 800 ps in flat timing at SS, and starts at a layer copy (clean run of
       commit 3ae5d8a, record mask-eco-5). Closed in flat timing and in sign-off's timing at both
       grades.
   * - M2
     - New flops on the feeder leaves would take the hit inputs' hold below zero.
       ``hit_o6_code[7]`` to ``u_feeder.code[295]`` holds by +3.5 ps at FF in the 1.125 GHz grade.
       Sixteen mask flops on that leaf add about 8 fF, which delays its leaf buffer by 2.1 to
       5.2 ps at FF, and both modes keep the same port budgets, so both fail.
     - high
     - The mask flops of each column hang on a gated branch of their own, whose clock gate takes
       its clock through a buffer of its own beside the driver of the column's gate tree. The
       layer copies, which clock every cycle, get a new leaf that stands among them and joins
       the column's register tree on a net that feeds leaves only, where possible one whose
       leaves clock no hit input register. No sink joins a leaf that clocks a hit input register, and
       the clock arrival at every hit input register may move by at most 0.5 ps.
     - The clock arrival at every hit input register at SS and FF before and after the ECO, and
       the five worst hold paths of the top's hold record timed again, at both grades (records:
       layer mask ECO of both grades, sign-off of the working build; held routing against the
       clock arrival limit)
     - No sink joined a leaf of a hit input register, and sign-off's worst hold at FF stays on
       ``hit_o6_code[7]`` to ``u_feeder.code[295]`` at +3.10 ps (1.125 GHz); at 1.25 GHz the
       worst hold is +5.47 ps. The arrival limit of 0.5 ps is missed: the tree moves by up to
       +7.22 ps (1.125 GHz) and +16.98 ps (1.25 GHz) at SS in the clean run of commit 3ae5d8a
       (record mask-eco-5). The trunk's nets gain 0.5 to 2.3 fF of coupling from new and moved
       wires beside them, and where a column has no register tree net free of hit input
       registers, the layer copies' leaf wire hangs on a net that also feeds their leaves.
       Holding every clock wire and keeping the two tracks beside them free (record mask-eco-2)
       did not meet the limit either. Open.
