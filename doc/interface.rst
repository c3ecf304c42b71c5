====================
Gila-TTP interface
====================

This document gives what you see at the ports of ``ttp_top`` and of the sector tile ``ttp_tile``,
the register map, the readout packet and the outcome wherever two requests meet on one address or
resource. The function behind the ports is given in the Gila-TTP specification.

An edge is a rising edge of ``core_clk`` unless ``axi_clk`` is named. ``axi_clk`` rises together
with every other ``core_clk`` edge. Cycle 0 of bin *b* is the edge that captures its layer 15 at
the hit pins, as in the Gila-TTP specification, Pipeline. Every input of the top is registered
before use and every output is driven by a register, so an input is sampled at an edge and an
output changes just after one.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Port
     - Dir
     - Width
     - Side
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock, 0.889 ns
   * - ``axi_clk``
     - in
     - 1
     - west
     - configuration clock, 1.778 ns, edge-aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI reset, active low, asynchronous
   * - ``hit_o0_code`` to ``hit_o3_code``
     - in
     - 48 each
     - south
     - codes of octants 0 to 3, wire *w* at bits [2w+1:2w]
   * - ``hit_o4_code`` to ``hit_o7_code``
     - in
     - 48 each
     - north
     - codes of octants 4 to 7
   * - ``hit_valid``
     - in
     - 1
     - south
     - this cycle carries a layer
   * - ``hit_layer``
     - in
     - 4
     - south
     - layer number
   * - ``hit_bin``
     - in
     - 16
     - south
     - global bin number
   * - ``hodo_valid``
     - in
     - 1
     - east
     - a hodoscope word is present
   * - ``hodo_bin``
     - in
     - 16
     - east
     - bin number of the word
   * - ``hodo_word``
     - in
     - 64
     - east
     - segment bits, segments 2k and 2k+1 face sub-sector *k*
   * - ``accept_valid``
     - in
     - 1
     - east
     - one-cycle accept request, with no ready
   * - ``accept_bin``
     - in
     - 16
     - east
     - the accepted bin
   * - ``dec_valid``
     - out
     - 1
     - east
     - one-cycle decision strobe
   * - ``dec_trigger``
     - out
     - 1
     - east
     - ``score >= THRESHOLD``
   * - ``dec_score``
     - out
     - 16
     - east
     - signed score
   * - ``dec_bin``
     - out
     - 16
     - east
     - bin of the decision
   * - ``rd_valid``
     - out
     - 1
     - west
     - readout beat present
   * - ``rd_ready``
     - in
     - 1
     - west
     - receiver takes the beat
   * - ``rd_data``
     - out
     - 128
     - west
     - readout beat
   * - ``rd_last``
     - out
     - 1
     - west
     - the beat is the trailer
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - west
     - write address channel, no ``awprot``
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - west
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - west
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - west
     - read address channel, no ``arprot``
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - west
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - west
     - holds both reset synchronizers inactive
   * - ``scan_in``
     - in
     - 64
     - west
     - chain inputs: 0 to 47 for the chains that hold chain *c* of tile *t* (6t+c), 48 to 62 for
       the top's ``core_clk`` chains, 63 for the ``axi_clk`` chain
   * - ``scan_out``
     - out
     - 64
     - west
     - chain outputs, same numbering. They are 0 in the RTL and connected by scan stitching.

Port timing
-----------

Budgets count from the mean clock arrival at the registers of the level. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``hit_*``
     - ``core_clk``
     - 0, 400 ps
     -
   * - ``hodo_*``, ``accept_*``
     - ``core_clk``
     - 0, 490 ps
     -
   * - ``dec_*``
     - ``core_clk``
     -
     - 0, 445 ps
   * - ``rd_*``
     - ``core_clk``
     - 0, 355 ps
     - 0, 355 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 0, 890 ps
     - 0, 890 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``func``
     - ``core_clk``
     - 0, 445 ps
     - 0, 445 ps
   * - every port in ``shift``
     - 5.0 ns clock
     - 0, 2.0 ns
     - 0, 2.0 ns

``core_rst_n`` and ``axi_rst_n`` are asynchronous. Their paths to the first synchronizer flop are
bounded by a maximum delay and have no hold check.


Hits
====

