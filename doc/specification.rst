=======================
Gila-TTP specification
=======================

Gila-TTP is the track-trigger partition of the drift-chamber trigger ASIC. It takes the
two-bit hit codes of 3,072 chamber wires in eight octants, scores every wire against its two
neighbours in the same layer, and sums the scores into 32 sub-sectors with an eight-bin sliding
window. A 64-bit hodoscope word gates the sub-sectors, adjacent gated pairs form sixteen sector
sums, and a 16-12-1 INT8 perceptron makes one trigger decision per time bin. When the global
trigger accepts a bin, the partition streams the raw hits of an eight-bin window out of a 32-bin
history. The partition is built on the ASAP7 PDK and closes at 1.125 GHz at the slow corner.

The ports, the register map, the readout packet and the rules that you see at the ports are given
in the Gila-TTP interface. This document gives the function behind them and the physical design.


Design
======

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Synthesized cells
   * - Sector tile, hardened
     - ``ttp_tile``
     - ``u_tile0`` to ``u_tile7``, one layout
     - 15,375 (3,261 registers, 2,272.3 µm²) at six layer groups
   * - Top
     - ``ttp_top``
     - 1
     - 27,336 of its own (6,782 registers)

The eight tiles are identical. A tile has no number, parameter override or strap, and every
difference between octants is decoded at the top. The size of the tile is set by
``LAYER_GROUPS`` in the package ``ttp_pkg``, which accepts 2 to 6 and is 6, the largest value.
The tile is not padded to a larger size, and no function is removed from it. Its floorplan is
sized from its synthesized cell area.

Data flow
---------

Hits arrive for all octants in lockstep. One ``core_clk`` cycle carries one layer of 24 wires per
octant, and the 16 layers of a time bin follow each other, so one bin takes 16 cycles. The top
registers the hits, frames the bins, exchanges the edge wires between neighbouring octants and
drives one tile per octant. Each tile scores its 24 wires through the table of the layer's group,
sums the scores per sub-sector, accumulates the bin and keeps the sliding-window sum of each
sub-sector. The top collects the 32 window sums, gates them with the hodoscope word, adds them in
pairs into sixteen sector sums, converts these to INT8 and classifies the bin. Alongside, the top
writes every layer into the history, from which the readout engine serves accepts. An AXI4-Lite
slave on ``axi_clk`` loads the tables, the weights and the settings.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``core_clk``
     - 0.889 ns (1.125 GHz)
     - 5.0 ns
     - the trigger path, history, readout, configuration registers and the tiles
   * - ``axi_clk``
     - 1.778 ns (562.5 MHz)
     - 5.0 ns
     - the AXI protocol logic with its request and response registers

``axi_clk`` is divided from the same source upstream. Its rising edges coincide with every other
rising edge of ``core_clk``. There are no asynchronous clocks, so every path between the two
domains is an ordinary single-cycle synchronous path in both directions, and no synchronizer sits
on data. Setup is closed at SS, 0.63 V and 100 C with 5% OCV derates, and hold at SS and FF.
Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes.

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 200 MHz.


Tile function
=============

Wire index
----------

The code of wire *w* (0 to 23) is ``hit_code[2w+1:2w]``: 0 for no hit, 1 to 3 for the energy-loss
class. The table index of wire *w* is the 6-bit value {left code, own code, right code}, with the
left neighbour's code in bits [5:4]. Wire 0's left neighbour is wire 23 of octant N-1 and wire 23's
right neighbour is wire 0 of octant N+1, with octant numbers taken modulo 8. The top supplies these
two codes on ``hit_left`` and ``hit_right``.

Group select and lookup
-----------------------

Layer *L* uses table group ``floor(L * LAYER_GROUPS / 16)``. With six groups this gives:

.. list-table::
   :header-rows: 1

   * - Group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Layers
     - 0 to 2
     - 3 to 5
     - 6 and 7
     - 8 to 10
     - 11 to 13
     - 14 and 15

Each group holds 64 entries of 5-bit signed scores
(-16 to 15) in flops, 320 bits per group and 1,920 bits per tile. The tables have no reset and keep their contents over a
core reset.

Every cycle the table of one group fans out to 24 lookup multiplexers. To keep that stage short
enough for RVT cells, the group select is a stage of its own: the selected group's 320 bits are
loaded into an active-table register while the 24 indices are delayed beside it. The lookup stage
is then only a 64:1 multiplexer per wire from the active-table register into the score register.

Sub-sector sums and accumulation
--------------------------------

The 24 scores are summed into four sub-sectors of six consecutive wires, so sub-sector *s* holds
wires 6s to 6s+5 and its partial sum lies between -96 and 90. Each layer carries three flags from
the top: ``valid`` (the cycle carries a layer), ``close`` (close the open bin before this cycle's
layer is added) and ``run`` (the value of ``CTRL.run`` that travels with this layer). The
accumulate stage does the following in every cycle, for each sub-sector::

    p = (valid and run) ? partial : 0
    if close:
        if run:  window <= window + acc - hist[7];  hist <= {hist[6:0], acc}
        else:    window <= 0;  hist <= 0
        sum_valid <= 1;  acc <= p
    else:
        acc <= acc + p

``acc`` is the 12-bit signed bin sum, ``hist`` holds the eight last bin sums and ``window`` is the
15-bit signed window sum. A bin has at most 16 layers, because the top closes it at layer 15, so
``acc`` stays within -1,536 and 1,440 and ``window`` within -12,288 and 11,520. Neither can wrap.

Windows
-------

A reset clears ``acc``, ``hist`` and ``window``, so the bins before the first eight after reset
count as zero. While ``run`` is 0, every close clears the window and its history, so the bins
that closed before ``run`` was set count as zero as well. The window of a sub-sector is therefore
the sum of the last eight bins whose close carried ``run`` = 1, taken since the last reset or the
last close with ``run`` = 0, and fewer bins where there are fewer.

``sum_valid`` pulses for one cycle after every close, with or without ``run``, and
``sum_window`` then holds the four new window sums (sub-sector *s* at bits [15s+14:15s]).

Table access
------------

``cfg_wr`` writes ``cfg_wdata`` into entry ``cfg_entry`` of group ``cfg_group``. The top raises
``cfg_wr`` for one tile at a time. ``cfg_rdata`` is a registered copy of the entry that
``cfg_group`` and ``cfg_entry`` address. A group number of ``LAYER_GROUPS`` or more writes nothing
and reads 0. Every tile input and output is registered inside the tile.


Top function
============

Framing
-------

The top registers ``hit_o0_code`` to ``hit_o7_code``, ``hit_valid``, ``hit_layer`` and
``hit_bin`` in the hit input register at every ``core_clk`` edge. ``hit_bin`` is the 16-bit bin
number that the whole trigger system shares. The decision, the hodoscope buffer, the accept and the
readout all use it, so the partition keeps no bin count of its own and a core reset does not shift
the numbering.

The top alone frames bins. A bin is open from its first received layer until it closes. A valid
layer follows when a bin is open, its layer number is one more than the last received layer, and
its bin number is that of the open bin. The open bin closes by one of two rules:

a. Layer 15 was received. The close marker goes to the tiles with the next cycle, whether or not
   that cycle carries a layer.
b. A valid layer arrives that does not follow. The close marker goes with that layer, which opens
   a new bin.

A received layer 15 always closes the bin by rule a. There is no other way to close a bin, so a
gap with ``hit_valid`` low keeps the bin open however long it lasts. A valid layer that arrives
while no bin is open opens a new bin and is not an error, whatever its layer number. Every close by
rule b counts as a framing error in ``FRAMING_ERRORS``. Such a bin is still classified, and its
missing layers count as layers without hits. A repeated layer makes two bins with the same number.
Both are classified, and the history keeps the second.

The close time of a bin is the edge that captures its layer 15 in the hit input register for
rule a, and the edge that captures the layer that does not follow for rule b. The accept age is
measured from it.

``CTRL.run`` travels with the data. Each layer carries the value of ``run`` sampled at the edge
that captures it in the hit input register, and a close marker carries the value sampled at the
edge that captures the cycle it goes with.

Edge-wire exchange and tile drive
---------------------------------

From the hit input register, the feeder of octant N sends the code of its wire 23 to tile N+1 as
``hit_left`` and the code of its wire 0 to tile N-1 as ``hit_right``, octant numbers modulo 8.
Together with the octant's own codes, every tile receives ``hit_valid``, ``hit_close``,
``hit_run`` and ``hit_layer`` from the same stage, so all eight tiles work in lockstep. The tile
does no framing and uses ``hit_layer`` only to select the table group.

Layer masks
-----------

