==========================
Williton-RAS specification
==========================

Williton-RAS is the curvilinear mask rasterizer of the multi-beam mask writer's
data-path ASIC. It takes cubic contour segments and configuration packets from
the contour decompressor and sends 8-bit dose pixels to the blanker formatter,
one 256-pixel row every 8 cycles on a single 1.0 GHz clock. The macro is built
in the ASAP7 kit at two levels: a tile (``ras_tile``), hardened once and placed
eight times, and the top (``ras_top``), which holds the tiles, the remaining
logic and seven SRAMs. The ports, word formats and cycle rules are given in the
interface specification.


Data flow
=========

A record enters on the west edge, is converted to a Bezier segment, oriented
top to bottom and checked against the input contract. A long segment is split
in two. Each curve then waits in the curve lists, in a bucket for its starting
row, until the raster reaches that row and the curve joins the active list of
one of the two forward-difference engines.

In every row each engine visits its active curves, steps each one in sub-pixel
steps, clips the steps to the row and sends them into tile 0 on its own lane,
one step a cycle. The steps pass east from tile to tile, one register a tile.
Each tile clips a step to its 32-pixel strip, splits it at column edges and adds
the signed area and cover of every piece to the accumulators of the row.

At the end of the row a 16-bit cover carry moves east one tile a cycle. Each
tile prefix-sums its row from the carry, applies the nonzero rule and its dose
gain, and sends its 32 dose bytes south. The reorder writes these row segments
into a band buffer of 32 rows and reads each finished band out strip by strip on
the 256-bit pixel output.

.. list-table:: Units and cell estimates
   :header-rows: 1
   :widths: 22 8 55 15

   * - Unit
     - Level
     - Function
     - Cells
   * - Packet decoder
     - top
     - Registers the input stream and passes records, configuration packets and
       markers on in stream order
     - 1,500
   * - Contour decoder
     - top
     - B-spline conversion, orientation, contract checks, step count, split
     - 3,000
   * - Curve lists
     - top
     - Bucket table and the open band's bucket words, two curve pools with free
       bitmaps, insertion, row walk, settings control
     - 4,500
   * - Forward-difference engines (2)
     - top
     - Step points from the curve word, row clip, slopes, lane output
     - 7,000
   * - Reorder
     - top
     - Gather of tile rows, band buffer, reader, output skid, raster hold
     - 4,000
   * - Passing bus, reset, status
     - top
     - Entry and exit registers, reset fan-out, status outputs
     - 1,500
   * - Step input and coverage units (2)
     - tile
     - Rebase to the strip, column split, area and cover of each piece
     - 6,000
   * - Pixel accumulators (32)
     - tile
     - Double-banked area and cover, one bank filled while the other drains
     - 11,000
   * - Row finisher
     - tile
     - Carry, prefix sum 4 pixels a cycle, nonzero rule, dose gain, row register
     - 3,500
   * - Feedthroughs
     - tile
     - Passing bus register, lane registers, configuration chain, scan lockup
     - 1,500

The tile total is the requirements' estimate of 22,000 cells. The top total is
21,500 cells against their estimate of 16,000. Trial synthesis counts both
levels by unit and replaces these figures.

The pixel columns of a tile (``COLUMNS``) are planned at 32 and may be set from
24 to 32 in steps of 4, choosing the value whose tile count is nearest 22,000
cells. Below 32 a row arrives every ``COLUMNS``/4 cycles while its segments still
span eight cycles, so the reorder needs a packing write stage. That stage must be
specified and reviewed before it is built.


Memories
========

Every SRAM sits behind a wrapper (``ras_sram_256x128``, ``ras_sram_256x32``).
Read data is valid in the cycle after the read. The logic never uses the read
port's output after a write or an idle cycle, because the macro model does not
define it there.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 24 30

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Accesses
   * - ``u_pool0``, ``u_pool1``
     - fakeram_256x128
     - 16.72 x 84
     - 256 curves each, one pool for each engine
     - A read for each curve visit, a write-back for each curve that continues,
       a write for each insertion
   * - ``u_bucket``
     - fakeram7_256x32
     - 8.36 x 42
     - Pending-list heads and counts for 256 rows
     - A read and a clearing write for each row, 32 writes at each marker, a
       read and a write for each insertion beyond the open band
   * - ``u_band0`` to ``u_band3``
     - fakeram_256x128
     - 16.72 x 84
     - Two band buffers of two SRAMs, 32 rows by 256 pixels each
     - A write for each tile row segment, a read for each output beat