You send the layers of a bin in order, layer 0 to 15, one per cycle with ``hit_valid`` = 1, the
same ``hit_bin`` on all of them and the codes of all eight octants together. One bin then takes
16 cycles, which is the partition's throughput. A cycle with ``hit_valid`` = 0 is ignored except
that it can carry the close marker of the previous bin. A gap keeps the open bin open. A layer
that does not follow the previous one closes the open bin early, as the Gila-TTP specification,
Framing, describes, and is counted in ``FRAMING_ERRORS``.


Hodoscope
=========

You send the word for bin *b* with ``hodo_bin`` = *b* in one cycle with ``hodo_valid`` = 1. Its
reach and use are given in the Gila-TTP specification, Collection and hodoscope gating. Bin *b* is
gated at edge 8 with the buffer as it stands after edge 7, which includes a word stored at edge 7. At the pins this gives the following
window for bins closed by rule a, 16 cycles apart.

.. list-table::
   :header-rows: 1

   * - Word for bin *b* sampled at
     - Outcome
   * - cycle -58 of bin *b* or earlier, once any bin has been gated
     - out of reach: dropped, ``HODO_DROPPED`` counts
   * - cycle -57 (the edge that loads bin b-4 into the collection register) to cycle 6
     - buffered, gates bin *b*
   * - cycle 7
     - too late, because the gates of bin *b* were registered at edge 7: the word is dropped and
       ``HODO_DROPPED`` counts it, and bin *b* is gated with every gate closed and
       ``HODO_MISSING`` counts it
   * - cycle 8 or later
     - out of reach, a bin already gated: dropped, ``HODO_DROPPED`` counts

The window is 64 cycles long, so a word can come up to three and a half bins before its own bin
closes. A second word for a bin in reach replaces the first. Before any bin has been gated since a
core reset, every word is in reach and replaces the entry with the same ``bin[1:0]``. A bin that is
gated with no matching word is counted in ``HODO_MISSING`` and all its sums are 0.


Decision
========

The decision for bin *b* appears with ``dec_valid`` = 1 for one cycle, with ``dec_trigger``,
``dec_score`` and ``dec_bin`` = *b*, set at edge 31 of bin *b*, which is 31 edges after layer 15
was sampled at the hit pins and 22 edges after the bin loads the INT8 register. The latency is
fixed for every bin closed by rule a that finds the classifier queue empty, as every bin does with
normal framing. For a bin closed by rule b, the decision is set 30 edges after the edge that
samples the layer that does not follow, provided the classifier is free. Decisions come in the
order in which bins close.

``dec_*`` are 0 in every cycle without a decision. No decision is made for a bin whose close marker
carried ``run`` = 0, for a bin that found the classifier queue full (counted in
``CLASS_DROPPED``), or while ``CTRL.run`` is 0.


Readout
=======

Accept rules
------------

``accept_valid`` and ``accept_bin`` are sampled at edge *t*. The accept for bin *b* is taken when
all of the following hold. They are checked in this order, and the first that fails names the
counter that counts the dropped accept.

.. list-table::
   :header-rows: 1

   * - Condition
     - Counter when it fails
   * - No readout is running. A readout runs from the edge after *t* of the accept that started
       it until the edge that transfers its trailer. An accept sampled at that edge is not busy.
     - ``ACCEPT_BUSY``
   * - Bins b-7 to b each have a slot whose tag equals the bin, whose written flag is set, and
       whose close marker has been sent. The marker of a bin closed by rule a is sent in cycle 1,
       so an accept sampled at cycle 0, together with layer 15, is incomplete. An accept sampled
       at the edge that sends the close marker (cycle 1 for rule a, the close time for rule b)
       finds the bin complete.
     - ``ACCEPT_INCOMPLETE``
   * - The age, *t* less the close time of bin *b*, is at most 64 edges.
     - ``ACCEPT_LATE``

The checks read the slot tags as they stand before edge *t* + 1. An accept sampled at the same edge
as the first layer of a bin that retags a slot of its window therefore still finds the old bin in
that slot. When the accept is taken, that slot's rows are sent as zeros with the overrun bit.

A taken accept counts in ``ACCEPT_TAKEN``, and its header beat is valid from edge *t* + 4. An
accept that arrives during a readout is dropped and counted in ``ACCEPT_BUSY``, and the running
packet is not disturbed. An accept right after a core reset finds no written slot and is dropped as
incomplete.