From release 1.2 the top holds a layer mask for each octant, so that a run can go on with one
noisy layer of one octant taken out of the scoring. ``LAYER_MASK0`` to ``LAYER_MASK7`` are 16 bits
each, and bit *L* of ``LAYER_MASKn`` masks layer *L* of octant *n*. The 24 codes of a masked layer
reach tile *n* as 0 (no hit), and the edge wires of that layer reach tiles *n*-1 and *n*+1 as 0
too, octant numbers modulo 8. Every other code of the layer, and every layer of the other octants,
is scored as before.

The mask acts only on the codes that the feeder drives into the tiles. The history and the readout
keep the raw codes, so a masked layer can still be read out. Framing, layer numbers,
``hit_valid``, ``hit_close``, ``hit_run``, the counters and the timing of every port stay as in
release 1.1. With every mask at 0 the partition works exactly as release 1.1. The masks add no
pipeline stage. The sums take 8 of the 11 cycles that the latency limit allows, but the edge of
each decision is fixed in the Gila-TTP interface, which chip integration uses, and a stage would
move it.

Each band column keeps its own copy of the layer register, which the hit input register edge
loads with ``hit_layer``. Behind that edge the column selects each of its two octants' mask bit by
the copy, and one gate clears the masked codes on their way from the hit input register to the
tile pins. A layer is scored with the masks as they stand in the cycle after the edge that captures
it, so a write applied at edge A+1 (Gila-TTP interface, Timing of writes) takes effect for the
layer captured at the hit pins at edge A+1 and every later one. The layers of a bin that are
captured before that edge are scored with the old mask and the later ones with the new, so a write
while ``run`` is 1 can split a bin in this way. Its framing, close and decision are not otherwise
affected. To change masks without splitting a bin, write them with ``run`` at 0 or between bins.

A core reset clears every mask, and the first layer captured after the reset ends is scored
without a mask. An AXI reset keeps the masks.

Collection and hodoscope gating
-------------------------------

When the tiles raise ``sum_valid``, the collection register next to the classifier takes the 32
window sums. Sub-sector *k* = 4 × octant + *s* (0 to 31) passes when bit 2k or bit 2k+1 of the
bin's hodoscope word is set, and is 0 otherwise.

Hodoscope words wait in a buffer of four entries, indexed by bits [1:0] of the bin number. Each
entry holds a valid flag, a 16-bit tag and the 64-bit word. Let G be the bin number of the last bin
that was gated since reset, where a bin counts as gated from the cycle after the edge that loads it
into the collection register. A
word for bin *h* is in reach when no bin was gated yet since reset, or when
1 ≤ (*h* - G) mod 65536 ≤ 4. A word in reach is written into entry ``h[1:0]`` and replaces
what was there. A word out of reach, which includes a word for a bin already gated, is dropped and
counted in ``HODO_DROPPED``.

Bin *b* is gated with entry ``b[1:0]`` as it stands after the edge that loads the bin into the
collection register, so a word stored at that edge still counts. The sub-sector gates are
registered at that edge and applied at the next one, which loads the gated sums. If the entry is
valid and its tag is *b*, its word gates the bin and the entry is invalidated. Otherwise
every gate of the bin is closed, all its sums are 0 and ``HODO_MISSING`` counts the bin. The
arrival window that follows from this is given in the Gila-TTP interface, Hodoscope. Like every
counter, ``HODO_MISSING`` counts whether or not ``run`` is 1.

Sector sums and INT8 conversion
-------------------------------

Sector *j* (0 to 15) is the sum of the gated sub-sectors 2j and 2j+1, a 16-bit signed value, so
each octant forms sectors 2 × octant and 2 × octant + 1. Each sector sum becomes the classifier
input ``x_j = sat8(sector_j >>> SHIFT_IN)``, where ``>>>`` is the arithmetic right shift and
``sat8`` saturates to -128 and 127.


Pipeline
========

Cycle 0 is the ``core_clk`` edge that captures layer 15 of bin *b* in the hit input register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at that edge
     - Level
   * - 0
     - hit input register (layer 15)
     - top
   * - 1
     - tile input register (layer 15)
     - tile
   * - 2
     - active-table register and delayed indices (layer 15), tile input register (close marker)
     - tile
   * - 3
     - score register
     - tile
   * - 4
     - sub-sector partial sums
     - tile
   * - 5
     - bin accumulator, now including layer 15
     - tile
   * - 6
     - window registers (close marker), ``sum_valid``, tile output
     - tile
   * - 7
     - collection register, sub-sector gates from the hodoscope buffer
     - top
   * - 8
     - gated sector sums
     - top
   * - 9
     - INT8 classifier input register, with the settings of the pass
     - top

For a bin closed by rule b, the close marker reaches the tile input register one edge after the
capture of the layer that does not follow, so the bin loads the INT8 register 8 edges after that
capture.

The requirement allows at most 11 cycles from cycle 0 to the gated sums at the classifier. The
design uses 8, which leaves room for two repeater stages if placement needs them on the long
wires between the tiles and the classifier. A stage added there moves every later row of the
table, and the decision latency, by one cycle.


Classifier
==========

Arithmetic
----------

The perceptron has 16 inputs, 12 hidden units and one output, with INT8 weights ``W1[k][j]``
(*k* 0 to 11, *j* 0 to 15) and ``W2[k]`` and no biases::

    a_k   = sum_j W1[k][j] * x_j                  24-bit accumulator
    h_k   = sat8(max(a_k, 0) >>> SHIFT_HID)       0 to 127
    o     = sum_k W2[k] * h_k                     24-bit accumulator
    score = sat16(o >>> SHIFT_OUT)
    trigger = (score >= THRESHOLD)                signed comparison

``sat16`` saturates to -32,768 and 32,767. The largest magnitudes are 262,144 for ``a_k`` and
195,072 for ``o``, so neither accumulator can overflow, and any accumulator of 20 bits or more
gives the same result. Rounding is the arithmetic shift toward minus infinity followed by
saturation, bit-exact to the reference model.

Weight layout
-------------

Row *r* of bank *n* is 16 bytes. Bytes 0 to 7 sit in weight macro A and bytes 8 to 15 in weight
macro B, both at address {n[2:0], r[3:0]}, and byte *i* of a macro word is at bits [8i+7:8i].
Rows 0 to 11 hold ``W1[r][0..15]`` and bytes 0 to 11 of row 12 hold ``W2[0..11]``. Bytes 12 to 15
of row 12 and rows 13 to 15 are not used by the classifier, but can be written and read. There are
eight banks, and ``CTRL.bank`` selects the one in use.

Schedule
--------

The classifier shares 16 INT8 multipliers between the hidden rows and the output row. A pass reads
one row per cycle from both macros, 13 rows in 13 consecutive cycles: the 12 hidden rows, then the
output row. Passes start at least 16 cycles apart, so every 16-cycle window leaves at least three
cycles in which the macros are free. AXI weight accesses use only those cycles, so an access waits
at most 13 cycles for its slot. The macros are single-port, and their read data is captured by a
register at the edge after the read. The weight port from the configuration registers is
registered beside the macros, so an AXI access reaches them one cycle after the core takes it.
A hidden row goes through the multipliers, two adder stages and the ReLU, shift and saturation.
The multiplier operands are registered one cycle ahead, x for a hidden row and the hidden units
for the output row. The output row is held until the last hidden unit is known and then uses the
same multipliers.

.. list-table::
   :header-rows: 1

   * - Edge, in cycles of bin *b*
     - Event
   * - 9
     - bin loads the INT8 register (the head of the queue)
   * - 10
     - pass starts, pass cycle 0
   * - 11 + *r*
     - row *r* (0 to 12) read from the macros
   * - 16 + *r*
     - hidden unit ``h_r`` (0 to 11) written
   * - 24
     - queue entry released, pass settings for the output kept
   * - 27
     - hidden units loaded into the multiplier operands
   * - 28, 29, 30
     - output products, partial sums, ``o``
   * - 31
     - decision register

The next pass can start at edge 26, while the output row of this one is still in the adders, so the
schedule holds one bin every 16 cycles.

Queue
-----

The INT8 register is the head of a queue of two entries. An entry holds the 16 inputs and the
settings of the pass: the bank, ``SHIFT_HID``, ``SHIFT_OUT``, ``THRESHOLD``, the bin number and
the ``run`` bit of the bin's close marker. An entry stays at the head until its pass has read all
13 rows, so the second entry holds at most one waiting bin. A bin that finds both entries full is
dropped and counted in ``CLASS_DROPPED``, and no decision is made for it. A bin that arrives at
the edge that releases the head entry takes the freed place. With normal framing, bins arrive 16
cycles apart, so the queue never holds more than one entry and the decision latency is fixed. Bins
closed by rule b, bins of a lone layer 15 and the bins behind them can arrive faster than the
classifier works.

Settings per pass
-----------------