Strip *s*, row *r* of a band is held at address 32\ *s* + *r* in both SRAMs of
its buffer, with pixels 0 to 15 in the even SRAM and 16 to 31 in the odd one. A
tile's row segment is one write to both SRAMs and an output beat is one read of
both. A band is written in exactly 256 cycles and read in 256, and the read of a
band starts in the cycle after its last write. At full rate every band buffer
port is busy in every cycle, so the buffer has no spare access for a stall
(section Raster hold and output).


Curve and step arithmetic
=========================

Coordinates inside the block carry 8 fractional bits, so one LSB is 1/256 pixel.
Every floor rounds toward minus infinity and every right shift of a signed value
is arithmetic. Apart from the eight truncation points T1 to T8, every operation
below is exact, and the reference model computes the same integers.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Format
     - Unit
   * - Input point x and y
     - signed 16 bits, 4 fractional
     - 1/16 px
   * - Control point C.x, step point P.x
     - unsigned 17 bits (0 to 65536)
     - 1/256 px
   * - Control point C.y, step point P.y
     - unsigned 19 bits, frame row in bits 18 to 8
     - 1/256 px
   * - Curve word offsets Q1 to Q3
     - x signed 13 bits, y unsigned 12 bits
     - 1/256 px
   * - Step sum S(j)
     - exact integer
     - 2\ :sup:`-(8+3k)` px
   * - Slope m (dy/dx) and inverse w (dx/dy)
     - unsigned 17 bits, 8 fractional
     -
   * - Lane x
     - signed 18 bits, relative to the receiving strip
     - 1/256 px
   * - Lane y
     - unsigned 9 bits, 0 to 256 from the row top
     - 1/256 px
   * - Area accumulator
     - signed 24 bits, wrapping
     - 2\ :sup:`-17` px\ :sup:`2`
   * - Cover accumulator, carry, prefix
     - signed 16 bits, wrapping
     - 1/256 px
   * - Coverage sum
     - signed 26 bits, wrapping
     - 2\ :sup:`-17` px\ :sup:`2`
   * - Coverage cov
     - 0 to 256
     - 1/256 of a pixel
   * - Gain, dose
     - unsigned 8 bits
     -

Within the input contract the winding sum over any point is at most 32 in
magnitude, so no accumulator or carry ever wraps. The widths are nonetheless
fixed, so the model and the RTL also agree outside it.


Contour decoder
---------------

The decoder takes every record through these steps:

1. Widen the four points to 8 fractional bits (T1). A Bezier record gives
   B\ :sub:`j` = P\ :sub:`j` << 4. A uniform B-spline record is converted on each
   axis with

   - B0 = floor((P0 + 4 P1 + P2) x 16 / 6)
   - B1 = floor((4 P1 + 2 P2) x 16 / 6)
   - B2 = floor((2 P1 + 4 P2) x 16 / 6)
   - B3 = floor((P1 + 4 P2 + P3) x 16 / 6)

   B3 of one record and B0 of the next record of the same contour come from the
   same three points, so they are equal and the contour stays closed.

2. Drop the record without a flag if all four y are equal (it adds nothing).
   Otherwise, if B0.y > B3.y, reverse the point order and set the winding bit
   (winding -1). A curve therefore always runs from top to bottom.

3. Check the contract (section Input contract and errors). A record that fails
   any check is dropped, counted and flagged.

4. Count the steps. L is the largest of \|B\ :sub:`j+1`.x - B\ :sub:`j`.x\| and
   \|B\ :sub:`j+1`.y - B\ :sub:`j`.y\| over j = 0 to 2, k is the smallest integer
   with 64 x 2\ :sup:`k` >= L, and the curve takes N = 2\ :sup:`k` steps. Because
   the span check limits L to 2048, k is at most 5, and every step moves less
   than one pixel on each axis.