Packet
------

A packet has 386 beats: a header, 384 data beats and a trailer. ``rd_last`` is 1 on the trailer
only. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - Header
     - [15:0]
     - *b*
   * -
     - [31:16]
     - packet sequence number, 1 for the first packet after a core reset, wrapping at 65535 to 0
   * - Data, 384 beats
     - [127:0]
     - bins b-7 to b oldest first, layers 0 to 15 of each bin, three beats per layer
   * - Trailer
     - [15:0]
     - *b*
   * -
     - [16]
     - overrun: a row of this packet was read after its slot was reused
   * -
     - [24:17]
     - bit *i* set when bin b-7+i lacks any layer in its received-layer mask. The bits are taken
       when the accept is checked, at edge *t* + 1.

Data beat *k* (0 to 2) of a layer carries bits [128k+127:128k] of the 384-bit layer
{octant 7, ..., octant 0}, with octant *o* at bits [48o+47:48o]:

.. list-table::
   :header-rows: 1

   * - Beat of the layer
     - Octant bits, from bit 0 of the beat upward
   * - 0
     - octant 0 [47:0], octant 1 [47:0], octant 2 [31:0]
   * - 1
     - octant 2 [47:32], octant 3 [47:0], octant 4 [47:0], octant 5 [15:0]
   * - 2
     - octant 5 [47:16], octant 6 [47:0], octant 7 [47:0]

Layers missing from a bin's mask are sent as zeros. A row read after its slot was reused is sent as
zeros and sets the overrun bit, and ``READOUT_OVERRUNS`` counts the packet once.

Handshake
---------

A beat is transferred at an edge where ``rd_valid`` and ``rd_ready`` are both 1. While
``rd_valid`` is 1 and ``rd_ready`` is 0, ``rd_data`` and ``rd_last`` hold. ``rd_data`` has no reset
and means nothing while ``rd_valid`` is 0, so it is unknown after power-up until the first beat. With normal framing and
``rd_ready`` held at 1, the packet goes out at one beat per cycle, except that ``rd_valid`` can
fall for one cycle where a row read meets a history write, because writes have priority. With
framing errors the writer can use consecutive cycles and the gaps can be longer.

A core reset during a packet ends it without a trailer. With ``core_rst_n`` first sampled low at
edge *P*, the readout runs on through edge *P* + 3, so a beat that is valid after that edge can
still be transferred at edge *P* + 4, and ``rd_valid`` is 0 from edge *P* + 4. The next packet's
header then carries sequence number 1, by which you can tell that the previous packet was cut. An
AXI reset has no effect on the readout.

Receiver budget
---------------

The history writer never stalls, so a slow receiver can let it reuse a slot before the readout has
read it. The readout reads row by row, 64 rows of 768 bits, one row every six beats. Before each
row read it compares the slot's tag with the bin, so a slot counts as reused as soon as the first
layer of a bin 32 bins later arrives. The last row read, row 7 of bin *b* (layers 14 and 15), has
the least slack, because every older bin was reused 16 cycles earlier but is read 48 beats earlier.
With normal framing and an accept at the age limit:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge, from the close time of bin *b*
   * - Accept sampled
     - 64
   * - Header beat valid
     - 68
   * - Row 7 of bin *b* read, at full rate
     - 64 + 381 = 445
   * - First layer of bin b+32 sampled
     - 497
   * - Slot tag changed
     - 498
   * - Slack for delays of the last row read
     - 498 - 445 = 53

Each cycle of ``rd_ready`` low between the edge at which the header becomes valid and the last row
read delays the later row reads by at most one cycle. The readout reads the first rows ahead while
the header waits, so the first cycles of ``rd_ready`` low delay no row read, and after the last row
read no read is left to delay. A row read that meets a history write waits one cycle, which can
happen once at the start of the packet and once after each stretch of ``rd_ready`` low. The
receiver therefore may hold ``rd_ready`` low for **at most 26 cycles in all during one packet**, in
any pattern, or for up to 51 cycles in a single stretch. Within this budget no packet overruns.
Each cycle by which the accept is younger than 64 adds one cycle to the budget. A packet during
which ``rd_ready`` is low for 55 cycles or more in all, between the edge at which its header
becomes valid and its last row read, after an accept at the age limit, always overruns.


Configuration registers
=======================

