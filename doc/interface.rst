======================
Williton-RAS interface
======================

The macro has three streams and a few control pins. Contour records and
configuration packets arrive on a 128-bit valid/ready input, dose pixels leave
on a 256-bit valid/ready output, and the correction-map bus of the proximity
correction block passes through from west to east. Everything runs on ``clk``.
The arithmetic behind the pixels is given in the specification, and this
document gives what you see at the ports of ``ras_top`` and ``ras_tile``.


Top ports
=========

.. list-table:: ``ras_top``
   :header-rows: 1
   :widths: 20 8 8 8 56

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, synchronous, placed beside ``ctr_ready``
   * - ``ctr_valid``
     - in
     - 1
     - west
     - Contour input item valid
   * - ``ctr_ready``
     - out
     - 1
     - west
     - Contour input ready, always 0 while ``rst_n`` is 0
   * - ``ctr_type``
     - in
     - 2
     - west
     - Item type (section Contour input)
   * - ``ctr_data``
     - in
     - 128
     - west
     - Item word
   * - ``pix_valid``
     - out
     - 1
     - south
     - Pixel beat valid
   * - ``pix_ready``
     - in
     - 1
     - south
     - Pixel beat ready
   * - ``pix_data``
     - out
     - 256
     - south
     - 32 dose bytes, pixel *p* in bits 8\ *p* + 7 to 8\ *p*
   * - ``cmap_in_valid``
     - in
     - 1
     - west
     - Passing bus valid in
   * - ``cmap_in_data``
     - in
     - 256
     - west
     - Passing bus data in
   * - ``cmap_out_valid``
     - out
     - 1
     - east
     - Passing bus valid out
   * - ``cmap_out_data``
     - out
     - 256
     - east
     - Passing bus data out
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs, chains 0 to 3 through the tiles, 4 to 7 in the top
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs
   * - ``stat_contract``
     - out
     - 1
     - south
     - Sticky, a record or packet broke the input contract
   * - ``stat_overflow``
     - out
     - 1
     - south
     - Sticky, the curve pools overflowed and records were dropped
   * - ``stat_dropped``
     - out
     - 8
     - south
     - Records and packets dropped for the contract, and pieces of records
       dropped for overflow, saturating at 255
   * - ``stat_idle``
     - out
     - 1
     - south
     - Registered, no item in the input register, the decoder or the insertion
       pipeline, no marked band left to rasterize, the band buffer and output
       queue empty, and the bucket words cleared after reset

The sticky bits and the count clear only on reset. Horizontal records are
neither counted nor flagged. ``stat_dropped`` adds a contract drop and an
overflow drop that occur in the same cycle.


Contour input
=============

An item is transferred in a cycle with ``ctr_valid`` and ``ctr_ready`` both 1.
The block samples ``ctr_type`` and ``ctr_data`` only in such a cycle. Items are
handled in stream order.

The input register has two entries, a head that the contour decoder takes from
and a spare. ``ctr_ready`` is 1 while ``rst_n`` is 1 and the spare is empty.
The spare fills only while the decoder holds the head, so ``ctr_ready`` falls
once the decoder's stages ahead of its halving step, its skid register and both
entries of the input register are full. This happens whenever the block cannot
take more, for example while a record waits for free curve entries or for the
raster (specification, section Curve lists and raster), or while the decoder
halves a record.

A record is ordinary when it is y-monotone with neighbouring control points at
most 8 px apart on each axis. Any other record in the contract is halved into
pieces, at most 40 of them (80 curves), and each piece is inserted as a record
of its own. The decoder takes items at these rates when nothing behind it
waits:

.. list-table:: Decoder cycles for each item
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Marker, configuration packet, dropped record, ordinary record that
       leaves as one curve
     - 1
   * - Ordinary record that is split into two curves (k >= 4)
     - 2
   * - Record halved into n pieces, the last of them after d halvings
     - 8 n - 5 - 2 d, one more when the last piece is split (k >= 4)