5. Split a segment with k >= 4 at t = 1/2 (T2). On each axis

   - L1 = floor((B0 + B1) / 2), L2 = floor((B0 + 2 B1 + B2) / 4)
   - M = floor((B0 + 3 B1 + 3 B2 + B3) / 8)
   - R1 = floor((B1 + 2 B2 + B3) / 4), R2 = floor((B2 + B3) / 2)

   The halves (B0, L1, L2, M) and (M, R1, R2, B3) keep the winding, take k - 1 and
   are inserted one after the other, each at its own start row. Both halves share
   M, so the contour stays closed. A stored curve therefore has k at most 4.

A curve is its four control points C0 to C3, k, the winding bit and its start row
C0.y >> 8. A split half can have C0.y = C3.y when the segment is flat at one end.
It is kept, and its steps add nothing.


Step points
-----------

The curve word (interface specification, section Formats inside the top) holds
the control points exactly, as C0 and the offsets Q\ :sub:`j` = C\ :sub:`j` -
C0, with the index of the step at which the next visit resumes. On each axis,
with Q0 = 0,

- a = Q3 - 3 Q2 + 3 Q1, b = 3 Q2 - 6 Q1, c = 3 Q1
- S(j) = a j\ :sup:`3` + b N j\ :sup:`2` + c N\ :sup:`2` j
- P(j) = C0 + (S(j) >> 3k)   (T3)

S(j) is N\ :sup:`3` times the offset from C0 of the exact Bezier point at t =
j/N, so P(0) = C0 and P(N) = C3 exactly, and consecutive curves of a contour
meet at the same point. An engine
computes S at the first step of a visit from the step index and then steps with
exact forward differences. The first plan kept a forward-difference state in the
word instead. That state does not fit exactly in 128 bits, and truncating it at
each write-back moves the curve's end, which leaves the contour open and puts
dose across the rest of the row.

Step j runs from P(j) to P(j+1), with dx = x1 - x0 and dy = y1 - y0 >= 0. Both
are less than 256 in magnitude. For each step the engine computes (T4)

- m = 0 if dx = 0, else floor(dy x 256 / \|dx\|)
- w = 0 if dy = 0, else floor(\|dx\| x 256 / dy)

The lane carries m, which the tiles need to split a step at strip and column
edges, so that no tile needs a divider. The engine uses w for the row clip. A
step with dy = 0 adds nothing, and the engine may send it or leave it out.


Row clip and visits
-------------------

Row *r* covers y from 256\ *r* to 256\ *r* + 256, exclusive at the bottom. A step
belongs to row *r* when y0 < 256(\ *r* + 1) and y1 > 256\ *r*, so it lies in at
most two rows. Where it crosses the boundary Y = 256(\ *r* + 1), the crossing is
(T5)

    xb = x0 + sgn(dx) x (((Y - y0) x w) >> 8), clamped to the range of x0 and x1

The part (x0, y0) to (xb, Y) goes to the upper row and (xb, Y) to (x1, y1) to the
lower row. Both visits compute xb from the step alone and get the same value. A
step that ends exactly on Y belongs only to the upper row, and one that starts
exactly on Y only to the lower row.

A curve is active from its start row to its end row, max(start row, (C3.y - 1) >>
8), so a curve that ends exactly on a row boundary does not visit the row below.
The engine visits each active curve once a row and sends that row's parts in step
order, resuming at the first step that reaches into the row. The pool entry is
freed after the visit in the end row. The order of curves within a row is free,
because the pixel sums are exact integers and do not depend on it.


Tile arithmetic
---------------

A tile takes a part (xa, ya) to (xb, yb) relative to its strip and the row, with
slope m and winding s. If a column edge E (a multiple of 256) lies strictly
between xa and xb, the part is split there (T6), at

    ye = ya + ((\|E - xa\| x m) >> 8), clamped to the range ya to yb

At most one edge can fall inside a part, since \|xb - xa\| < 256. Each piece
(u0, v0) to (u1, v1) is then added to one column (T7):