The bank, ``SHIFT_HID``, ``SHIFT_OUT`` and ``THRESHOLD`` are sampled when the bin enters the
classifier queue, also when it enters the second entry and waits there, and ``SHIFT_IN`` is applied
in the conversion on its way in. One bin is therefore always classified with one set of settings,
however the registers change while it waits or during its pass. A write takes effect from the first
bin that enters the queue at an edge after the core applied the write.

Decision
--------

``dec_valid`` pulses for one cycle with ``dec_trigger``, ``dec_score`` and ``dec_bin`` for each
classified bin whose close marker carried ``run`` = 1, and only while ``CTRL.run`` is 1. In every
other cycle all ``dec_*`` outputs are 0, so tables that have not been loaded never reach a control
output. The decision latency is given in the Gila-TTP interface, Decision.


History and readout
===================

Organization
------------

The history holds 32 bins in twelve 256x64 macros. The address of a layer pair is
{bin[4:0], layer[3:1]}, so each bin has eight rows. A row is 768 bits wide,
{odd layer, even layer}, and each layer is {octant 7, ..., octant 0} with octant *o* at bits
[48o+47:48o]. The three macros of band column *c* hold octants *c* and 7-c of both layers, which is
exactly 192 bits.

Each of the 32 slots (slot *s* holds the bins with ``bin[4:0]`` = *s*) keeps a 16-bit tag, a
written flag and a 16-bit received-layer mask. The first received layer of a bin sets the slot's
tag and its written flag, and restarts the mask with only that layer. Every later layer of the bin
sets its own bit.

Writes
------

Every received layer is written. A layer pair is written when its odd layer arrives. An even layer
whose odd partner does not follow is written alone, and an odd layer without its even partner is
written alone. A layer written alone is copied into both halves of its row, and the mask keeps the
copy from being read. With normal framing there is at most one write every other cycle. Framing
errors can cause writes in consecutive cycles. Writes never stall and have priority over reads, and
the readout uses the free cycles. When you read out a bin, layers missing from its mask read as
zeros, so no hits of an older bin that used the slot can appear.

Accept and readout
------------------

An accept names a bin *b* and asks for bins b-7 to b. It is taken only when no readout is running,
when all eight bins are in the history, and when it arrives at most 64 cycles after bin *b* closed.
The packet then carries bins b-7 to b, oldest first, layer by layer, as three 128-bit beats per
layer. The exact rules, the packet format and the receiver's budget for ``rd_ready`` are given in
the Gila-TTP interface, Readout.

Overrun is found by the slot tags, not by bin distance. Before a row is read, its slot's tag is
compared with the bin being read. If the tag has changed, the writer has started to reuse the
slot, the row's beats go out as zeros and the overrun flag of the packet is set.


Configuration
=============

All configuration registers, the counters, the table bus and the weight port are in the core
domain. The ``axi_clk`` domain holds only the AXI4-Lite protocol logic, one request register and
one response register. A request crosses to the core as a level held until the core answers with
a level acknowledge, in a four-phase handshake. The handshake does not depend on the phase of
``axi_clk`` when a reset ends.

The core applies a register write at the first ``core_clk`` edge after the ``axi_clk`` edge that
loaded the request, and sets the acknowledge at that edge. The write response follows at the next
``axi_clk`` edge. How the write then reaches the data path is as follows.

.. list-table::
   :header-rows: 1

   * - Target
     - Path after the apply edge
   * - ``CTRL``, ``SHIFT_*``, ``THRESHOLD``
     - Register written at the apply edge. ``run`` is sampled by the hit input register, the other
       settings by the INT8 register.
   * - Table entry
     - Broadcast bus: top register at the apply edge, column repeater register, tile input
       register, table flop. The top enables the tile that the address names.
   * - Weight row
     - Words 0 to 2 go to a 128-bit staging register. A write to word 3 merges the staging
       register with it and writes the whole row into both macros in the next free slot.

Table reads return the tile's registered read-back through a return register in each column, with a
fixed latency. Weight reads read the row in a free slot and return the addressed word. The register
map and the exact timing of each write against the data path are given in the Gila-TTP interface,
Configuration registers.


Resets
======

Synchronizers
-------------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each is synchronized
in its own domain by ``ttp_reset_sync``, three plain flops in series with the pin on the D input
of the first. An AXI reset therefore reaches the AXI domain three ``axi_clk`` edges after the pin,
for assertion and release alike. The top's core logic takes the synchronized core reset through one
more register, so a core reset reaches it four edges after the pin. The same register gives the AXI
side its view of the core reset. With the pin first sampled low at edge P, the top's core logic is
reset from edge P+4. With the pin first sampled high at edge R, the first hit, hodoscope and accept
inputs that it takes are those sampled at R+4, and the AXI side offers its ready signals again from
its first edge at or after R+4. Every register behind a synchronizer is reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. With ``test_mode`` = 1 the synchronizer output is held inactive, so a
scan capture does not depend on the pins.

The top sends the tiles a registered copy of the synchronized core reset, and each tile registers
it once more, so a tile is reset from edge P+5 and leaves reset one cycle after the top's logic.
Every clock gate in front of registers with a reset has the reset ORed into its enable, so those
registers are reset without a write and lose whatever a scan shift left in them.

Each reset alone
----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - Core reset
     - the trigger path in the top and the tiles, the framing, the slot tags, written flags and
       masks, the readout, the hodoscope buffer, the classifier queue, ``CTRL``, ``SHIFT_IN``,
       ``SHIFT_HID``, ``SHIFT_OUT``, ``THRESHOLD``, the counters, the weight staging register
       and the core half of the crossing
     - the tables in the tiles, the weights in the macros, the history macros' contents and the
       AXI protocol logic
   * - AXI reset
     - the AXI protocol logic, the request and response registers and the AXI half of the
       crossing. The core half sees the synchronized AXI reset and drops any request or response
       in flight. A weight access that the core has already passed to the classifier is completed
       and its result is discarded.
     - everything in the core domain. The trigger keeps running with its configuration.

While the top's core logic is in reset, the AXI side makes no new offer on
``s_axi_awready``, ``s_axi_wready`` or ``s_axi_arready``, so no transfer is taken for logic in
reset. An access that the AXI side accepted before the core reset began and had not yet answered,
or an offer that completes in the cycle the reset begins, is answered once with SLVERR and is
never replayed. After a core reset ``run`` is 0, so any bin in progress when the reset ends is
scored as zero and makes no decision.

An AXI reset of the master drops its valids at once, while the AXI side enters reset three edges
later. An offer completes only at an edge where the valids it answers are still 1. One that meets
low valids is no transfer: the AXI side returns to idle, passes nothing to the core and answers
nothing.

Minimum lengths
---------------

A reset pin must stay low long enough to clear every register, pipeline and handshake behind it.
The length of the synchronized reset equals the number of edges at which the pin is sampled low,
within one edge at each end when a sample is metastable. Each register stage that follows, such as
the top's core reset register, the top's tile-reset register and the tile's own reset register,
delays the reset by one edge but does not shorten it.

The core reset must cover the following, counted in ``core_clk`` cycles of the synchronized reset:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
     - Reason
   * - Synchronizer
     - 1
     - The first or the last sample of the pin can resolve either way.
   * - Tile-reset register and tile reset register
     - 0
     - They delay the tile's reset by two edges after the synchronizer, and the top's core reset
       register delays the top's logic by one. The tile leaves reset one cycle after the top's
       logic, while ``run`` is still 0.
   * - Tile pipeline
     - 2
     - The first edge clears the layer flags. The partial-sum register has no reset and is
       refilled from the cleared flags at that edge, so the accumulator needs a second edge.
   * - Clock-gate latch
     - 0
     - The latch passes the enable, with the reset ORed in, during the low phase before the edge,
       so a gated register is reset at the same edge as a plain one.
   * - Crossing handshake
     - 2
     - The AXI side must see the reset at one of its own edges, which come every other
       ``core_clk`` edge, to cancel its request with SLVERR. Otherwise the core half, freshly
       reset, would find the request still raised and replay it.
   * - Weight slot wait
     - 0
     - The core reset clears the weight port and the slot logic together, so no access is waited
       for.

These items run in parallel, so the core reset needs 1 + max(2, 2) = 3 cycles. The specified
minimum is **32 core_clk cycles (16 axi_clk cycles)** of ``core_rst_n`` low, well above that
need, and it is the length at which the testbench applies the core reset.

The crossing itself needs little of the AXI reset. The AXI side clears at one of its edges and the
core half sees the synchronized AXI reset at the next ``core_clk`` edge, so one ``axi_clk`` cycle
and one more for the synchronizer clear both halves. A weight access that the core half had
already passed to the classifier, however, is completed before the core half takes another
request, because the weight port is a level held until the access is done. Its minimum length is
set so that this wait is over before the AXI side can present its first new request:

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_clk`` edges
   * - Weight access taken by the core at the edge the AXI reset is asserted
     - 0
   * - Weight port register at the classifier
     - 1
   * - Wait for a free slot
     - 13
   * - Macro access and completion pulse
     - 2
   * - Core half back to idle
     - 1
   * - AXI side after release: offer, handshake and request seen by the core
     - 5 after release