A halved record therefore takes at most 8 n - 6 cycles, 9 for a record cut into
two halves and 10 when the second half is split, and the items behind it wait.
A stream takes at most the sum of its items' cycles, and exactly the sum unless
a dropped item comes right behind a halved record, or a dropped item or halved
record comes among the three items behind a split curve (of a split record or
of a halved record's last piece). A dropped item is a horizontal record, or a
record or packet that breaks the input contract. The curve unit takes a curve
that starts beyond the open band in 3 cycles, for the read and the write of its
bucket word, and longer while the raster or an open-band bucket word uses the
table. The decoder waits while such curves come faster.

.. list-table:: Item types
   :header-rows: 1
   :widths: 15 25 60

   * - ``ctr_type``
     - Item
     - Effect
   * - 0
     - B-spline record
     - Uniform cubic B-spline segment, converted to Bezier form
   * - 1
     - Bezier record
     - Cubic Bezier segment
   * - 2
     - Configuration packet
     - Writes a setting for the band that is open and later bands
   * - 3
     - Band marker
     - Closes the open band, so the raster may start it

.. list-table:: Record word (types 0 and 1)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 32\ *j* + 15 to 32\ *j*
     - x of point P\ *j* (*j* = 0 to 3), signed, 4 fractional bits (1/16 px)
   * - 32\ *j* + 31 to 32\ *j* + 16
     - y of point P\ *j*, signed, 4 fractional bits

x runs east from the frame's west edge and y runs south from the frame's first
row. A record must meet the input contract of the specification, or it is
dropped, counted and flagged.

.. list-table:: Configuration packet (type 2)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 7 to 0
     - Register, 1 for GAIN. Any other value breaks the contract.
   * - 11 to 8
     - Tile, 0 to 7. A value of 8 to 15 without the all-tiles bit breaks the
       contract.
   * - 12
     - All tiles, which overrides the tile field when set
   * - 23 to 16
     - Value, the 8-bit dose gain
   * - others
     - Ignored

The data of a band marker (type 3) is ignored. The frame has 64 bands of 32
rows. The first marker after reset closes band 0, and the marker of band 63 is
followed by band 0 of the next frame.


Pixel output
============

A beat is transferred in a cycle with ``pix_valid`` and ``pix_ready`` both 1.
``pix_valid`` and ``pix_data`` come straight from registers. Once ``pix_valid``
is 1, it and ``pix_data`` stay unchanged until the beat is taken. ``pix_ready``
may be low in any cycle, for any length of time, and no beat is lost or
reordered.

Every marked band gives exactly 256 beats, in band order. Within a band the
beats come in strip order and, within a strip, in row order:

    for strip *s* = 0 to 7, for row *r* = 0 to 31: pixels 32\ *s* to 32\ *s* + 31
    of row 32\ *b* + *r*

Byte *p* of the beat (bits 8\ *p* + 7 to 8\ *p*) is the dose of column 32\ *s* +
*p*. With ``pix_ready`` held high, the output sustains one beat a cycle (32
pixels a cycle) for rows that meet the throughput condition of the
specification.


Passing bus
===========

``cmap_out_valid`` and ``cmap_out_data`` repeat ``cmap_in_valid`` and
``cmap_in_data`` exactly 10 cycles later, with no handshake. The bus is never
held, has no reset and is not affected by ``rst_n``, ``pix_ready`` or the input
stream. The data of a cycle whose valid is 0 is not specified.


Tile ports
==========

``ras_tile`` has no parameters to set. Every west input has an east output of
the same name after the prefix, the same width and the same position in the
edge's pin order. The fields below appear in that order.

.. list-table:: West inputs ``west_*`` and east outputs ``east_*``
   :header-rows: 1
   :widths: 18 8 74

   * - Name
     - Width
     - Function
   * - ``cmap_valid``
     - 1
     - Passing bus, one register, never held, no reset
   * - ``cmap_data``
     - 256
     - Passing bus data
   * - ``lane_valid``
     - 2
     - Step lanes 0 and 1 valid
   * - ``lane_winding``
     - 2
     - 1 for winding -1
   * - ``lane_x0``
     - 36
     - x of the upper end, 18 bits signed a lane, relative to the strip
   * - ``lane_y0``
     - 18
     - y of the upper end, 9 bits unsigned a lane, 0 to 256 from the row top
   * - ``lane_x1``
     - 36
     - x of the lower end
   * - ``lane_y1``
     - 18
     - y of the lower end, at least ``lane_y0``
   * - ``lane_slope``
     - 34
     - \|dy/dx\| of the whole step, 17 bits unsigned a lane, 8 fractional, 0
       when dx = 0
   * - ``row_end``
     - 1
     - This beat ends the row, and may carry valid steps
   * - ``row_apply``
     - 1
     - With ``row_end``, the ending row uses the shadow gain
   * - ``carry``
     - 16
     - Row carry, signed, 1/256 px
   * - ``cfg_valid``
     - 1
     - Configuration chain valid, never held
   * - ``cfg_hop``
     - 4
     - Tile that takes the word
   * - ``cfg_data``
     - 8
     - Dose gain
   * - ``scan``
     - 4
     - Scan chains 0 to 3

.. list-table:: South ports
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, as at the top
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``hold``
     - in
     - 1
     - Raster hold, freezes the row pipeline
   * - ``pix_valid``
     - out
     - 1
     - Row segment valid
   * - ``pix_data``
     - out
     - 256
     - 32 dose bytes of the strip, pixel *p* in bits 8\ *p* + 7 to 8\ *p*, all
       zero while ``pix_valid`` is 0

Lane fields are packed with lane 0 in the low half (``west_lane_x0[17:0]`` is
lane 0). Lane x has 8 fractional bits. Every tile subtracts 8192 (32 px) from
``lane_x0`` and ``lane_x1`` before it forwards them east, so tile 0 receives
absolute x and every tile sees x relative to its own strip.

Each ``east_scan`` bit leaves the lockup latch that ends the tile's chain,
which opens on the falling edge of ``clk``, so the receiving flop has half a
cycle. A configuration word with hop 0 writes the tile's shadow gain and is not
forwarded. A word with hop 1 to 14 is forwarded with its hop less one. A word
with hop 15 writes the shadow gain of every tile and is forwarded unchanged.
The top ties tile 0's ``west_carry`` to 0 and leaves tile 7's lane, carry and
configuration outputs open.


Tile cycle rules
----------------

The row pipeline of a tile counts only cycles in which ``hold`` is 0 (unheld
cycles). The passing bus and the configuration chain count every cycle. The
tile RTL must meet these rules:

- Each east output of the passing bus, the lanes, ``row_end``, ``row_apply``
  and the configuration chain is the west input of one cycle earlier (one
  unheld cycle for the lanes and row bits), changed only as stated above. A
  tile therefore sees a row one cycle after its west neighbour.
- The tile registers its carry out a fixed number of unheld cycles after
  ``west_row_end``, the same in every tile, so the carry moves one tile a cycle
  behind ``row_end``.
- The tile asserts ``pix_valid`` in exactly one unheld cycle for each row, a
  fixed number of unheld cycles after ``west_row_end``, the same in every tile.
  The eight segments of a row therefore reach the top in eight consecutive
  unheld cycles, tile 0 first.
- Two ``row_end`` beats are at least 8 unheld cycles apart, because a tile
  finishes 4 pixels a cycle.

The tile as built has these latencies, counted in unheld cycles from the cycle
*w* in which ``west_row_end`` is sampled:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - ``east_row_end``, ``east_row_apply`` and the lanes of the same beat
       leave east
     - *w* + 1
   * - The active gain takes the shadow gain at the end of this cycle, when
       ``row_apply`` came with the row end
     - *w* + 6
   * - ``west_carry`` is sampled, in this cycle only
     - *w* + 7
   * - ``east_carry`` holds the row's carry out, until the next row's
     - from *w* + 8
   * - ``pix_valid`` is 1 with the row segment, for one unheld cycle
     - *w* + 18

Lane x is registered as it arrives and rebased by 8192 after the register, so
no logic lies between a west lane pin and its register. The configuration chain
is registered once as well. A word on the west pins in cycle *c* leaves east in
cycle *c* + 1. A word for the tile writes its shadow gain at the end of cycle
*c* + 1, whether or not ``hold`` is 1. The top ignores ``pix_valid`` in held
cycles, where the tile keeps it frozen.


Formats inside the top
======================

These formats are internal. They are listed because they fix the capacity and
the widths that the model and the testbench rely on, and the RTL may order the
fields differently.

A curve leaves the contour decoder as its control points C0 to C3 (x 17 bits and
y 19 bits each, 8 fractional bits), k (3 bits), the winding bit, and a last bit
that is 0 on the first half of a split piece. Each piece of a halved record is a
record of its own to the curve lists. A curve is stored in one pool
word.

.. list-table:: Curve word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7 to 0
     - Link to the next entry of the bucket list, or of the spill list once
       the curve is spilled
   * - 8
     - Link valid
   * - 25 to 9
     - C0.x, 17 bits unsigned
   * - 33 to 26
     - C0.y fraction
   * - 37 to 34
     - Start row mod 16
   * - 40 to 38
     - k
   * - 41
     - Winding
   * - 56 to 42
     - a of x, 15 bits signed
   * - 71 to 57
     - b of x, 15 bits signed
   * - 85 to 72
     - c of x, 14 bits signed
   * - 99 to 86
     - a of y, 14 bits signed
   * - 113 to 100
     - b of y, 14 bits signed
   * - 126 to 114
     - c of y, 13 bits unsigned
   * - 127
     - 0

The coefficients are a = Q3 - 3 Q2 + 3 Q1, b = 3 Q2 - 6 Q1 and c = 3 Q1 of
the offsets Q\ :sub:`j` = C\ :sub:`j` - C0, so the word holds the curve
exactly. It holds no step index, because a curve is read once, or once more
after a spill, and always starts at step 0. A curve visits at most 13 rows, so
the start row is recovered from the raster row and its value mod 16.

The engines keep continuing curves in one shared state store of 18 entries. An
entry holds 222 bits: position, remainder and three differences of each axis,
k, steps left, winding, pool entry and pool, and the distance to the row's lower
edge after three steps.

.. list-table:: Bucket word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7 to 0
     - Head of the pool 0 list
   * - 8
     - Head valid, pool 0
   * - 16 to 9
     - Head of the pool 1 list
   * - 17
     - Head valid, pool 1
   * - 24 to 18
     - Curves in pool 0 for this row, saturating
   * - 31 to 25
     - Curves in pool 1 for this row, saturating


Reset
=====

``rst_n`` must be low for at least 16 cycles. It is sampled at the rising edge
of ``clk``, and it resets every part of the block but the passing bus. While it
is low:

- ``ctr_ready`` is 0 in every cycle, including the first, because it is gated
  with ``rst_n`` itself, so no item is taken
- ``pix_valid`` still shows the old state in the first cycle, before the first
  edge at which ``rst_n`` is sampled low, and a beat taken in that cycle counts
  as delivered. From that edge on, ``pix_valid`` is 0.
- the status outputs are 0 from that edge on
- every clock gate is open, so gated flops are reset too. The reorder's gather
  gate opens one cycle later than the others.
- ``hold`` to the tiles is 0

A reset discards everything in flight. Records, markers and packets already
taken are lost, the band being sent is cut short, both gains of every tile
return to 255, and the open band becomes band 0 of a new frame. The sender must
start again with the first band of a frame.

In the first cycle after ``rst_n`` rises, ``ctr_ready`` is 1 (section Contour
input) and an item offered then is taken. It is the first item of the new
stream. The curve unit first clears the 256 bucket words, one a cycle, and
takes no item from the decoder meanwhile. Items therefore wait in the input
register and the decoder for about 256 cycles, and ``ctr_ready`` falls once
they are full. ``pix_valid`` stays 0 until the first marked band has been
rasterized.

The passing bus keeps running through a reset with its 10-cycle latency, and no
beat is lost. After power-up ``cmap_out_valid`` is known 10 cycles after
``cmap_in_valid`` is first driven, so you should drive ``cmap_in_valid`` during
the reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Insertions and an engine on one pool
     - The pool serves one access a cycle. The engine's accesses always go
       first, and an insertion's write waits in its pool's write queue for a
       cycle the engine leaves idle. The input waits while the chosen pool's
       queue is full. Each access counts in the band's pool accesses of the
       throughput condition, and the order has no effect on the pixels. An
       insertion never adds a curve to a row the raster has started, because
       its start row lies in an unmarked band. The two halves of a split piece
       are both inserted before the next piece.
   * - A pool or bucket table read and the rising raster hold
     - A read issued in the cycle before the hold rises returns its data in the
       first held cycle. The engine or the raster sequencer keeps that word in
       a holding register and uses it in the first unheld cycle, and the read is
       not issued again. Insertions that write the pool during the hold do not
       change the kept word. Rows inside the throughput condition take 8
       unheld cycles under every hold pattern that the curve unit's test
       applies.
   * - A continuing curve and a full state store
     - A kept curve goes back to its own entry and never spills. A new curve
       that finds no free entry for its engine is spilled to its pool's
       spill list of the next row and stepped again from step 0 in that row. It
       gives the same step points and lane parts as a curve taken from the
       store, so only the row time grows. No curve spills in a row of at
       most 16 steps whose row before has at most 16 steps.
   * - Both engines and the visits of a row
     - Either engine takes any new curve of either pool, any kept curve and,
       at a row end, a write-back of the cycle before from its staging
       register. An engine with nothing else to take joins the other engine's
       visit, and the two send alternate steps of that curve on their own
       lanes. The engine that sends a visit's last step writes the state back
       or releases the curve's pool entry to the free bitmap of the curve's
       pool. The
       order of the steps and of the lanes changes only the row time, never
       the pixels.
   * - A kept curve written back at a row end
     - A curve whose visit reaches the row's lower edge in the row-end cycle
       goes on into the next row on the engine that sent that step, and is
       not written back. A write-back in the cycle before the row end can be
       taken at the row end from its staging register. The engines do not end
       a row while a write-back due in it is on its way, so every kept curve
       is stepped in its row (specification, section Curve lists and raster).
   * - An insertion and the raster on one bucket word
     - Cannot happen. An insertion's row lies in an unmarked band, while the
       raster reads only rows of marked bands. A row that shares the bucket
       (256 rows earlier) has already been read and cleared, because a record
       waits until its start row is less than 256 rows below the raster row.
   * - Insertions, the raster and a marker on the bucket table
     - The table serves one access a cycle, and the raster's fetch and clear
       go first. An open-band word that waits for the table while an insertion
       moves to another bucket is kept in a second word register. A marker is
       taken at once, and the raster fetches a row only once no pool write or
       bucket word for that row is still queued. The order has no effect on the
       pixels, and a curve inserted for a row before that row's band opens is
       rasterized like one inserted while the band is open.
   * - Items offered after reset while the bucket table is cleared
     - They are taken until the input register and the decoder are full, and
       wait there until the 256 clearing writes are done.
   * - A marker and records in flight
     - The marker passes the decoder and insertion pipeline in stream order and
       closes its band once every record ahead of it has been decided. The
       raster reads a row's curves only after their queued writes are done. A
       record behind the marker that starts in the closed band breaks the
       contract and is dropped.
   * - A configuration packet and a sealed set
     - The packet always updates the open set and never waits. For each tile the
       later of two packets in one interval wins, whether it names the tile or
       all tiles. A marker that would seal a second set waits until the raster
       starts the band of the first, and the stream behind it waits too.
   * - Overflow and a marker
     - A record waits while the two pools together lack free entries for its
       curves (two for a split record), even if one pool has an entry. If the
       raster has no marked row left while it waits, the overflow starts with
       that record. It and the records up to the next marker are dropped and
       counted, configuration packets among them are applied, and the marker
       closes its band as usual.
   * - The raster hold and a row being finished
     - Every tile and the row pipeline of the top freeze in the same cycle and
       resume together, so a row half finished gives the same pixels as without
       the hold and its segment is delivered once.
   * - ``pix_ready`` low at a band boundary
     - The hold rises before the next band's segments could overwrite a band not
       yet read out. No beat is lost, and strip 0, row 0 of band *b* + 1 follows
       strip 7, row 31 of band *b*.
   * - The configuration chain and a held ``row_apply``
     - The chain writes only shadow gains, and ``row_apply`` is held with the
       row it belongs to. A row frozen by the hold while new gains pass along the
       chain finishes with its own gain. The next set is sent only when the
       raster starts a later band, after the apply has passed every tile.
   * - A part across a strip edge
     - Both tiles split it at the edge with the same result, and each piece is
       added in exactly one tile, the one that holds its midpoint column.
   * - Curves within a row
     - The order is free. The pixels are exact integer sums.