Protocol
--------

The slave follows AXI4-Lite with 32-bit data and 16-bit byte addresses. An address whose bits [1:0]
are not 0 is unmapped. A write is accepted when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are 1,
and then ``s_axi_awready`` and ``s_axi_wready`` rise together for one ``axi_clk`` cycle. The slave
serves one access at a time. When a read and a write both wait, the write goes first if no access
has been served since the AXI reset or if the last access served was a read, and the read goes
first otherwise. ``BRESP`` and ``RRESP`` are OKAY (0) or SLVERR (2), and a read answered with
SLVERR returns 0 in ``s_axi_rdata``.

``wstrb`` applies per byte to registers and to the weight staging register, so ``CTRL``,
``SHIFT_IN``, ``SHIFT_HID`` and ``SHIFT_OUT`` change only when ``wstrb[0]`` is 1 and each byte of
``THRESHOLD`` follows its own strobe. A table entry takes bits [4:0] of byte 0 and is written only
when ``wstrb[0]`` is 1. A write with no strobe set is still answered OKAY.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``run``, [6:4] ``bank``
   * - 0x0004
     - ``SHIFT_IN``
     - RW
     - [3:0]
   * - 0x0008
     - ``SHIFT_HID``
     - RW
     - [4:0]
   * - 0x000C
     - ``SHIFT_OUT``
     - RW
     - [4:0]
   * - 0x0010
     - ``THRESHOLD``
     - RW
     - [15:0], signed
   * - 0x0014
     - ``INFO``
     - RO
     - [2:0], reads ``LAYER_GROUPS`` (6 as delivered)
   * - 0x0100
     - ``FRAMING_ERRORS``
     - RW, a write clears
     - [15:0]
   * - 0x0104
     - ``HODO_MISSING``
     - RW, a write clears
     - [15:0]
   * - 0x0108
     - ``HODO_DROPPED``
     - RW, a write clears
     - [15:0]
   * - 0x010C
     - ``CLASS_DROPPED``
     - RW, a write clears
     - [15:0]
   * - 0x0110
     - ``ACCEPT_TAKEN``
     - RW, a write clears
     - [15:0], wrapping
   * - 0x0114
     - ``ACCEPT_BUSY``
     - RW, a write clears
     - [15:0]
   * - 0x0118
     - ``ACCEPT_INCOMPLETE``
     - RW, a write clears
     - [15:0]
   * - 0x011C
     - ``ACCEPT_LATE``
     - RW, a write clears
     - [15:0]
   * - 0x0120
     - ``READOUT_OVERRUNS``
     - RW, a write clears
     - [15:0]
   * - 0x0200 + 4n
     - ``LAYER_MASKn``, n = 0 to 7 (release 1.2)
     - RW
     - [15:0], bit *L* masks layer *L* of octant *n*
   * - 0x4000 + ({tile, group, entry} << 2)
     - table entry
     - RW
     - [4:0], signed score. ``tile`` is 3 bits, ``group`` 3 bits, ``entry`` 6 bits.
   * - 0x8000 + ({bank, row, word} << 2)
     - weight row word
     - RW
     - bytes 4w to 4w+3 of the row. ``bank`` is 3 bits, ``row`` 4 bits, ``word`` 2 bits.

Every field not listed reads 0 and ignores writes. A write to ``INFO`` is ignored and answered
OKAY. The counters are 16 bits and saturate at 65535, except ``ACCEPT_TAKEN``, which wraps. A core
reset or any write clears a counter, whatever the data and strobes. A table address whose group is
``LAYER_GROUPS`` or more, and every unmapped address, are answered with SLVERR. Such a write
changes nothing and such a read returns 0. All registers and counters are 0 after a core reset.

A read returns the count as it stood before its apply edge A+1. Each counter counts its event at
the edge given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Counter
     - Counts at
   * - ``FRAMING_ERRORS``
     - the third edge after the edge that samples the layer that does not follow at the hit pins
   * - ``HODO_DROPPED``
     - the third edge after the edge that samples the word
   * - ``ACCEPT_TAKEN``
     - the third edge after the edge *t* that samples the accept
   * - ``ACCEPT_BUSY``, ``ACCEPT_INCOMPLETE``, ``ACCEPT_LATE``
     - the fourth edge after the edge *t* that samples the accept
   * - ``HODO_MISSING``
     - the third edge after the edge that loads the bin into the collection register
   * - ``CLASS_DROPPED``
     - the second edge after the edge at which the bin reaches the classifier queue
   * - ``READOUT_OVERRUNS``
     - the edge that transfers the packet's trailer, when ``rd_ready`` is held at 1 during the
       packet. Where ``rd_ready`` low leaves beats waiting ahead of the trailer, the count comes
       earlier, possibly before the trailer is valid, but never after the edge that transfers it.