With a synchronized AXI reset of N ``axi_clk`` cycles, the first new request reaches the core at
edge 2N + 5, which must come after edge 17, so N ≥ 7. One more cycle covers the synchronizer, so
the specified minimum is **8 axi_clk cycles (16 core_clk cycles)** of ``axi_rst_n`` low. An AXI
reset of 4 to 7 ``axi_clk`` cycles is still safe, because the core half holds the first new request
until the old access is done, but that request then waits up to 17 cycles longer. One of fewer than
4 cycles is not allowed, because the master would leave reset before the AXI side enters it. The AXI
side can then answer an access that the master has dropped, or take a request presented just after
the master's reset and lose it unanswered when its own reset begins.

Both resets may be asserted together, each for at least its own minimum, from any start state. The
order in which they end is free.


Floorplan
=========

Tile outline
------------

Utilization is counted on the routed tile: standard cells and taps, without fill or decap, over
the core area. The tile is sized from its synthesized cell area, grown by 1.19 for scan flops, the
clock tree and repair, at 58% routed utilization. The plan's first factor of 1.25 was corrected
to 1.19 from the first routed tile, which reached 2,707 µm² of cells and 55.1% on the outline
that 1.25 gave.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cell area (15,375 cells)
     - 2,272.3 µm²
   * - Routed cell area (× 1.19)
     - 2,704.0 µm²
   * - Taps (731)
     - 21.3 µm²
   * - Core area at 58% routed utilization
     - 4,699 µm²
   * - Core from the width rule below, rounded up to whole rows and sites
     - 84.024 × 56.160 µm (208 rows of 0.270 µm), 4,718.8 µm²
   * - Outline, with 0.54 µm margins and 1.08 µm on the pin edge
     - 85.104 × 57.780 µm (4,917.3 µm²)
   * - Routed utilization foreseen
     - 57.8%
   * - Placed utilization, cells and taps (first full pass)
     - 56.0%
   * - Routed utilization, cells and taps (first full pass)
     - 58.1% (2,742.8 µm²)

The routed tile is held to 58% within 2 points either way. The window leaves room for the buffers
that later repair and the leakage ECO may add, and it still catches an outline that is a row or
a column of sites off.

The width rule keeps the die at 2:1. With tiles 2 µm inside the die edges and 12 µm channels, the
die is 4 × *w* + 40 µm wide and 2 × *h* + *band* + 4 µm high, so a 2:1 die needs
*w* = *h* + *band* / 2 - 8 µm. The tile's floorplan applies the rule to its core with a band of
72 µm. The top then derives the band from the tile, as given below.

The band is higher than the 60 µm that the macros alone would need, because the top's synthesized
logic and taps take about 4,500 µm², about 75% of the rows of a 60 µm band. The tile is therefore
wider than tall. The outline above is the one frozen into the limits at RTL freeze.

Die, band and channels
----------------------

The top places the tiles on a pitch of the tile width plus 12 µm, and the west tile edge 2 µm
inside the die. The die width follows from four tiles, three channels and the two edge margins,
the die height is half of it, and the band is what is left between the two tile rows. Column 3
needs 1.44 µm more than its tiles give to hold the two weight macros beside its history macros,
so the die is widened by that much and the band grows with the height.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Band height
     - 71.384 µm (255 rows): the 42.0 µm history macro centred in it, with its halo and rows along
       each tile edge for the logic that drives and receives the tile ports
   * - Channels between tiles
     - 12.000 µm, plain, with no rows and no cells
   * - Tile to die edge
     - 2 µm at the south and north edges
   * - Die
     - 381.888 × 190.944 µm (72,918 µm²), 2:1

The die must stay at 2:1 to within 1 nm of width, because the floorplan sets its height to half
its width and only rounding to the manufacturing grid can part them.

The south row holds tiles 0, 1, 2 and 3 from west to east, placed R0. The north row holds tiles 7,
6, 5 and 4 from west to east, placed MX. Every tile's pins therefore face the band, and the octant
ring closes at each end of the die (tile 3 beside tile 4 in the east, tile 7 beside tile 0 in the
west), so every edge-wire exchange stays within one column or between neighbouring columns.

Columns
-------

The band is split into four columns under the tile pairs (0, 7), (1, 6), (2, 5) and (3, 4), with
their boundaries on the centre lines of the channels. Each column holds the feeders of its two
octants and the three history macros that store those octants. The table gives the band rows of
each column and the cell area, without fill, that the routed top puts there (first full pass).

.. list-table::
   :header-rows: 1

   * - Column
     - x (µm)
     - Contents besides feeders and history macros
     - Rows (µm²)
     - Placed cells (µm²)
     - Routed cells (µm²)
   * - 0
     - 0 to 93.120
     - AXI slave, configuration registers and counters, readout engine and output buffer, reset
       synchronizers
     - 3,885
     - 559 (14.4%)
     - 704 (18.1%)
   * - 1
     - 93.120 to 190.224
     - slot tags, written flags and masks, history write control
     - 4,233
     - 1,783 (42.1%)
     - 2,010 (47.5%)
   * - 2
     - 190.224 to 287.328
     - none
     - 4,235
     - 2,506 (59.2%)
     - 2,778 (65.6%)
   * - 3
     - 287.328 to 381.888
     - two weight macros, collection register, hodoscope buffer, gating, INT8 conversion,
       classifier, decision and accept registers
     - 3,106
     - 908 (29.2%)
     - 1,175 (37.8%)

Rows are the column's band rows left after the macros and their halos. The placement has no
regions, so the classifier spreads west into column 2, and the configuration slave and readout
engine are drawn toward the die centre, which leaves column 0 nearly empty. The whole band takes
43.1% of its rows routed (37.2% placed), below the 58% of the tile. Column 2 is the densest at
65.6% routed, and it routed with no overflow and no router violation. The clock tree and repair
added 16% to the band's placed cell area.

Macros
------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (µm)
     - Count
     - Wrapper
   * - History
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - 12
     - ``ttp_sram_256x64``
   * - Weights
     - ``fakeram7_128x64``
     - 16.72 × 21.6
     - 2
     - ``ttp_sram_128x64``

Both macros are single-port, with their signal and supply pins on M4 along one vertical edge (the
left edge in R0). They are placed R0 or MY only, so the pins always face east or west. In each
column two history macros face each other across one shared 12 µm pin channel (the west one MY,
the east one R0), and the third sits back to back with one of them, with its pins toward the column's logic. History
macros are centred in the band height. In column 3 the two weight macros are stacked (43.2 µm) and
face the classifier. The timing views of both macros are typical only, so every figure that rests
on them in this document is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
   * - Hits of octants 0 to 3, ``hit_valid``, ``hit_layer``, ``hit_bin``
     - south, each octant in line with its tile
   * - Hits of octants 4 to 7
     - north, each octant in line with its tile
   * - Hodoscope, accept and decision
     - east
   * - Readout, AXI4-Lite, resets and test ports
     - west
   * - ``core_clk``, ``axi_clk``
     - middle of the west edge

The hit wires of an octant reach the band over their tile on M7, unbuffered, about 61 µm. Tile
pins sit on the tile's band-facing edge, with ``core_clk`` at its centre.

Tile port budgets
-----------------

Every tile input is driven by a top register in the band and every tile output is received by one,
so only register-to-port and port-to-register paths cross the tile boundary. Of the 862 ps that
remain of the cycle after uncertainty, 500 ps are given to the top on both sides and 362 ps to the
tile. The tile needs little, because its port registers sit next to its pins. The tile's SDC takes
these delays against the mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Delay outside the tile (max, min)
     - Left inside the tile
   * - Inputs, including ``rst_n`` and the scan inputs
     - 500 ps, 0 ps
     - 362 ps from pin to input register
   * - Outputs, including the scan outputs
     - 500 ps, 0 ps
     - 362 ps from output register to pin

On the input side the top needs its register's clock-to-output at SS, the 30 ps by which that
register may clock after the mean, and the wire to the tile pin. The longest input wires are the
edge wires from the feeder of the neighbouring column, up to about 150 µm. On the output side the
top needs the wire, the setup of the receiving register and its own 30 ps offset. The table
read-back goes to a return register in the tile's own column, but the window sums run from tiles 0
and 7 to the collection register in column 3, up to about 340 µm with repeaters.
Both minimums are 0 because a top register clocks at most 30 ps before the mean, and its
clock-to-output and wire at FF are longer than that. Flat timing of the routed
levels confirms the split (record: top sign-off with the final power grid): the worst path into a
tile has 117.3 ps of setup slack at SS and the worst out of one (``sum_valid`` of tile 3 to the
window gate in column 3) 104.2 ps, and hold into and out of the tiles keeps 57.7 and 33.9 ps at
FF, so the window sums need no repeater register.