- column c = floor((u0 + u1) / 512), the column of the piece's midpoint
- cover dc = v1 - v0, negated when the winding bit is set
- area A = dc x (512 - (u0 + u1 - 512 c))
- if 0 <= c < 32, area[c] += A and cover[c] += dc, otherwise the piece is ignored

When the row ends, the tile adds the cover of all 32 columns to the carry from
the west and sends the sum east. Tile 0 takes a carry of 0. The tile then
finishes pixel c, four pixels a cycle in order of c (T8):

- prefix(c) = carry in + cover[0] + ... + cover[c-1], 16 bits wrapping
- sum = (prefix(c) << 9) + area[c], both sign-extended to 26 bits, wrapping
- cov = min(\|sum\| >> 9, 256), the nonzero rule
- dose = (cov x gain) >> 8

A fully covered pixel has cov = 256 and, with the reset gain of 255, a dose of
255.

.. list-table:: Truncation points
   :header-rows: 1
   :widths: 8 27 65

   * - Point
     - Where
     - Operation
   * - T1
     - B-spline conversion
     - floor of the sixths, per axis
   * - T2
     - Split at t = 1/2
     - floor of L1, L2, M, R1 and R2
   * - T3
     - Step points
     - S(j) >> 3k
   * - T4
     - Slopes
     - floor of m and w
   * - T5
     - Row clip
     - ((Y - y0) x w) >> 8, clamped
   * - T6
     - Column split
     - ((\|E - xa\| x m) >> 8), clamped
   * - T7
     - Area and cover
     - exact products of the piece ends, accumulated with wrapping at 24 and 16
       bits, and the carry added with wrapping at 16 bits
   * - T8
     - Dose
     - \|sum\| >> 9 capped at 256, then (cov x gain) >> 8

Every floor at T1, T2 and T3 moves a point toward smaller coordinates by less than
one LSB, and a Bezier curve is a convex combination of its control points. On
each axis a step point therefore lies less than 3 LSB (3/256 px) from the exact
curve, toward smaller x and y. The bound is 2 LSB for a B-spline record that is
not split and 1 LSB for a Bezier record that is not split. The reference model
also reports the chord deviation between step points over random in-contract
segments.


Curve lists and raster
======================

Pending curves wait in linked lists, one for each starting row and pool, with the
bucket chosen as the absolute row mod 256. The bucket word holds the head of
each pool's list and the number of curves each pool holds for that row. The 32
bucket words of the open band (the first band whose marker has not arrived) are
held in flops, so an insertion into the open band costs no table access. They
are written to the table when the band's marker arrives. Free entries are kept
in a bitmap of flops for each pool, so no free list uses pool accesses.

A new curve goes to the pool whose count for its start row is lower (pool 0 on a
tie), or to the other pool if that one has no free entry. The two halves of a
split record are placed one after the other by the same rule. A record is
inserted whole or waits until both halves have entries.

The raster works through marked bands in order and starts a band only after its
marker. Each marked band gives exactly 256 output beats, whether or not it holds
any curve. Each engine keeps its active list in its own pool and relinks each
curve as it writes it back.

An input item waits, with ``ctr_ready`` low once the pipeline is full, in these
cases:

a. a record whose start row is 256 or more rows below the raster row, until the
   raster has moved on
b. a marker that closes band *b*, until the raster has started band *b* - 7, so
   that the bucket words it writes no longer alias unread rows
c. a record while the pools lack free entries for it (a split record needs two)
d. a marker while the open interval changed settings and a sealed set is still
   waiting (section Settings)

The waits have no effect on the pixels. Rules a and b keep the input from
overwriting bucket lists the raster has not yet read when the output stalls. The
first plan had no such rule, and markers arriving during a long stall could
silently overwrite the lists of unread rows.


Throughput
==========

A tile needs 8 cycles to finish a row, so a row takes at least 8 cycles. A row
takes exactly 8 cycles when all of these hold:

- each engine has at most 8 lane beats in the row
- each engine's pool has at most 8 accesses in the row, counting a read for each
  curve visit, a write-back for each curve that continues to the next row and a
  write for each insertion into that pool during the row