The layer masks are mapped from release 1.2. In releases 1.0 and 1.1, 0x0200 to 0x021C are
unmapped and answered with SLVERR. In every release 0x0220 to 0x02FC are unmapped. ``wstrb[0]``
writes bits [7:0] of a mask and ``wstrb[1]`` bits [15:8], and bits [31:16] read 0.

Weight rows
-----------

A write to word 0, 1 or 2 of a weight row goes only to the matching word of the 128-bit staging
register, whatever its bank and row. A write to word 3 updates word 3 of the staging register and
then writes the whole staging register into the row that this write addresses, in both macros, in
the next free slot. To change a row you write its words 0, 1, 2 and 3 in that order. A weight read
reads the addressed row from the macros in a free slot and returns its word, so it does not see
words still waiting in the staging register. A core reset clears the staging register.

Timing of writes
----------------

Let A be the ``axi_clk`` edge at which the AXI side takes the transfer and loads the request
register. The core applies the access at edge A+1, and ``s_axi_bvalid`` or ``s_axi_rvalid`` rises
at the ``axi_clk`` edge A+2. A write to weight word 0, 1 or 2, and every access answered with
SLVERR, also answers at A+2. A table read answers at the ``axi_clk`` edge A+8, after its round trip
to the tile. A weight read or a write to weight word 3 answers after the slot in which the macros
were accessed, at an ``axi_clk`` edge from A+6 to A+20. The following table gives the first data
that a write affects.

.. list-table::
   :header-rows: 1

   * - Write
     - Takes effect for
   * - ``CTRL.run``
     - every layer and close marker captured at the hit pins from edge A+2, the edge that raises
       ``s_axi_bvalid``. From that edge, clearing ``run`` holds every ``dec_*`` output at 0.
   * - ``CTRL.bank``, ``SHIFT_IN``, ``SHIFT_HID``, ``SHIFT_OUT``, ``THRESHOLD``
     - every bin that enters the classifier queue from edge A+2. A bin already in the queue keeps
       its own settings.
   * - Table entry
     - every layer captured at the hit pins from edge A+3. A layer captured at A+2 or earlier uses
       the old entry.
   * - Weight row (word 3)
     - every pass that starts after the slot in which the row was written. The write waits for a
       free slot, so it never falls inside a pass, and every bin that loads the INT8 register after
       ``s_axi_bvalid`` rises uses the new row.
   * - ``LAYER_MASKn``
     - every layer captured at the hit pins from edge A+1, in tile *n* and in the edge wires of
       tiles *n*-1 and *n*+1. A layer captured at edge A or earlier uses the old mask.
   * - Counter
     - the count from edge A+1, where it is cleared.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI write and read of one register
     - They are served one after the other, in the order given under Protocol. A read served
       after the write returns the new value, one served before returns the old value.
   * - Table write while the lookup uses the entry
     - Each layer uses either the old or the new entry whole, as given under Timing of writes.
       The layers of one bin can use different values when the write lands during the bin.
   * - AXI weight access and classifier reads on the single-port macros
     - The classifier always has the macros first. The AXI access takes the first free slot, at
       most 13 cycles later, and never splits a pass.
   * - Bank switch, shift or threshold write during a pass
     - The pass finishes with the settings it captured. The write applies from the next bin that
       enters the classifier queue from edge A+2.
   * - Accept during a readout
     - Dropped and counted in ``ACCEPT_BUSY``. The running packet goes on.
   * - History write and readout read in the same cycle
     - The write goes first and the read waits for the next free cycle. A read of a slot that the
       writer has retagged in the meantime sends zeros and flags overrun.
   * - Hodoscope word for a bin already gated
     - Dropped and counted in ``HODO_DROPPED``. The gating of that bin is not changed.
   * - Two hodoscope words for one bin
     - The later word replaces the earlier one if it comes before the bin is gated.
   * - Access accepted by the AXI side just before a core reset
     - Answered exactly once with SLVERR, and never replayed after the reset. This also holds for
       an offer of ``s_axi_awready`` or ``s_axi_arready`` that completes in the cycle the reset
       begins. A table or weight write answered this way may or may not have landed, so you must
       write it again. A response that the AXI side already presents when the core reset begins
       keeps its code and data until you take it.
   * - Master reset while the AXI side offers its ready signals
     - The master drops its valids at once, and the AXI side sees the AXI reset three edges later.
       An offer that meets low valids at the edge where it would complete is no transfer. Nothing
       reaches the core, nothing is answered, and the AXI side waits for the next request.
   * - Access in the first cycle after a reset ends
     - After a core reset, with ``core_rst_n`` first sampled high at edge R, the AXI side offers
       its ready signals again from its first edge at or after R+4, and the access is served
       normally. After an AXI reset, the first access is served normally and nothing from before
       the reset is answered. A weight access cut off by the AXI reset is still completed in the
       core, which can delay the first new access only when the AXI reset lasted 4 to 7
       ``axi_clk`` cycles, shorter than its minimum. An AXI reset of fewer than 4 cycles is not
       allowed (Gila-TTP specification, Minimum lengths).
   * - Counter event and clearing write at the same edge
     - The counter restarts at 1, so the event is not lost.
   * - Mask write during a bin
     - The bin's layers captured before edge A+1 are scored with the old mask and the later ones
       with the new, so the bin's sums mix both. Framing and the readout are unchanged.
   * - Mask write and table or weight write
     - They are served one after the other. Each takes effect at its own edge under Timing of
       writes, the mask from A+1 and a table entry from A+3 of its own access.
   * - Mask write and read of the same mask
     - They are served one after the other, as for every register. A read served after the write
       returns the new value.
   * - Mask write and core reset
     - The reset clears every mask. A mask write accepted just before the reset is answered with
       SLVERR and may or may not have landed before the clear, so you must write it again.
   * - Mask write and AXI reset
     - The masks keep their values. A write cut off by the AXI reset either landed whole or not
       at all, and is not answered.