Clocking
========

``core_clk`` enters in the middle of the west edge and runs in a balanced trunk along the band to
the centre of the die, 193.5 µm. An H-tree then takes it to branch points at x = 94.8 µm and
x = 292.2 µm, and from there to the centres of the four columns (x = 47.4, 144.1, 242.9 and
339.6 µm). Every column tap is therefore 339.6 µm of wire from the pin. From each tap, one branch
goes to each of the two tile clock pins (about 35 µm away) and one feeds the column's own tree, which
also drives the macro clock pins. The top delays each tile branch so that the tile pin receives the
clock earlier by the tile's own insertion delay, as given by the tile's timing model. ``axi_clk``
feeds only the west end, and its root is delayed so that its registers lie within the block skew
of the ``core_clk`` registers they exchange data with.

.. list-table::
   :header-rows: 1

   * - Budget at the slow corner
     - Target
     - Limit
   * - Pin to column tap
     - 200 ps
     -
   * - Tile clock pin to tile flops
     - 200 ps
     -
   * - Pin to any flop or macro clock pin
     - 450 ps
     - 595 ps
   * - Skew within a tile
     - 60 ps
     - 80 ps
   * - Skew block-wide, both clocks
     - 90 ps
     - 100 ps
   * - Port registers from their level's mean arrival, every corner
     - 30 ps
     - 44 ps (5% of the period)
   * - Clock-pin slew at TT
     - 50 ps
     - 60 ps

Most tile flops sit behind clock gates, and the tile's port registers do not. The tree must
balance the gated branches against the ungated ones, or the mean moves away from the port
registers. The clock script measures the port registers' offset from the mean at every corner.

Tile tree
---------

The tile's tree is built by the tree builder from LVT buffers (``BUFx4`` to ``BUFx12f``, a
``BUFx16f`` root) on M5 wiring, with its skew bounded to 40 ps so that the gated branches are
balanced against the port registers. LVT is kept in the tree because the leakage ECO keeps the
tree's masters. ``scan_en`` gets a buffer tree of its own, with at most 64 loads a buffer.

Top tree
--------

The trunk and the H-tree are built by script: their buffers are placed on the band's centre line,
the trunk and H-tree nets are routed on M6 and M7 at double width and spacing, and each column tap
drives four branches: one for each of its two tiles, an ungated register root, and a root for the
column's copies of the clock gates. A clock gate whose registers lie in several columns is copied
into each of them with the same enable. The tree builder builds only below the column roots, the
gate copies and ``axi_clk``. The SRAM clock pins are taken off before the tree is built and are
then hung on the register tree, each behind a buffer of its own.

The branches are then balanced at the slow corner with delay buffers. Each tile branch is delayed
so that the tile's pin receives the clock earlier than the top's registers by the tile's insertion
delay from its timing model, and the ``axi_clk`` root gets about 250 ps, so that the AXI registers
clock with the ``core_clk`` registers they exchange data with.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner (first full pass)
     - Tile
     - Top
   * - Pin to column tap
     -
     - 239 to 241 ps
   * - Clock pin to registers (min, mean, max)
     - 153, 161, 166 ps
     - 438, 454, 471 ps (top registers), 460 to 475 ps (SRAM clock pins)
   * - Latest arrival at a register or memory, from the level's pin
     - 184 ps
     - 509 ps
   * - Skew between registers, flat
     - 12.9 ps
     - 45.9 ps (top registers, memories and tile registers)
   * - Port registers from the mean
     - -7.1 to +3.7 ps
     - -10.6 to +15.5 ps (``core_clk``), -4.2 to +2.6 ps (``axi_clk``)
   * - Slew at TT, every pin of the tree
     - 39.8 ps
     - 51.1 ps

The figures are the flow's own on extracted wiring, and the clock script's for the latest
arrival, the skew and the slew (record: top power grid and trunk repeaters). The trunk and the
H-tree carry a repeater at least every 80 µm. With repeaters 150 µm apart, the 95 µm wires from
the die centre to the half nodes had none, and their ends reached 66.6 ps of slew at TT. The
repeaters cost the 200 ps tap target and the 450 ps insertion target, and keep every limit. The clock script and sign-off measure them
again on the final layout at every corner and mode, and the run records give their results.


Power grid and IR drop
======================

The top's supply mesh runs on M8 and M9 over the whole die, and its M9 straps are the block's
supply pins. Tiles have M1 rails and M5 and M6 straps and bring their supply pins out on M6. M7
straps of 0.544 µm on a 10 µm pitch, over the band and over each tile, join M6 to M8, so that
every layer from M6 up is joined only to the next. A via stack from M6 straight to M9 leaves M7
landings wider than M7's 0.64 µm limit and V6 cuts closer than 45 nm. V6 arrays are drawn at a
cut pitch of 0.078 µm and the V7 and V8 arrays at 0.114 µm. The M7 straps take about a tenth of
the M7 tracks over a tile. The macros' supply pins on M4 are crossed by the
M5 straps of a macro grid.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add: 1.0%
(6.3 mV) for the tile and 2.0% (12.6 mV) for the top. The top's IR check must count the current of
the eight tiles. The tile's timing model carries no power, so the top's configuration gives each
tile the power of the tile's own routed run, 2.08 mW (2.97 mA at 0.7 V). The memories count twice.
The kit's Liberty gives each memory's clock pin 1.345 pJ on each edge and 128.9 µW of leakage,
3.16 mW at 1.125 GHz for either size, and the limits add 3 mW for each 256x64 macro and 2 mW for
each 128x64 macro on top of it. The M8 and M9 mesh was sized from the estimate below, before any
routed figure existed.

.. list-table::
   :header-rows: 1

   * - Consumer
     - Plan (estimate)
     - Counted at sign-off
   * - Eight tiles
     - 8 × 5 mW
     - 8 × 2.08 mW
   * - Top logic, clock network included
     - 10 mW
     - 7.9 mW
   * - Twelve history macros
     - 36 mW
     - 73.9 mW (37.9 mW Liberty, 36 mW added)
   * - Two weight macros
     - 4 mW
     - 10.3 mW (6.3 mW Liberty, 4 mW added)
   * - Total
     - 90 mW, 143 mA at 0.63 V
     - 108.7 mW, 155 mA at 0.7 V

The counted figures come from the bench's workload run at TT, 0.7 V and 1.125 GHz (record: power
of the top by part). The memories' 84.2 mW holds both the Liberty figure and the estimate, so it is
an estimate and on the safe side. On that load the first grid, with stacks from M6 straight to M9,
dropped 2.03% (VDD) and 2.39% (VSS) at a weight memory, and the grid described above drops 1.62%
and 1.80% (record: top power grid and trunk repeaters), and 1.80% on the worst rail with every
tile's current counted (record: closure sign-off of both levels). The mesh sized for 90 mW holds
the counted 108.7 mW, of which 40 mW counts the memories a second time.


Vt plan and leakage recovery
============================

The partition is implemented with RVT and LVT cells, and SLVT is used only where timing repair
needs it. Each level (the tile and the top) must end with at most 25% SLVT cells and at least 35%
RVT cells. The lookup multiplexers are most of the tile's cells, which is why the group select has
its own stage: their stage must close with RVT.

After closure, a leakage ECO on each level's routed database swaps cells that have slack to a
higher Vt until that level meets the mix. The ECO keeps the masters of the clock-tree cells and of
the tile's port registers, so the tile's timing model and insertion delay, to which the top was
balanced, do not move. Each level then signs off again with the same limits and reports its TT
leakage before and after. Flat timing is run again after both ECOs.

The ECO finds what it must keep by query on the routed database, before any swap:

- every cell of the clock network, traced from ``core_clk`` and ``axi_clk`` through buffers,
  inverters and clock gates to the register clock pins, including the trunk, the H-tree and the
  delay buffers that balance the branches
- every port register, that is each register with a path from an input port or to an output
  port, and the buffer at each port
- the ``scan_en`` buffer tree, whose delay sets the shift-mode hold margins
- the logic between a port and its port register, so that no arc of the level's timing model
  moves
- at the top, every cell on a path to or from a tile pin, because the tile's timing model reads
  these paths 23 to 27 ps more kindly than flat timing does