- the bucket table has at most 8 accesses in the row

A row that breaks the condition takes at least as many cycles as its largest
count. Balancing the pools by starting row and splitting long segments keep most
rows of up to 16 steps inside it. The rows below fall outside it with the seven
single-port SRAMs, and are the block's known limits on throughput.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Row
     - Largest count
     - Cycles
   * - Eight edges cross the row and each changes segment at its middle, four
       edges a pool
     - 12 pool accesses
     - 12
   * - Eight steep edges, four a pool, two steps each in the row, with an
       insertion into a pool in the same row
     - 9 pool accesses
     - 9
   * - 16 curves, eight a pool, each with one step in the row and continuing
       below
     - 16 pool accesses
     - 16

The testbench prints the measured row time of the first case.


Input contract and errors
=========================

A sender must meet these conditions. The decoder checks each one on the widened
points after orientation:

- every point lies in the frame, 0 <= x <= 65536 (256 px) and y >= 0
- the control polygon is y-monotone, B0.y <= B1.y <= B2.y <= B3.y
- the points span at most 2048 LSB (8 px) in x and, separately, in y
- the start row lies in the open band or below it, and less than 256 rows below
  the open band's first row (the sender knows this row, while it cannot see the
  raster)
- a configuration packet names register 1

A record or packet that breaks the contract is dropped, counts in
``stat_dropped`` and sets ``stat_contract``. A record that starts in a band
whose marker has already arrived fails the start row check.

The decoder does not yet halve a segment whose control polygon is not
y-monotone. Such a segment is dropped and counted, which leaves the rows at the
top and bottom of a smooth B-spline contour wrong. Until halving is built, you
must split contours at their y extremes and send them as monotone Bezier
records.

While both pools are full, input records wait. If the raster then has no marked
band left to work on, no entry can be freed, so the block sets
``stat_overflow``, drops the waiting record and every record up to the next
marker, and counts each of them. Configuration packets in that stretch are still
applied, and the marker is handled normally.

The frame holds 64 bands of 32 rows (2048 rows) and 256 pixel columns. After the
marker of band 63 the open band is band 0 of the next frame. Internally rows are
counted as absolute rows, frame x 2048 + row.


Settings
========

The only setting is the dose gain of each tile, with a reset value of 255. A gain
applies per band. The gain of tile *t* in a band is the last gain written for
*t* by a packet that arrived before that band's marker.

The top keeps the set of the open interval (the packets since the last marker)
and one sealed set. At a marker, if the open interval changed a gain, its set is
sealed for the band that the marker closes. A marker that would seal a second
set waits until the raster starts the band of the first. Configuration packets
themselves never wait. When the raster starts a band that has a sealed set, the
top sends the changed gains down the configuration chain ahead of the band's
first row and raises ``row_apply`` with that row's ``row_end``.

The chain writes only a shadow gain in each tile, and ``row_apply`` copies the
shadow to the active gain before the tile finishes that row. The copy is bound
to the row, not to a cycle, so a raster hold between the two cannot mix rows.
The first plan allowed one pending packet and applied it through the chain
directly. A band that needed two packets then hung the input, and a gain could
reach a row still frozen by the hold.


Raster hold and output
======================

The reorder reads a band out in strip order, 32 rows of strip 0 first. When the
pixel output stalls, the read falls behind the writes, and the band buffer has no
spare port to absorb it. The reorder therefore asserts the raster hold when its
output queue, the presented beat and a two-beat skid, could not take the next
read. The hold is registered once and reaches the row pipeline of every tile and
the engines, lanes and gather in the top in the same cycle. There it closes the
clock gates of the row pipeline, so the whole pipeline freezes in step and no
segment is lost. The skid covers the one cycle of hold latency. The passing bus,
the configuration chain and the decoders are never held.


Reset
=====

``rst_n`` is active low, synchronous to ``clk`` and must stay low for at least
16 cycles. It resets the whole block except the passing bus, which has no reset.
While it is low, every clock gate is open, so flops behind a gate also see the
reset. After ``rst_n`` rises, the top clears the 256 bucket words before it
inserts the first curve, and input items wait in the decoder until then. A reset
clears the curve lists, free bitmaps, settings (both gains to 255), sticky
status, band buffer control and skid, and sets the open band to band 0 of a new
frame. The interface specification gives the behaviour at the ports.