Tile ports
==========

Every tile input and output is registered inside the tile. All ports sit on the tile's
band-facing edge, with ``core_clk`` at its centre. The budgets for the tile's SDC are given in
the Gila-TTP specification, Tile port budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock, balanced by the top to the tile's insertion delay
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's tile-reset register
   * - ``hit_code``
     - in
     - 48
     - codes of the tile's octant
   * - ``hit_left``
     - in
     - 2
     - code of wire 23 of octant N-1
   * - ``hit_right``
     - in
     - 2
     - code of wire 0 of octant N+1
   * - ``hit_valid``
     - in
     - 1
     - the cycle carries a layer
   * - ``hit_close``
     - in
     - 1
     - close the open bin before this cycle's layer is added, also with ``hit_valid`` = 0
   * - ``hit_run``
     - in
     - 1
     - ``CTRL.run`` that travels with the layer or close marker
   * - ``hit_layer``
     - in
     - 4
     - layer number, used only to select the table group
   * - ``cfg_wr``
     - in
     - 1
     - write ``cfg_wdata`` into entry ``cfg_entry`` of group ``cfg_group``
   * - ``cfg_group``
     - in
     - 3
     - table group
   * - ``cfg_entry``
     - in
     - 6
     - table entry
   * - ``cfg_wdata``
     - in
     - 5
     - signed score
   * - ``cfg_rdata``
     - out
     - 5
     - registered read-back of the addressed entry, 0 for a group of ``LAYER_GROUPS`` or more
   * - ``sum_valid``
     - out
     - 1
     - one-cycle pulse, the window registers were updated by a close
   * - ``sum_window``
     - out
     - 60
     - sub-sector *s* (0 to 3) at bits [15s+14:15s], signed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 6
     - chain inputs
   * - ``scan_out``
     - out
     - 6
     - chain outputs, 0 in the RTL

The tile samples every input at edge *e*. Its logic is reset from edge *e* + 1 when ``rst_n`` is
sampled low at *e*, a write sampled at *e* is in the table after edge *e* + 1, and ``cfg_rdata``
shows the entry addressed at *e* after edge *e* + 1.