These cells are taken out of the swap list. A swap to a higher Vt (SLVT to LVT to RVT) keeps the
cell's footprint and place, so the routed wires stand. A swap is kept only where every path
through the cell, its drivers and the cells it drives keeps 10 ps of setup slack at SS in both
modes (20 ps at the top) and 11 ps of hold slack at FF, or loses no hold where it had less. The
margins come from the ECO session's error against sign-off's own timing. In the tile, the session
read up to 3.8 ps more setup and 4.6 ps more hold slack at single endpoints than sign-off, and
flat timing reads paths inside a tile up to 6 ps worse than the tile alone, which gives 10 ps and
11 ps. At the top, sign-off's extraction reads up to 12.3 ps less setup slack than the flow's at
an endpoint, and a 10 ps margin left 0.4 ps at sign-off, so the top keeps 20 ps. Downsizing is
not used, because another drive strength has another width in this library and would move cells.

The ECO's sign-off configuration freezes the logic, the clock tree (its cells, places and sinks),
the pins, the outline and the placement against the routed database that the ECO started from,
and the ECO itself stops if a kept cell's master changed or any cell moved. In the closure build
the tile keeps 825 cells (126 in the clock network, 144 in the ``scan_en`` tree, 146 port
registers, 153 port buffers and 256 cells of port logic) and the top 8,870. Both levels already
meet the mix after routing (the tile 97.1% RVT and 0.2% SLVT, the top 82.1% RVT and 5.6% SLVT),
so the ECO's work is the leakage that the LVT and SLVT cells with slack still cost. It starts
from 3.46 µW of leakage at TT in each tile and 44.7 µW in the top's cells (record: closure
sign-off of both levels). In the release run it swapped 149 tile cells and 4,714 top cells, which
took the tile to 3.25 µW (97.9% RVT, 0.1% SLVT) and the top's cells to 20.6 µW (91.1% RVT, 1.9%
SLVT), with setup at SS +10.0 ps in the tile and +11.5 ps at the top and hold at FF unchanged at
the top (record: sign-off of both levels after the leakage ECO).


Scan
====

Scan is full mux-D scan. The scan flops are swapped in after the floorplan and stitched by location
after a first global placement. The scan flop's QN output inverts the chain where it is used, and a
chain with an odd number of inverting stages ends on an inverter, so that ``scan_out`` repeats
``scan_in``. Chains stay within one clock domain, so no lockup latches are needed. Every clock
gate is an ``ICGx1`` cell behind ``ttp_clock_gate``, with its test enable tied to ``scan_en``.

Each tile has six chains of 543 or 544 flops, 3,261 in all, on its ports ``scan_in[c]`` and
``scan_out[c]``. At the top, each tile scan input is driven by its own top port through buffers
only, as the RTL wires it, and each tile scan output returns to the west ports through 16 top
flops spaced along the way, so that no tile output runs straight across the die.

In ``func`` the scan inputs carry no data, because ``scan_en`` holds every scan flop on its D
input. The tile's timing model cannot see that and keeps its scan inputs' checks, so the top's
functional constraints give the paths from ``scan_in`` a second cycle for setup and keep their
hold check. The scan input check (``make checks-scan-inputs``) shows on the routed netlists of the
tile and of the flat top that every scan input reaches only buffers, inverters and SI pins, and
that the SE pin of each such flop follows ``scan_en`` through buffers and inverter pairs.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Contents
     - Flops per chain
   * - 0 to 47
     - chain *c* of tile *t* (chain 6t+c), then 16 top flops
     - 559 or 560
   * - 48 to 62
     - top ``core_clk`` flops
     - 394 or 395
   * - 63
     - ``axi_clk`` flops
     - 98

The top's 6,782 flops fill 768 places in the joined chains, 5,916 in chains 48 to 62 and 98 in
chain 63. No chain may be longer than 600 flops. The stages of a reset synchronizer must sit next
to each other in one chain, and no chain may end on a synchronizer's first stage. In ``shift``
both clocks run at 5.0 ns and every scan port has 2.0 ns each way.

Speed grade 1.25 GHz
====================

The partition is built in a second speed grade that closes the same RTL at 1.25 GHz for a trigger
system with a faster clock. A tile of this grade drops into the same top floorplan as a tile of
the 1.125 GHz grade (release 1.0). Bins still come every 16 cycles, so a bin takes 12.8 ns instead
of 14.2 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
   * - ``core_clk``
     - 0.800 ns (1.25 GHz)
     - 5.0 ns
   * - ``axi_clk``
     - 1.600 ns (625 MHz), divided by two upstream and edge-aligned
     - 5.0 ns

Uncertainty stays 27 ps for setup and 8 ps for hold in both modes, with 5 % OCV derates. Setup is
closed at SS, 0.63 V and 100 C, and hold at SS and FF, as in the 1.125 GHz grade.

What stays and what changes
---------------------------

The grade keeps everything that the chip and the trigger system see, so you can use either grade
without changing the integration:

- the function, and the cycle behaviour at every port (every latency, throughput and handshake
  budget counted in ``core_clk`` or ``axi_clk`` cycles is the same number of cycles)
- the memories, their wrappers and their placement
- the floorplan: the die of 381.888 × 190.944 µm, the band and its columns, the tile outline of
  85.104 × 57.780 µm (4,917.3 µm²) with the core fixed at 1,556 sites by 208 rows, and the channels