Clocks, modes and test
======================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Clock
     - ``clk``, 1.0 ns in functional mode and 10 ns in shift mode, uncertainty
       30 ps for setup and 8 ps for hold
   * - Domains
     - One. There is no asynchronous input and no synchronizer.
   * - Modes
     - func (``scan_en`` held at 0) and shift (``scan_en`` held at 1)
   * - Scan
     - Full scan with eight chains. Chains 0 to 3 run through the eight tiles,
       entering each tile on the west and leaving on the east through a lockup
       latch. Chains 4 to 7 stay in the top. The chains are stitched by
       location after a first global placement.
   * - Clock gates
     - ``ras_clock_gate`` (an ICG cell, test enable from ``scan_en``) on the
       accumulator banks, idle engines, idle tile pipelines and the raster hold.
       Each gate's enable is ORed with the inverse of ``rst_n``.

Each tile chain ends in a lockup latch because its last flop sits near the east
edge while the next tile's first flop sits near its west edge. Their skew
includes the leaf skew of the tile, which the 8 ps hold margin would not cover.


Floorplan
=========

Tile
----

The tile holds about 3,000 um\ :sup:`2` of cells (22,000 cells). At the starting
utilization of 56% this needs 5,360 um\ :sup:`2`, and at 1.4:1 height to width
the outline is

    width = sqrt(5,360 / 1.4) = 62 um, height = 1.4 x 62 = 87 um

rounded to the placement grid (0.054 um sites, 0.27 um rows, about 322 rows). If
the first synthesis reports another area, the outline is derived again in the
same way.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Placement
   * - West, east
     - 438 each
     - Passing bus 257, lanes 146, ``row_end`` and ``row_apply`` 2, carry 16,
       configuration chain 13, scan 4. Split between M4 and M6, 219 on each,
       spread over the tracks that the supply straps leave free, so about
       0.39 um apart on each layer. West and east pins have the same order and
       height.
   * - South
     - 261
     - ``clk``, ``rst_n``, ``scan_en``, ``hold``, ``pix_valid`` and
       ``pix_data``, on M5 and M3, about 0.24 um apart

Inside the tile the 32 accumulators stand in columns from west to east. The
coverage units and the row finisher lie along the south edge, and the feedthrough
registers lie near the west edge. Routing uses M1 to M6.

Top
---

The eight tiles are placed unmirrored in one row along the north edge, with 4 um
channels (at most 10 um is allowed), so each west pin meets its neighbour's east
pin at the same height on one straight wire. A 20 um column west of tile 0 holds
the passing bus entry register and the lane drivers, and a 15 um column east of
tile 7 holds the exit register. The die width is

    20 + 8 x 62 + 7 x 4 + 15 = 559 um, about 560 um

The SRAMs stand upright, 84 um tall, in one row along the south edge, because
their pins lie along one 84 um edge on M4 and are reached along M4 tracks. Turned
on their side, the seven would need 546 um of the row and their pins would face
across the M4 direction. They stand in pairs, one mirrored, facing each other
across a pin-access channel of about 10 um. The two pools and the bucket table
lie under tiles 0 and 1, beside the decoders and engines. The four band buffers
lie under tiles 3 to 5, in the middle of the gather. The die height is

    84 (SRAM row) + 10 (gather strip under the tiles) + 4 (south pin strip) +
    87 (tile) = 185 um

The die size is set by the tile row and the SRAM height. The top logic fills
the strip between and above the SRAMs and the gather runs just under the tiles.
Pixel outputs reach the south pins on M5 and M7 over the band buffers, whose
blockages stop at M4. Routing uses M1 to M7, and M8 and M9 carry supply only.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Contour input (132), ``rst_n`` beside ``ctr_ready``, passing bus in (257)
       at the heights of tile 0's passing bus pins
   * - East
     - Passing bus out (257) at the heights of tile 7's passing bus pins
   * - South
     - Pixel output (258), ``clk``, ``scan_en``, ``scan_in``, ``scan_out``,
       status (11)

The passing bus takes the entry register, one register in each tile and the exit
register, 10 registers in all. A beat on ``cmap_in`` therefore leaves on
``cmap_out`` exactly 10 cycles later, against the requirement of at most 11. No
hop is longer than one tile and a channel (about 70 um). The spare cycle allows
one more register if a hop misses its budget.

Clock distribution
------------------

The clock enters on the south edge, and a trunk in the gather strip reaches the
south ``clk`` pin of each tile at one insertion delay, so all eight copies of the
tile abstract see the same clock. Skew across all tile flops must stay under
100 ps. Tile-to-tile paths run between registers at the same place in
neighbouring tiles, so their skew is only the mismatch of the trunk. The SRAM
clock pins are on the register tree of the top.


Power grid and IR drop
======================

The tile grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins are
on M6. The top grid puts M7 straps onto the tile's M6 pins and straps on M8 and
M9, which carry nothing else. The static IR drop of 2% a rail is shared between
the levels, because their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share of 2%
     - Reason
   * - Tile
     - 0.5%
     - A dense M5 and M6 mesh leaves every cell within a few microns of a strap
   * - Top
     - 1.5%
     - Carries the whole current from the M9 feed points to every tile pin and
       SRAM

The analysis takes 2 mW for each SRAM, 14 mW for the seven, and runs at TT.


Timing budgets
==============

At 1.0 GHz a register-to-register path has 970 ps after the setup uncertainty,
before OCV and the slow-corner derate (section Corners). The budgets below keep
the paths that cross a boundary or fan out widely well inside it.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Path
     - Budget
     - Content
   * - Carry hop
     - 600 ps
     - Register in tile *k*, 70 um of wire and channel, 16-bit add and register
       in tile *k* + 1
   * - Lane hop, passing bus hop
     - 400 ps
     - Register to register across one tile and a channel
   * - List walk
     - 430 ps
     - Pool read to the next address: SRAM output 240 ps and setup 55 ps (the
       typical model's 218 ps and 50 ps with 10% derate) and the link
       multiplexer. The SRAM model is typical only, so this is an estimate.
   * - Accumulator
     - 700 ps
     - Lane register copied for each group of 8 columns, then the add of each
       lane into the accumulator
   * - Raster hold
     - 600 ps
     - One register in the reorder to the clock gates of every tile, up to
       about 350 um away
   * - ``rst_n`` to ``ctr_ready``
     - 120 ps
     - 1000 - 30 - 450 - 400 ps (period, uncertainty, input and output delay),
       for one AND gate and the wire between adjacent pins
   * - Hold
     - 8 ps
     - Tile-to-tile paths see only the trunk mismatch, and scan crossings go
       through a lockup latch

Hold buffers must stay under 8% of each tile's cell area. SLVT cells may be at
most 28% of the cells, so LVT is used first.


Corners
=======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Corner
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV and the droop derate below
   * - Hold
     - SS and FF
   * - Power and IR drop
     - TT

The 0.63 V library carries no droop allowance, so the IR limit is the droop that
timing must carry. With both rails at their 2% limit a cell sees 0.63 - 2 x
0.0126 = 0.605 V. The kit has no cold slow library either, and at 0.63 V the
cold corner could be the slower one. Both effects were measured on an FO4
inverter chain simulated on the kit's SS models for SLVT, LVT and RVT devices, at
0.63 V and 0.605 V, from -40 C to 100 C (corner study run record, section
Results). Every flavour is slowest at 100 C, because the models invert only below
about 0.55 V, so no cold corner is needed for setup. The slowest point, RVT at
0.605 V and 100 C, is 6.7% slower than the library's condition.

The slow corner therefore carries an extra late derate of 7% on data-path cell
delays, applied in the constraints with this reason. It multiplies the 5% OCV,
so the late data-path cell derate at SS is 1.05 x 1.07 = 1.1235. Clock-path cells
and nets keep 1.05, because droop slows the launch and capture branches alike and
does not change the wires. Early derates, and so hold, are unchanged.