- every pin position, at the top and on the tile (both levels take release 1.0's pins from a table)
- the scan structure: the chains, their ports, lengths and inverting ends (the flops in each chain
  and their order follow the grade's placement, since the chains are stitched by location)
- the block port budgets in ps, because they are the delays of the links and the neighbouring
  blocks, not a share of the period
- the insertion delay limit (595 ps) and the skew limits (100 ps block-wide, 80 ps in a tile)
- the Vt mix of each level after the leakage ECO (SLVT at most 25 %, RVT at least 35 %)

.. list-table::
   :header-rows: 1

   * - Block ports
     - Budget in ``func``, both grades
   * - Hits (``hit_o*_code``, ``hit_valid``, ``hit_layer``, ``hit_bin``)
     - input 400 ps
   * - Hodoscope and accept
     - input 490 ps
   * - Decision
     - output 445 ps
   * - Readout (``rd_*``)
     - 355 ps each way
   * - AXI4-Lite (``s_axi_*``, on ``axi_clk``)
     - 890 ps each way
   * - Test ports in ``func`` / in ``shift``
     - 445 ps / 2.0 ns each way

These figures change with the grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - Port registers from their level's mean clock arrival (5 % of the period)
     - 44 ps
     - 40 ps
   * - Tile port budgets
     - 500 ps outside, 362 ps inside, both ways
     - split by direction, derived below
   * - Static IR drop, tile / top
     - 1.0 % / 2.0 %
     - 0.5 % / 2.5 %, still 3 % in all
   * - Setup repair margin, tile / top
     - 0 ps / 0 ps
     - 20 ps / 15 ps

The IR split moves because dynamic power rises with the clock (about 11 %) and the tile used
0.21 % of its 1.0 % at 1.125 GHz. The top's IR check charges each tile at the tile's own workload
power at 1.25 GHz.

Tile port budgets at 1.25 GHz
-----------------------------

At 800 ps a flat path between a top register and a tile register keeps 773 ps after the 27 ps of
setup uncertainty. The 1.125 GHz grade splits its 862 ps as 500 ps for the top and 362 ps for the
tile on every port. Kept in ps, that split would leave the tile 273 ps and take none of the 89 ps
cut from the top, whose side of these paths is the longer one. The grade therefore splits the
773 ps again, from the delays that release 1.0's closed layout needs on each side of the tile pin,
and splits inputs and outputs separately.

The delays were measured in flat timing of release 1.0's closed views before the ECO (top and tile
netlists with their extracted parasitics) at SS in ``func``. For every tile input and output pin of
the eight tiles, the worst setup path through that pin was split where it crosses the pin. Both
sides count from the mean clock arrival at that tile's own registers, as the tile's SDC does, and
the wire that crosses the pin counts to the top. The tile alone, timed with its own constraints as
its sign-off times it, gives the tile's side a second time.

.. list-table::
   :header-rows: 1

   * - Direction
     - Top side, worst (path)
     - Tile side, worst, flat / tile alone
     - Worst flat slack at 889 ps, at 800 ps
   * - Into the tiles
     - 549.5 ps (feeder ``layer[1]`` to ``hit_layer[1]`` of tile 4). ``hit_valid``, ``hit_run``
       and ``hit_close`` 506 to 538 ps, ``hit_code`` 271 ps
     - 184.3 / 193.4 ps (197.0 ps flat from ``scan_in`` to an SI pin)
     - +128.2 ps, +39.2 ps
   * - Out of the tiles
     - 226.8 ps (``cfg_rdata``), ``sum_window`` 89.7 ps
     - 229.9 / 230.4 ps (``cfg_rdata``), ``sum_window`` 217.7 / 224.4 ps
     - +409.3 ps, +320.3 ps without ``sum_valid``
   * - ``sum_valid``
     - 637.1 ps (tile 3 to the window gate's enable)
     - 159.3 / 160.1 ps
     - +68.0 ps, -21.0 ps

The feeder's broadcast registers drive all eight tiles across the band, so inputs need most of the
path on the top side. Outputs leave registers inside the tile (the window registers and the
read-back register), so the tile needs more there and the top little. ``sum_valid`` is the
exception. At the top the eight flags meet in one OR that enables the window gate in every column,
and that enable is checked at the gate's own clock pin, about 130 ps ahead of the registers.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Delay outside the tile (max, min)
     - Left inside the tile
     - Margin on release 1.0's layout, top / tile alone
   * - Inputs, including ``rst_n``, ``scan_en`` and the scan inputs
     - 565 ps, 0 ps
     - 208 ps
     - 15.5 ps / 14.6 ps
   * - Outputs, including the scan outputs
     - 523 ps, 0 ps
     - 250 ps
     - 296 ps / 19.6 ps
   * - ``sum_valid``
     - 593 ps, 0 ps
     - 180 ps
     - -44.1 ps / 19.9 ps

No split of 773 ps can carry ``sum_valid`` as laid out in release 1.0, because the path needs
794 ps. It is given as much of the path as the tile can spare, and the top must take at least
44 ps off its side. The grade's top closure does so. Flat timing at 800 ps of the grade's closed
levels before the ECO reads +94.5 ps on ``sum_valid`` (tile 3 to the window gate's copy in
column 0), in place of the -21.0 ps above, and +82.7 ps into the tiles (build report
``build/1250mhz/checks/flat/func_SS``). The minimums stay at 0 ps, because hold does not depend on
the period.

The top's constraints name no tile split. The top times every path to and from a tile through the
tile's timing model, whose arcs hold the tile's own delays and not its budget. The split is
therefore held by the tile's sign-off on the tile side and by flat timing across the hierarchy on
the whole path.

Scan enable
-----------

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so no sign-off mode times its
paths. The layout flow frees it after reading the functional constraints, so that shift paths get
hold repair, and then reads the grade's relation for the freed enable
(``constraints/ttp_top_1125mhz_scan_en.sdc``, ``constraints/ttp_tile_1250mhz_scan_en.sdc`` and
``constraints/ttp_top_1250mhz_scan_en.sdc``), so that the enable's paths are timed against what
test really allows. The 1.125 GHz tile has no relation and times ``scan_en`` as a functional
input, which it meets. Timed as a functional input at 800 ps instead, the enable's paths would
fail by 82.2 ps in the tile and 832.0 ps at the top.

In test, ``scan_en`` changes only between shift and capture cycles, which both run at the 5.0 ns
shift period, and it arrives within the 2,000 ps shift budget after an edge. It therefore has
3,000 ps to reach every SE pin before the next edge. Each relation is a setup multicycle of *n*
``core_clk`` cycles from the ``scan_en`` port to those SE pins, and at the top also to the tiles'
``scan_en`` pins, with hold kept on the launching edge. Counted on ``core_clk``, which launches
``scan_en``, it gives the ``axi_clk`` flops the same time. *n* is the largest count whose time,
less the functional input budget, stays within 3,000 ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - *n*
     - Time
     - Less the input budget
     - *n* + 1 would ask for
   * - 1.125 GHz, top
     - 3
     - 2,667 ps
     - 2,222 ps (445 ps budget)
     - 3,111 ps
   * - 1.25 GHz, top
     - 4
     - 3,200 ps
     - 2,755 ps (445 ps budget)
     - 3,555 ps
   * - 1.25 GHz, tile
     - 4
     - 3,200 ps
     - 2,635 ps
     - 3,435 ps

   * - Figure on release 1.0's layout at 800 ps, SS
     - Tile
     - Top
   * - ``scan_en`` setup without the relation (functional budget, one cycle)
     - -82.2 ps (clock gate of group 4)
     - -832.0 ps (AXI request register)
   * - ``scan_en`` setup with the relation
     - +2,317.8 ps
     - +1,064.2 ps (``core_clk``), +1,568.0 ps (``axi_clk``), +1,324.9 ps (tile pins)
   * - ``scan_en`` hold, unchanged
     - +36.0 ps
     - +136.7 ps

The relation holds only if you drive ``scan_en`` as stated: change it only while the clocks run at
the shift period, within 2,000 ps after an edge, and capture at the shift period. The routed
netlists show that ``scan_en`` reaches nothing but SE pins (3,271 in the tile, 6,846 at the top)
and the eight tiles' ``scan_en`` pins, so the relation covers no functional path.

Repair and ECO margins
----------------------

At 889 ps the closed levels kept 34 ps or more of setup before the ECO, so the flow repaired to
0 ps and still left room for the difference between its timing and sign-off's. At 800 ps nothing
is left over, so the grade's repair keeps a setup margin:

- In the tile, 20 ps. A session like the flow's read up to 3.8 ps more setup slack than sign-off at
  single endpoints, flat timing reads paths inside a tile up to 6 ps worse than the tile alone, and
  extraction of the routed tile took up to 7 ps off the global-route estimate that repair works
  on. The sum, 16.8 ps, is rounded up.
- At the top, 15 ps. Sign-off's extraction of the top reads up to 12.3 ps less setup slack than
  the flow's at an endpoint.

The hold margins stay those of the 1.125 GHz grade (15 ps in the tile, 10 ps at the top), because
hold does not depend on the period.

The leakage ECO keeps the margins of the 1.125 GHz grade on every path through a swapped cell:
10 ps of setup in the tile, 20 ps at the top and 11 ps of hold (section "Vt plan and leakage
recovery"). They cover the ECO session's error against sign-off's timing, which is in ps and does
not shrink with the period, so they are not scaled to the grade. On the grade's own ECO databases,
timed endpoint by endpoint with the flow's extraction and with sign-off's, the session read at
most 5.1 ps more setup slack than sign-off's extraction in the tile and 11.1 ps at the top, and
within 60 ps of the worst hold at most 7.0 ps more hold slack. Each margin covers its figure
(record: leakage ECO margins against sign-off at 800 ps).

Vt budget
---------

Repair at 800 ps spends LVT and SLVT cells, so each level's use is budgeted before it is spent.
The budget is well inside the mix limits, so that the leakage ECO starts from a level that already
meets the mix and has room to recover leakage.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT, closed level
     - LVT and SLVT, closed level
     - Used, closed
     - Used, after the ECO
   * - ``ttp_tile``
     - at most 2 %
     - at most 10 %
     - 1.2 % / 5.5 %
     - 0.2 % / 2.9 %
   * - ``ttp_top``
     - at most 15 %
     - at most 30 %
     - 10.3 % / 24.2 %
     - 4.1 % / 13.2 %

The shares count standard cells without taps, fill, decap and ties (build reports
``build/1250mhz/eco_flow/LEVEL/views/LEVEL_vt_leakage.txt``). RVT is 94.5 % of the tile and
75.8 % of the top when closed, and 97.1 % and 86.8 % after the ECO.

Leakage and its activity
------------------------

The project's leakage figures come from a session on the level's routed netlist and parasitics at
TT, 0.7 V and 25 C, with the timer's default activity: 0.1 transitions a clock period (800 ps in
this grade) and a duty of 0.5 on every input, clocks by their waveforms, propagated through the
cells and registers. The kit's Liberty gives leakage per state of a cell's pins, and at a duty of
0.5 the timer counts only part of each combinational cell's state probability. Sign-off's power
check uses the duty of every pin from the testbench's workload run and reads more for the same
cells: in release 1.0's tile after the ECO, 4.237 µW against the project's 3.247 µW (record:
leakage of the project's report against sign-off's power check). Compare leakage figures only
when they come from the same activity.

.. list-table::
   :header-rows: 1

   * - Leakage at TT, default activity (µW)
     - Closed
     - After the ECO
   * - ``ttp_tile`` cells
     - 5.771
     - 3.381
   * - ``ttp_top`` cells
     - 72.454
     - 32.204
   * - Partition, with the memories' estimate and eight tiles
     - 1,923.2
     - 1,863.9

Selecting the grade
-------------------

The make variable ``GRADE`` selects the grade. It is ``1125mhz`` by default, which builds the
1.125 GHz grade into ``build/`` with release 1.0's files. With ``GRADE=1250mhz`` every stage
builds into ``build/1250mhz`` and reads the grade's own files:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
   * - Closed levels
     - ``build/1250mhz/flow`` (``make GRADE=1250mhz tile top``)
   * - Leakage ECO and its views
     - ``build/1250mhz/eco_flow`` (``make GRADE=1250mhz eco eco-views``)
   * - Setup endpoints by closure group
     - ``build/1250mhz/paths`` (``make GRADE=1250mhz paths-tile paths-top``)
   * - Functional constraints
     - ``constraints/ttp_tile_1250mhz_func.sdc``, ``constraints/ttp_top_1250mhz_func.sdc``
   * - Scan enable relation
     - ``constraints/ttp_tile_1250mhz_scan_en.sdc``, ``constraints/ttp_top_1250mhz_scan_en.sdc``
   * - Shift constraints
     - ``constraints/ttp_tile_shift.sdc``, ``constraints/ttp_top_shift.sdc`` (5.0 ns in both grades)
   * - Layout settings
     - ``flow/tile/grade_1250mhz.tcl`` (outline, pin table, margins), ``flow/top/grade_1250mhz.tcl``
       (margins), read after each level's ``settings.tcl``
   * - Tile pin table
     - ``flow/tile/pins_release_1_0.tcl``, generated by ``scripts/pin_table.py``
   * - Sign-off configurations
     - ``signoff/ttp_tile_1250mhz.toml``, ``signoff/ttp_top_1250mhz.toml`` and their ``_leak``
       configurations, with the limits ``signoff/ttp_tile_1250mhz.limits.toml`` and
       ``signoff/ttp_top_1250mhz.limits.toml``

Synthesis takes the grade's period from its constraints and has no other setting of the grade.
``make signoff`` builds and signs off both grades side by side, and ``SIGNOFF_FLAGS_1125mhz`` and
``SIGNOFF_FLAGS_1250mhz`` set the flags of one grade alone.


Layer mask ECO
==============

The layer masks (section "Layer masks") are added to each grade's top as a functional ECO on the
top's database after the leakage ECO. That top is laid out from the RTL in ``rtl/`` as for every
release, and in this section it is called the released top and its cells the released cells. The
tiles, their views, the floorplan, the pins and the port budgets stay as in release 1.1, and only
the top's database after the leakage ECO changes. ``make GRADE=... mask``
runs the ECO into ``MASK_BUILD`` (``build/mask_flow`` and ``build/1250mhz/mask_flow``), and the
patched copies of the RTL, the bench and the model that both grades share go to ``build/mask``.

What changes
------------

The patched RTL is synthesized with the grade's settings, and with the released top's synthesis
record of how it built each operator: every operator that the change leaves alone, and that
feeds the same registers, is built as recorded (99 of 112 at 1.125 GHz, 105 of 118 at
1.25 GHz). Without the record the perceptron's multipliers came out in other structures, and the
equivalence check could not decide two of their registers at 1.125 GHz (record: layer mask ECO,
synthesis as the released top built it). Every endpoint of that netlist whose
cone reaches a register that the released top lacks has changed, and its cone is brought into
the database under new names. The released cells that then drive nothing stay in place with no
wire on their outputs, so that no released cell moves or goes and the nets that feed them keep
their loads. The registers keep their names, so the equivalence check pairs them with the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Mask registers, eight octants of 16 bits
     - 128 scan flops on four gated branches, one per band column
   * - One-hot copies of the layer register, one per band column
     - 64 scan flops on a new leaf per column
   * - Region flag of the AXI side's request register
     - 1 scan flop
   * - Mask clock gates
     - 4 ``ICGx4`` cells with their clock buffers
   * - Code gates between the hit input register and the tile pins
     - 384 ``NOR2x1``, one for each code bit
   * - Select, write decode, read-back and the changed response cones
     - the rest of the changed cones, with their repair buffers

Synthesis gives each code bit an inverter on the register's QN and an AND with the octant's mask
term. The ECO maps each such pair to one NOR2, with the mask term inverted once for the octant, so
exactly one gate stands between the hit input register and the tile pins. Each column's layer
copy gets a decoder of its own, because the synthesized one serves all four columns and would
leave one long net to the outer columns behind the register edge.

Placement and clocking
----------------------

Every released cell is locked, and the new cells are placed in free sites. The mask flops of
octant *n* and their select stand beside the code registers of octant *n*, each column's layer
copy midway between its two octants, and each code gate beside its code register. A released
register or port whose value the new logic reads drives it through a buffer of its own beside the
driver, so the released net gains one short load.

Each column's mask gate takes its clock through a buffer of its own beside the driver of the
column's gate tree, and drives the mask flops of each octant through a buffer. The two octants'
buffers stand half a band apart, so the gate is an ``ICGx4`` (an ``ICGx1`` left 116.5 ps of
clock slew at TT at their inputs, against the limit of 60 ps). The layer copies
clock every cycle, so each column's copies get a new leaf from a register tree net that feeds
leaves only, one whose leaves clock no hit input register where the column has one (column 3 of
the 1.125 GHz grade and columns 0 and 3 of the 1.25 GHz grade have none). The leaf's buffer stands
among the copies, so that the net it joins, which a stronger buffer drives, carries the long wire.
Beside that net's driver it left 64.3 ps of clock slew at TT at the copies of column 1 of the
1.25 GHz grade, 56 um away, against the limit of 60 ps. The clock arrival at every hit input
register may move by at most 0.5 ps at SS and FF (``make GRADE=... mask-arrivals``).

Scan
----

Each column's 48 new flops join one of the top's chains 48 to 62 as one run, after the chain's
flop nearest to them, so the chain's later flops keep their polarity and the chain stays within
600 flops. The AXI side's new flop goes last into chain 63, which then has an odd count and ends
on an inverter. The netlist step writes the chain record anew, and the views carry it.

Repair and routing
------------------

Only the new cells and the nets that they drive are repaired, first on the placement and then
in two rounds on the extracted wires of the routed ECO, each round routed again, with the margins
of the leakage ECO (20 ps of setup, 11 ps of hold). The second round takes up what the first
round's buffers lost once routed (21 ps on a new path into the AXI response register at
1.25 GHz). The buffers beside released pins and the code gates keep their size. The
new and changed nets are torn up and routed again, the rows are filled, and the final stage
extracts and times the top as the flow does. New cells start at RVT, and repair takes LVT or SLVT
only where a path needs it.

The repair rounds time the top on the router's own extraction, which reads some paths several ps
from sign-off, and each round's routing moves released wires again. A last step therefore times
the routed second round on wires extracted as sign-off extracts them, with each gate input timed
alone, and swaps cells between thresholds of the same footprint wherever setup keeps less than
3 ps. A swap keeps the cell's place and pins, so nothing is routed after it. The clock network,
the registers, the macros and the code gates keep their masters, a swap may take no scene's hold
below zero, and released cells that change their threshold count in the leakage goal (Goals). In
the build of record top-rebuild-1 it swaps ten cells at 1.125 GHz and one at 1.25 GHz, and takes
setup on sign-off's wires from +0.4 to +3.3 ps and from -4.5 to +3.1 ps.

The router also moves wires of nets that it was not asked to route, clock trunks among them. A
second routing mode (``MASK_ROUTE_MODE=held``) holds every clock wire as a fixed shape and keeps
routing blockages on the two tracks beside the long clock wires, routes the changed nets in a
session of its own and splices their wires back into the design. It moved the clock arrival at
the hit input registers less at 1.25 GHz and more at 1.125 GHz than the default mode, missed the
0.5 ps limit at both grades, and cost released paths more setup (record: layer mask ECO, held
routing), so the release is routed in the default mode.

Goals
-----

The sign-off configurations of the changed tops, ``ttp_top_mask`` and ``ttp_top_1250mhz_mask``,
include each grade's top limits unchanged and read the grade's released tile views. Their
``[frozen]`` table starts from the top after the leakage ECO and keeps its ports, pins, pin order,
outline, placement and clock tree. The clock tree's new cells and sinks (the mask gates, their
buffers, the new leaves, the new flops) are excepted by name. Each configuration has two goals of
its own:

.. list-table::
   :header-rows: 1

   * - Goal
     - 1.125 GHz
     - 1.25 GHz
     - Derivation
   * - Cells added, at most
     - 3,000
     - 3,000
     - The changed cones bring about 1,160 cells, the new flops and gates 197, the port, tap and
       clock buffers about 160, and repair adds up to about 1,200 buffers on long new nets.
   * - Leakage at TT, at most
     - 1.8531 mW
     - 1.8660 mW
     - The released top's figure in the power check of its own sign-off configuration
       (``ttp_top_leak`` and ``ttp_top_1250mhz_leak``: 1.8361 and 1.8480 mW, record
       top-rebuild-1, rounded up to 0.1 uW) plus the
       added cells' own leakage, each cell at the worst state that the kit's TT Liberty gives it,
       and each released cell that the ECO's last step swapped to another threshold at its new
       master's worst state, rounded up to 0.1 uW (``make GRADE=... mask-vt`` prints it: 17.0
       and 18.0 uW for the cells of the build of record top-rebuild-1, of which 0.014 and
       0.001 uW for ten and one swapped cells). Sign-off weighs each state by the workload's duty, so these cells
       cannot leak more than this bound, and only a change in the other released cells' leakage
       (another duty in the workload) can break the goal. The bound follows the added cells, so a
       change of the ECO that adds others sets the goal again from its build.

