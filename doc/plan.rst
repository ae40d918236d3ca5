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

A record enters on the west edge, is converted to a Bezier segment and checked
against the input contract. A segment that is not y-monotone or spans more than
8 px is halved until every piece is, and each piece is oriented top to bottom.
A long piece is split in two. Each curve then waits in the curve lists, in a bucket for its starting
row, until the raster reaches that row and one of the two forward-difference
engines reads it from its pool.

In every row each engine steps its active curves in sub-pixel steps, clips the
steps to the row and sends them into tile 0 on its own lane, one step a cycle.
An engine with nothing else to step shares the other engine's visit, and the two
then send alternate steps of that curve.
A curve that continues into the next row keeps its stepping state in a state
store that both engines share, so it is read from the pool only once. The
steps pass east from tile to tile, one register a tile. Each tile clips a step to its
32-pixel strip, splits it at column edges and adds the signed area and cover of
every piece to the accumulators of the row.

At the end of the row a 16-bit cover carry moves east one tile a cycle. Each
tile prefix-sums its row from the carry, applies the nonzero rule and its dose
gain, and sends its 32 dose bytes south. The reorder writes these row segments
into a band buffer of 32 rows and reads each finished band out strip by strip on
the 256-bit pixel output.

The table gives the planned size of each unit and its synthesized count
(``build/synth/LEVEL/units.txt``, counted by instance, so the curve lists and
the engines share one row). The tile is planned at 22,000 cells and the top at
60,000 cells of logic.

.. list-table:: Units and cells
   :header-rows: 1
   :widths: 22 8 46 12 12

   * - Unit
     - Level
     - Function
     - Estimate
     - Synthesis
   * - Packet decoder
     - top
     - Registers the input stream and passes records, configuration packets and
       markers on in stream order
     - 800
     - 658
   * - Contour decoder
     - top
     - B-spline conversion, halving into monotone pieces, orientation, contract
       checks, step count, split
     - 15,500
     - 15,473
   * - Curve lists and forward-difference engines (2)
     - top
     - Bucket table port and the open band's bucket words, free bitmaps,
       insertion and its write queues, raster sequencer, settings control, list
       walk, shared state store, stepping, row clip, slopes, lane output
     - 37,500
     - 54,975
   * - Reorder
     - top
     - Gather of tile rows, band buffer, reader, output queue, raster hold
     - 3,000
     - 2,991
   * - Passing bus, reset, status
     - top
     - Entry and exit registers, reset copies, status outputs
     - 3,200
     - 3,156
   * - Coverage units (2)
     - tile
     - Column split, area and cover of each piece
     - 6,000
     - 3,802
   * - Pixel accumulators (32)
     - tile
     - Double-banked area and cover, one bank filled while the other drains
     - 11,000
     - 10,416
   * - Row finisher
     - tile
     - Carry, prefix sum 4 pixels a cycle, nonzero rule, dose gain, row register
     - 3,500
     - 3,897
   * - Feedthroughs
     - tile
     - Passing bus register, lane registers and rebase, configuration chain
     - 1,500
     - 444
   * - Tile top level
     - tile
     - Buffers and inverters at the ports, outside the units
     -
     - 873

The tile has 19,432 cells (3,244 um\ :sup:`2`) against its plan of 22,000. At
synthesis the top has 77,253 cells and 18,927 registers besides its 15
macros, against its plan of 60,000 and the sign-off limit of 120,000. Release
1.0.1 had 58,837. The paired engines (section Curve lists and raster,
subsection Paired engines) add 18,016 cells and 2,250 registers to the curve
unit: the two-step update and lagged step of both engines, the head register
of each pool, two more queue slots a pool, two more store entries, the
distance registers that keep the end checks off the adders (section Step
points), the distance d3 in each store entry, the picks formed ahead of the row
end and the selects between the engines. The other units moved by under
600 cells between the two netlists.

The requirements estimate 16,000 cells of top logic. The top's plan is larger
because of the function that the requirements ask of it, and four things make
the difference. The run records Top cells and buffers,
Halving step without a stack and Curve unit throughput for rows of up to 16
steps give the figures.

- The contour decoder draws every record. It registers a whole record in each
  of its ten stages so that it can take an item every cycle and meet the clock,
  and its halving step walks the halving tree with one piece held (15,473 cells
  and 3,026 registers, 396 of them in the halving step).
- The engines keep continuing curves in one shared store of 18 entries of 222
  bits (3,996 registers). At release 1.0.1 the store had 16 entries, 3,152
  registers and 406 that staged its write-backs, 8,091 cells with its flags and
  multiplexers. It keeps continuing curves off the pool ports and lets either
  engine step any kept curve, which rows of 16 steps in 8 cycles need (section
  Throughput).
- The write queues hold 9 entries of 139 bits for each pool (2,502 registers)
  and a staging register of 141 bits, so that insertions take only the pool
  cycles that the raster leaves idle. The curve unit has 54,975 cells and
  14,049 registers in all.
- Every register keeps the polarity of the RTL, and the flip-flops that have a
  scan twin have an inverted output only. Inverters restore the polarity behind
  the registers whose readers need it (6,896 of the 12,312 buffers and
  inverters of the release 1.0.1 netlist, of which 154 are buffers).

The passing bus, reset and status row holds 536 registers, the 514 inverters
behind the passing bus registers, and inverters of unit outputs that leave
their unit, which synthesis names at the top level. Sign-off's size check
allows twice the plan, since synthesis settings alone move the count by half.

Layout adds cells to the synthesized netlist. The routed top of release 1.0.1
has 82,583 cells, not counting its 5,983 taps, fill and macros, 23,746 more
than at synthesis. The table sorts them by the step that added them
(``make cells-top``, run record Top cells and buffers).

.. list-table:: Cells of the routed top by origin
   :header-rows: 1
   :widths: 50 15 35

   * - Origin
     - Cells
     - Purpose
   * - Synthesis
     - 56,184
     - 2,653 fewer than synthesized, mostly gates that repair rebuilt
   * - Placer and timing repair
     - 15,989
     - 7,725 buffers, 3,735 inverters and 4,529 resized or rebuilt gates
   * - Hold buffers
     - 7,191
     - 3,769 of the chains end at scan inputs, 614 at data inputs
   * - Clock tree
     - 1,618
     - Clock gate copies, buffers of the register and macro trees
   * - Port buffers
     - 883
     - One buffer at each switching port
   * - Design repair
     - 647
     - Slew, capacitance and fanout
   * - Tie cells
     - 71
     - Constant inputs
   * - Total
     - 82,583
     -

Hold buffers are mostly on the scan shift paths, where neighbouring registers
of a chain hang on leaves of the clock tree that are some 60 ps apart.

The pixel columns of a tile (``COLUMNS``) may be set from 24 to 32 in steps of 4,
choosing the value whose tile count is nearest 22,000 cells. Fewer columns only
make the tile smaller, so ``COLUMNS`` stays at 32. Below 32 the reorder would
need a packing write stage, which is not built.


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
     - A write for each insertion and a read in the row where the curve starts.
       A spilled curve costs a read and a write in its row and a read in the
       next.
   * - ``u_bucket``
     - fakeram7_256x32
     - 8.36 x 42
     - Pending-list heads and counts for 256 rows
     - A read for each marked row and a clearing write if it held curves, a
       write for each run of insertions into one open-band bucket, a read and
       a write for each insertion beyond the open band, a read of each bucket
       first used in a band that had such insertions, 256 clearing writes
       after reset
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
is arithmetic. Apart from the nine truncation points T1 to T9, every operation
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
   * - Curve coefficients a, b, c of x
     - signed 15, 15 and 14 bits
     - 1/256 px
   * - Curve coefficients a, b, c of y
     - signed 14 and 14 bits, unsigned 13 bits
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

The decoder is a pipeline of ten stages behind an input skid register, with a
halving step beside stages 6 and 7. Stage 1 registers the item before any
arithmetic, because the skid select drives every bit. Stages 2 to 4 widen the
points, stage 5 forms the moves between points and the rows' offsets from the
open band, stage 6 checks the contract and decides whether the record needs
halving, stage 7 orients, stage 8 counts the steps, stage 9 splits, and stage
10 is the output register. A spare register beside the output takes a beat
while the curve unit is not ready, so that its ready signal reaches only the
output register. No stage holds more than one wide sum. An ordinary record
(y-monotone, L <= 2048 on both axes) passes stage 6 straight into stage 7, so
the decoder takes one every cycle, and it leaves the decoder 10 cycles after it
is taken if it meets no stall. The decoder takes every record through these
steps:

1. Widen the four points to 8 fractional bits (T1). A Bezier record gives
   B\ :sub:`j` = P\ :sub:`j` << 4. A uniform B-spline record is converted on each
   axis with

   - B0 = floor((P0 + 4 P1 + P2) x 16 / 6)
   - B1 = floor((4 P1 + 2 P2) x 16 / 6)
   - B2 = floor((2 P1 + 4 P2) x 16 / 6)
   - B3 = floor((P1 + 4 P2 + P3) x 16 / 6)

   B3 of one record and B0 of the next record of the same contour come from the
   same three points, so they are equal and the contour stays closed.

   The decoder forms each point as 16 times a near control point plus floor(n
   / 3) of a signed n, for example B1 = 16 P1 + floor(16 (P2 - P1) / 3). For any
   16-bit inputs \|n\| <= 1048560, which is a multiple of 3, so v = n + 1048560
   fits 21 bits. With v = 256 h + l and then h + l = 256 h' + l', floor(v / 3) =
   85 h + 85 h' + floor((h' + l') / 3) exactly, where h' + l' <= 287. Every
   input is therefore widened exactly.

2. Drop the record without a flag if all four y are equal (it adds nothing).

3. Check the contract (section Input contract and errors). A record that fails
   any check is dropped, counted and flagged.

4. Halve the record at t = 1/2 until every piece can go on (T2). Each piece is
   judged by its points floored to 8 fractional bits, which is what goes on. It
   goes on when the floored control polygon is y-monotone (B0.y <= B1.y <= B2.y
   <= B3.y or the reverse) and has L <= 2048 on both axes, with L as in step 6.
   A piece at depth 9, after nine halvings, that still fails goes on as its
   chord (B0, B0, B3, B3) of the floored end points. Any other piece is halved
   exactly into (B0, (B0 + B1) / 2, (B0 + 2 B1 + B2) / 4, M) and (M, (B1 + 2 B2
   + B3) / 4, (B2 + B3) / 2, B3), with M = (B0 + 3 B1 + 3 B2 + B3) / 8, and the
   left piece is taken first, so pieces leave in curve order. The halving step
   keeps 27 fractional bits below the LSB, 3 for each level, so the pieces share
   their end points exactly, and floors each point once as the piece goes on. A
   piece whose four y are then equal is dropped without a flag.

5. Orient each piece. If B0.y > B3.y, reverse the point order and set the
   winding bit (winding -1). A curve therefore always runs from top to bottom.

6. Count the steps. L is the largest of \|B\ :sub:`j+1`.x - B\ :sub:`j`.x\| and
   \|B\ :sub:`j+1`.y - B\ :sub:`j`.y\| over j = 0 to 2, k is the smallest integer
   with 64 x 2\ :sup:`k` >= L, and the curve takes N = 2\ :sup:`k` steps. Because
   halving limits L to 2048, k is at most 5, and every step moves less than one
   pixel on each axis.

7. Split a piece with k >= 4 at t = 1/2 (T3). On each axis

   - L1 = floor((B0 + B1) / 2), L2 = floor((B0 + 2 B1 + B2) / 4)
   - M = floor((B0 + 3 B1 + 3 B2 + B3) / 8)
   - R1 = floor((B1 + 2 B2 + B3) / 4), R2 = floor((B2 + B3) / 2)

   The halves (B0, L1, L2, M) and (M, R1, R2, B3) keep the winding, take k - 1 and
   are inserted one after the other, each at its own start row. Both halves share
   M, so the contour stays closed. A stored curve therefore has k at most 4 and
   L at most 1024, so it spans at most 3072 LSB in y and visits at most 13 rows.

A curve is its four control points C0 to C3, k, the winding bit and its start row
C0.y >> 8. A split half can have C0.y = C3.y when the piece is flat at one end.
It is kept, and its steps add nothing. Each piece reaches the curve unit as a
record of its own, one curve or the two halves of a split, with the last bit set
on its final curve.

Halving halves every first difference of a piece exactly and quarters its
second differences. Within the frame and the window every first difference of a
record is at most 65536 LSB and every second difference at most 131072 LSB in
magnitude. Every piece at depth 5 therefore has L <= 2048, which flooring keeps,
and every piece at depth 9 has second differences of at most 0.5 LSB and end
points at most 384 LSB apart. Its chord lies within 3/4 of that, 3/8 LSB, of the
curve on each axis. The chord is y-monotone and takes k <= 3.

Flooring keeps the order of values, so a floored piece that is not y-monotone
comes from an exact piece that is not. The derivative dy/dt of a cubic is a
quadratic, and an exact piece whose control polygon is not y-monotone contains
one of its zeros, or its vertex when it has fewer than two zeros, strictly
inside. At each depth at most two pieces are therefore halved for monotony
alone. Depths 0 to 4 halve at most 31 pieces and depths 5 to 8 at most 8, so a
record becomes at most 40 pieces and at most 80 curves. Records of smooth
contours become few pieces. A circle of radius 90 px drawn by 12 B-spline
records whose points hold the y extremes gives 48 curves, and one of radius 5 px
from 8 records gives 10.

The halving step holds one piece at a time and keeps no right halves for
later. Halving is exact at 27 extra fractional bits, so every move from one
piece to the next is an exact sum of the current piece's four points on each
axis, and the step uses three moves:

- down to the left half, as in step 4
- on to the next piece of the same size along the curve, (B3, 2 B3 - B2,
  4 B3 - 4 B2 + B1, 8 B3 - 12 B2 + 6 B1 - B0)
- up to the piece of twice the size that starts at the same point, (B0, 2 B1 -
  B0, 4 B2 - 4 B1 + B0, 8 B3 - 12 B2 + 6 B1 - B0)

The step counts the depth of its piece and the piece's index among the
2\ :sup:`depth` pieces of that depth. Halving doubles the index. After a piece
goes on, the step moves on to the next index and then up, halving the index,
for as long as the index is even. The piece it reaches is the right half that
a depth-first walk takes next, so the pieces and their order are those of the
walk. The record ends with the piece whose index is 2\ :sup:`depth` - 1.

Two banks of four 46-bit points hold the piece's x and y. They swap every
cycle, and one adder set applies the move to the bank in front, so a move takes
two cycles. Each moved point is one sum of up to six terms. The step judges a
piece in one cycle, from the floored points of both banks, and then moves it in
two. A piece that goes on leaves in the first of these cycles and waits there
while stage 7 is full. A record of n pieces whose last piece has depth d keeps
the halving step busy for 8 n - 6 - 2 d cycles when stage 7 never waits, at
most 8 n - 8, and so takes 8 n - 5 - 2 d cycles of the decoder's input, one
more when the last piece is split. Stage 9 sends the two curves of a split
piece in two cycles. Pieces leave at least 3 cycles apart, which hides that
cycle behind every piece but the last. Stage 6 drops an item (a horizontal
record, or a record or packet that breaks a checked condition) and starts a
halving without waiting for stage 7. A dropped item right behind a halved
record, or a dropped item or halved record among the three items behind a split
curve, therefore uses a cycle in which the items ahead wait, and a stream takes
fewer cycles than the sum of its items' counts. The step has 396 registers, 368
of them in the two banks. While the step is idle, eight clock gates, one for
each point of each bank, stop the banks, which would otherwise swap the last
piece's axes every cycle. Stage 6 and the stages before it wait while the step
is busy, and ``ctr_ready`` falls once they, the skid register and both entries
of the input register are full.


Step points
-----------

The curve word (interface specification, section Formats inside the top) holds
C0 and, on each axis, the exact power-basis coefficients of the curve. With the
offsets Q\ :sub:`j` = C\ :sub:`j` - C0 (Q0 = 0)

- a = Q3 - 3 Q2 + 3 Q1, b = 3 Q2 - 6 Q1, c = 3 Q1
- S(j) = a j\ :sup:`3` + b N j\ :sup:`2` + c N\ :sup:`2` j
- P(j) = C0 + (S(j) >> 3k)   (T4)

S(j) is N\ :sup:`3` times the offset from C0 of the exact Bezier point at t =
j/N, so P(0) = C0 and P(N) = C3 exactly, and consecutive curves of a contour
meet at the same point.

An engine starts a curve at step 0 from the differences D1 = a + b N + c N\
:sup:`2`, D2 = 6 a + 2 b N and D3 = 6 a, which need only shifts and adds. It
keeps each axis as a position in 1/256 px and a remainder of 3k bits, and adds
the differences once a step, so every step point is the exact P(j) truncated
once. When a curve continues into the next row, this state (position, remainder
and differences of both axes, k, steps left, winding, pool entry and pool, 197
bits, with the distance d3 of the next paragraph, 25 bits) goes into the shared
state store. Nothing is written back to the pool and nothing is truncated
between rows. The first plan wrote a truncated difference state back to the pool
after each row, which moved the curve's end and left contours open (design
review, S4).

An engine of a pair (section Curve lists and raster, subsection Paired engines)
advances two steps a cycle. The state *m* steps on is a closed form of the
current state: S grows by *m* D1 + C(*m*, 2) D2 + C(*m*, 3) D3, D1 becomes D1 +
*m* D2 + C(*m*, 2) D3, and D2 becomes D2 + *m* D3. The single step is this form
for *m* = 1, so the form gives the state of *m* single steps bit for bit, and
the position and remainder follow from the new S as in T4. Each engine builds
the form for *m* = 2 on both axes beside the single step, in the same cycle, and
for *m* = 3 on the y travel alone.

.. list-table:: Two-step update of an axis
   :header-rows: 1
   :widths: 36 38 26

   * - Value
     - Sum
     - Width
   * - Sum of the two moves
     - remainder + 2 D1 + D2
     - 23 bits
   * - Move of two steps
     - bits 3k + 9 to 3k of that sum
     - 10 bits signed
   * - Position, remainder
     - position + move, low 3k bits of the sum
     - 18 bits (x), 13 bits (y), 12 bits
   * - First difference
     - D1 + 2 D2 + D3
     - 23 bits
   * - Second difference
     - D2 + 2 D3
     - 23 bits
   * - Distance after two steps (y)
     - distance - (2 D1 + D2)
     - 25 bits
   * - Distance after three steps (y)
     - distance - (3 D1 + 3 D2 + D3)
     - 25 bits

A stored curve has every control move at most 1024 and N <= 16, so in units of
2\ :sup:`-(8+3k)` px the first difference is below 2\ :sup:`20`, the second
below 2\ :sup:`18` and the third below 2\ :sup:`15` in magnitude, and the 23-bit
sums never wrap. One step moves at most 192 LSB and two steps at most 384, which
the 10-bit move holds. The y travel of five steps stays below 2\ :sup:`24`, so
the 25-bit distance holds it.

Each engine keeps the distances to the row's lower edge after 0, 1, 2 and 3
steps of its state in registers (d0 to d3), so that its end checks are sign and
zero tests of registers and no adder lies between them and the choice of the
next visit. A step of one shifts them to d1 to d4 and a step of two to d2 to
d5. The y move of step *j* + *m* is the first difference *m* steps on, F\ :sub:`m`
= D1 + *m* D2 + C(*m*, 2) D3, and each engine keeps F3 and F4 in registers too,
so that d4 = d3 - F3 and d5 = d3 - F3 - F4. A step of one moves them to F4 and
F4 + D2 + 4 D3, a step of two to F4 + D2 + 4 D3 and F4 + 2 D2 + 9 D3. A visit
loaded from a head register, a store entry or a staging register brings its
distances and travels, formed beside the load select from its own fields, and
a join copies the other engine's registers. A store entry and a staging
register also hold d3 as the engine that wrote the curve back found it, rebased
to the next row, since its sum of eight terms would be the longest path of a
store read.

Step j runs from P(j) to P(j+1), with dx = x1 - x0 and dy = y1 - y0 >= 0. Both
are less than 256 in magnitude. For each step the engine computes (T5)

- m = 0 if dx = 0, else floor(dy x 256 / \|dx\|)
- w = 0 if dy = 0, else floor(\|dx\| x 256 / dy)

The lane carries m, which the tiles need to split a step at strip and column
edges, so that no tile needs a divider. The engine uses w for the row clip. A
step with dy = 0 adds nothing, and the engine does not send it.


Row clip and visits
-------------------

Row *r* covers y from 256\ *r* to 256\ *r* + 256, exclusive at the bottom. A step
belongs to row *r* when y0 < 256(\ *r* + 1) and y1 > 256\ *r*, so it lies in at
most two rows. Where it crosses the boundary Y = 256(\ *r* + 1), the crossing is
(T6)

    xb = x0 + sgn(dx) x (((Y - y0) x w) >> 8), clamped to the range of x0 and x1

The part (x0, y0) to (xb, Y) goes to the upper row and (xb, Y) to (x1, y1) to the
lower row. Both visits compute xb from the step alone and get the same value. A
step that ends exactly on Y belongs only to the upper row, and one that starts
exactly on Y only to the lower row.

A curve is active from its start row to its end row, max(start row, (C3.y - 1) >>
8), so a curve that ends exactly on a row boundary does not visit the row below.
The engines visit each active curve once a row, one engine alone or both as a
pair (section Curve lists and raster), and send that row's parts. A curve whose
last steps have no height and lie on a row boundary is still visited in the row
below, where those steps are taken and not sent. A visit ends at the step that reaches the row's lower edge or at the
curve's last step. A step that crosses the edge is kept whole in the store and
taken again in the next row, where only its lower part is sent. The pool entry
is freed after the curve's last step. The order of curves within a row is free,
because the pixel sums are exact integers and do not depend on it.


Tile arithmetic
---------------

A tile takes a part (xa, ya) to (xb, yb) relative to its strip and the row, with
slope m and winding s. If a column edge E (a multiple of 256) lies strictly
between xa and xb, the part is split there (T7), at

    ye = ya + ((\|E - xa\| x m) >> 8), clamped to the range ya to yb

At most one edge can fall inside a part, since \|xb - xa\| < 256. Each piece
(u0, v0) to (u1, v1) is then added to one column (T8):

- column c = floor((u0 + u1) / 512), the column of the piece's midpoint
- cover dc = v1 - v0, negated when the winding bit is set
- area A = dc x (512 - (u0 + u1 - 512 c))
- if 0 <= c < 32, area[c] += A and cover[c] += dc, otherwise the piece is ignored

When the row ends, the tile adds the cover of all 32 columns to the carry from
the west and sends the sum east. Tile 0 takes a carry of 0. The tile then
finishes pixel c, four pixels a cycle in order of c (T9):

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
     - Halving
     - floor of each piece's points from 35 to 8 fractional bits
   * - T3
     - Split at t = 1/2
     - floor of L1, L2, M, R1 and R2
   * - T4
     - Step points
     - S(j) >> 3k
   * - T5
     - Slopes
     - floor of m and w
   * - T6
     - Row clip
     - ((Y - y0) x w) >> 8, clamped
   * - T7
     - Column split
     - ((\|E - xa\| x m) >> 8), clamped
   * - T8
     - Area and cover
     - exact products of the piece ends, accumulated with wrapping at 24 and 16
       bits, and the carry added with wrapping at 16 bits
   * - T9
     - Dose
     - \|sum\| >> 9 capped at 256, then (cov x gain) >> 8

Every floor at T1 to T4 moves a point toward smaller coordinates by less than
one LSB, and a Bezier curve is a convex combination of its control points. A
chord replaces its curve by at most 3/8 LSB to either side on each axis. On each
axis a step point therefore lies less than 4.375 LSB from the exact curve, and
less than 4 LSB toward smaller x and y outside chord pieces. The distance is
less than 4.375 x sqrt(2) = 6.2 LSB (0.024 px). The reference model's deviation
study measures the step points of 4,000 ordinary records and 1,500 records
placed anywhere in the frame and the window against the exact curve (seed
20260). The largest deviations are 0.0108 px on ordinary records and 0.0151 px
on the others. Chords are rare, and most are horizontal once floored and add
nothing. The study therefore adds one record, found by search, whose chord is
not, and its chord's steps lie 0.0039 px from the curve.
The study also holds the drawn area of eleven shapes, four of them with records
that hold y extremes or span up to 150 px, to within 0.03 px\ :sup:`2` per pixel
of outline of the exact area.


Curve lists and raster
======================

Pending curves wait in linked lists, one for each starting row and pool, with the
bucket chosen as the absolute row mod 256. The bucket word holds the head of
each pool's list and the number of curves each pool holds for that row. The 32
bucket words of the open band (the first band whose marker has not arrived) are
held in flops, so an insertion there needs no table read. Each insertion into
an open-band bucket is written through to the table by one pending word, which
takes every further insertion into the same bucket, so a run of insertions into
one bucket costs one write. Free entries are kept in a bitmap of flops for each
pool, so no free list uses pool accesses. After reset the curve unit clears the
256 bucket words, one a cycle, before it takes the first item.

A new curve goes to the pool whose count for its start row is lower, or on a tie
to the pool that did not take the previous curve, so that curves starting in
different rows spread over both engines. If the chosen pool has no free entry,
the other takes the curve. The two halves of a split record are placed one after
the other by the same rule. A record is inserted whole or waits until the pools
have entries for both halves.

The insertion decides a curve's pool, entry, link, bucket word and pool word in
the cycle it takes the curve. The curve is then registered once and queued in a
write queue of 9 entries for its pool. An entry holds the pool word, its pool
entry and the start row's bits 7 to 4, which with the row mod 16 in the word
tell the raster which row the write belongs to (139 bits). The oldest entry
writes the pool in any cycle the pool's engine leaves the port idle. Insertions
therefore never take a cycle from the raster, and the input waits only while the
chosen pool's queue is full. Nine entries is the least depth that keeps the
input ahead in the ``dr3`` rows (run record Curve unit throughput for rows of up
to 16 steps). An open-band bucket word that is still to be written when an
insertion moves to another bucket goes to a second word register, which is
written as soon as the raster leaves the table idle.

The raster works through marked bands in order and takes a marker at once. It
fetches each row's bucket word ahead of the row, but only once no pool write or
bucket word for that row is still queued, so an engine never reads an entry
before its write. It clears the word if it held curves. Each marked band gives
exactly 256 output beats, whether or not it holds any curve.

Each engine walks its own pool's list ahead of the steppers and queues up to
five curves, because only that engine reads the pool. The front curve of each
queue is decoded into a head register of 206 bits, which holds its start state
(section Step points), its pool entry and its row, ready for either engine to
load. In the cycle of a take the head register loads the entry behind the
front, so it offers one curve a cycle while the queue holds curves, and a curve
captured into an empty queue reaches it in the next cycle. When a spilled curve
joins the queue at its front, the head register loads that curve in the next
cycle and offers none during that cycle, so a spilled curve never waits behind
a curve of a later row.

The output row is the row whose visits the engines take, up to its row end.
The walk reads a row's list only once the row before it is the output row, so
it runs at most one row ahead, and it takes the queue's last slot for the row
after the output row only once the output row's spill list has been read. In
the cycle that brings the data of a row's last new curve, the engine reads the
head of the next row's list if its bucket word is ready. The walk has passed a
row once the word of the row's last curve is in the queue, and a read in flight
or a word caught under the hold still counts as a curve of its row.

A curve that continues into the next row is kept in a state store that both
engines share. It has 18 entries of 222 bits, the stepping state, the curve's
pool and its distance d3 (section Step points). A new curve that continues takes
a free entry. The entry stays held while the curve is stepped in later rows, and
each visit that continues writes the state back in place, so a kept curve never
needs a new entry, whichever engine steps it. The entry is freed with the
curve's pool entry in the cycle of its last step. The free bitmap of each pool
takes a release from each engine in a cycle.

Besides its state, each entry has three flags:

.. list-table:: State store flags
   :header-rows: 1
   :widths: 20 80

   * - Flag
     - Meaning
   * - held
     - Set when an engine requests the write of a new curve's state, cleared
       when the curve's last visit ends
   * - due
     - Set when a write-back reaches the entry, cleared when an engine takes
       the entry. Only entries with this flag set can be taken.
   * - row parity
     - Parity of the row the entry is due in, written with the state

An entry that has been visited in a row is therefore never taken again in that
row, by either engine. The curve that goes on into the next row without a store
write keeps its entry held with the due flag clear, and its engine writes the
entry back, or frees it, when that visit ends.

Either engine can take any visit of the row: a new curve from either pool's
head register, a kept curve from the store, a write-back of the cycle before
from its staging register at a row end, or a share of the other engine's visit
(subsection Paired engines). An engine takes its next visit in the cycle in
which it sends its last step of the visit, in the order of the table Sources
of the next visit. The store offers engine 0 its lowest due entry of the row and engine 1
its highest, and a single due entry to both. These choices are made a cycle
ahead and registered, so each store read starts from flops. A choice made in a
cycle leaves out the entries that either engine takes in that cycle, and it
counts a write-back held in a staging register as due, with that write's row
parity. It offers the output row's due entries, and in a row-end cycle the next
row's, which an engine takes only in that cycle.

A write-back is registered in a staging register before it reaches its entry,
and the entry can be taken from the second cycle after the write. The store's
two read ports take either staging register as well as the entries, so at a row
end an engine can also take a write-back of the cycle before straight from its
staging register, and a take in the cycle in which that write reaches its entry
clears the entry's due flag. A curve written back two or more cycles before a
row end is therefore taken from the store at the row end, and one written back
in the cycle before from its staging register. A curve whose visit reaches the
edge in the row-end cycle is not written back, because its engine goes on with
it.

A row ends (``fire``) in the first cycle in which both engines are done with
it, at least 8 cycles after the row before ended, and not while a band's gains
are still being sent (section Settings). An engine is done once it sends no
further step of the row, both walks have passed the row, both spill lists of
the row are read, and no head register, queue, staging register or store entry
offers a visit of the row. In the row-end cycle each engine loads its first
visit of the next row in the order of the sources. An engine whose last step
of the row reaches the edge goes on with that curve without a store write,
whether or not a new curve of the next row waits. On the engine that finishes
last, the last step of a row and the first step of the next are therefore in
consecutive cycles. While a write-back due in the output row is staged, the
store reports it as pending, and no engine is done with the row until it is
taken (design review, K5). A staged write-back due in a later row does not hold
the row end.

A new curve that continues takes a free entry, requested by the engine that
sends its visit's last step, engine 0 taking the lowest and engine 1 the
highest. Engine 1 takes one only while at least two are free, so that the two
engines never take the same entry. A request in cycle *c* sees every grant up
to cycle *c* - 1 and every release up to cycle *c* - 2. A new curve that finds
no entry for its engine is spilled: its pool word is read and written back by
its pool's engine, whichever engine stepped it, with its link set to the head
of the spill list of the next row. Each pool keeps the head of one spill list
for each row parity. Its spill queue has four entries, each with the parity of
the row it spills into, and takes a push from each engine in a cycle. An
engine's stepping waits while the spill queue of its curve's pool has fewer
than two free entries, and its walk and pool port go on. A spill costs a read
and a write of the pool, and a row's spill list is read only once its pool's
spill queue holds no spill into that row.

No curve is spilled in a row *R* of at most 16 steps whose row before has at
most 16 steps. In the first cycle of *R* the entries that a request sees held
belong to *R*'s kept curves and to curves of *R* - 1 that ended in the row-end
cycle, all of them visits of *R* - 1, and in any later cycle they belong to
curves of *R*'s visits. Either way at most 16 of the 18 entries are held, so
both engines find an entry. A row of more than 16 steps, or the row after one,
can spill. An engine reads a row's spill list only once the row is stepped,
which is after every visit of the row before has ended and its spill write is
done, so no curve is spilled into a list that has been read. Each spilled curve
is then stepped again from step 0. The steps above the row are taken but not
sent, so the lane parts are the same as from the store.

An input item waits, with ``ctr_ready`` low once the pipeline is full, in these
cases:

a. a record whose start row is 256 or more rows below the row whose bucket the
   raster fetches next, until the raster has moved on
b. a marker, while 224 or more marked rows are still unfetched, that is until
   the raster has fetched the first row of band *b* - 7 for the marker of band
   *b*, so that the bucket words written for the new band no longer alias unread
   rows
c. a record while the pools lack free entries for it (a split record needs two)
d. a marker while the open interval changed settings and a sealed set is still
   waiting (section Settings)
e. a record while its pool's write queue is full

The waits have no effect on the pixels. Rules a and b keep the input from
overwriting bucket lists the raster has not yet read when the output stalls.

.. list-table:: Port order
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Order
   * - Each pool
     - The engine's spill reads and write-backs, spill-list reads and
       new-curve reads, then the oldest entry of the insertion's write queue
   * - Bucket table
     - The raster's fetch and clear, then an insertion's read of a bucket word
       beyond the open band, then the second word register, the pending word or
       an insertion's write beyond the open band, in that order


Paired engines
--------------

Each engine sends one step a cycle, so a row of 16 steps keeps both engines
busy in every one of its 8 cycles. The engines share a row by pairing. An
engine that has nothing else to take joins the other engine's visit, and from
the next cycle each of them sends every second remaining step of that curve.
Each engine of a pair advances by two steps a cycle with the two-step update of
section Step points and sends one of them. No engine needs to know ahead how
many steps a visit has. Each engine compares the distance to the row's lower
edge with the y travel of its next one, two or three steps, and the engine that
sends a visit's last step writes the state back, as a single engine does. The
order of the steps within a visit is free for the same reason as the order of
curves in a row, so the two engines' lanes may carry a visit's steps in any
interleaving.

An engine that holds the state before step *j* can send step *j* (normal) or
step *j* + 1 (lagged). The lagged step runs from the one-step position to the
two-step position, and its move is the two-step move less the one-step move. An
engine alone on a visit is normal and advances one step a cycle. A step reaches
the edge when the distance after it is at most 0, and it crosses the edge when
that distance is -N\ :sup:`3` or less, so that its end lies below the row. A step that reaches the edge without crossing it
ends on the edge.

.. list-table:: What an engine holding step *j* sends
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - Sends
     - The step is the visit's last when
     - It sends again in the next cycle when
   * - Alone, normal
     - step *j*
     - step *j* reaches the edge, or 1 step is left
     - step *j* is not the last
   * - Paired, normal
     - step *j*
     - step *j* reaches the edge, or 1 step is left
     - neither step *j* nor *j* + 1 reaches the edge, and 3 or more steps are
       left
   * - Paired, lagged
     - step *j* + 1, if step *j* does not reach the edge and 2 or more steps
       are left
     - step *j* + 1 reaches the edge, or 2 steps are left
     - none of steps *j* to *j* + 2 reaches the edge, and 4 or more steps are
       left

An engine takes its next visit in any cycle in which the last column of the
table is false for its mode, whether or not the step it sends is the visit's
last. An engine sends nothing in a cycle only after a pair start on a visit of
one step, and it is then free in that cycle. A
step with no height takes its cycle but is not sent, and a step above the row (a
spilled curve taken from step 0) is not sent either.

A pair forms in two ways, and neither costs a cycle.

- Pair start. When the only visit left to take is offered to both engines in
  the same cycle, both load the same state, engine 0 in normal mode from step 0
  and engine 1 in lagged mode. At a row end an engine with nothing else to take
  starts a pair in the same way on the curve that the other engine goes on
  with. It loads the same rebased state, which the other engine's write-back
  select forms in that cycle, and the engine that goes on is the normal one.
  That engine learns of the pair from the other engine's flag registered in
  the pair-start cycle, as at a join, and is paired from the next cycle. A pair
  start from a head register or a store entry counts as one take.
- Join. An engine that comes free with nothing else to take loads the registers
  of the other engine when that engine is alone on a visit in normal mode,
  holds step *j*, and neither step *j* nor step *j* + 1 is the last of its
  visit. In that cycle the other engine sends step *j* and advances one step.
  From the next cycle the joining engine sends step *j* + 1 and the other
  engine step *j* + 2, both lagged, because the joining engine's registered
  join flag tells the other engine of the join. A join on a visit with fewer
  steps left would leave both engines on the last step, and it saves no cycle.

A pair keeps its visit until the visit ends. The engine that sends the visit's
last step writes the state back, frees the pool and store entries, or spills
the curve, exactly as a single engine does, and the other engine writes
nothing. Both engines copy the curve's store entry, pool and pool entry when the
pair forms. No pair goes on across a row end as a pair: the engine that sends
the last step of a visit that reaches the edge goes on alone, and the other
engine may start a new pair on it.

.. list-table:: State written back, or carried on, by the engine that sends the last step
   :header-rows: 1
   :widths: 24 38 38

   * - Mode
     - Last step crosses the edge
     - Last step ends on the edge
   * - Normal (holds step *j*)
     - its own registers, step *j*
     - its one-step update, step *j* + 1
   * - Lagged (holds step *j*)
     - its one-step update, step *j* + 1
     - its two-step update, step *j* + 2

In every case y is rebased by -256 and the distance by +256 N\ :sup:`3`.

.. list-table:: Sources of an engine's next visit, in order
   :header-rows: 1
   :widths: 6 30 64

   * - Order
     - Source
     - Rule
   * - 1
     - Its own visit that goes on
     - At a row end only, when its last step of the row reaches the edge and
       the curve goes on
   * - 2
     - A new curve
     - From the head register of the pool that has more of the row's new
       curves still to take, its own pool on a tie
   * - 3
     - A staging register
     - At a row end only, a write-back of the cycle before, its own engine's
       first
   * - 4
     - The store
     - A kept curve due in the row, engine 0 the lowest entry and engine 1 the
       highest
   * - 5
     - A new curve of the other pool
     - Its head register
   * - 6
     - The other engine's visit
     - A join, or at a row end a pair start on the curve that the other
       engine goes on with

When both engines come free in one cycle, engine 0 chooses first, and engine 1
takes the next source on its list that engine 0 does not take. A source that is
the only one left goes to both, as a pair start. Engine 0 takes at most one
source, so engine 1 forms its pick for each source that engine 0 could take, and
for none, beside engine 0's pick, and engine 0's choice only selects among them;
the two picks are not in series. The row end is among the latest signals of a
cycle, so each engine also forms its picks both for a cycle inside the row and
for a row-end cycle, and the row end selects between them. Each pool counts the
new curves of the output row, and of the next row, that are still to be taken. A
count is loaded from the bucket word's count when the walk starts the row and
falls by one at every take of that pool's head for the row, by either engine. A
count of 127 means unknown and does not fall. Taking the pool with more curves
left first lets both pools run out together, so that neither engine waits at the
row's end for the other pool's head register, which brings one curve a cycle.
The counts only order the takes, so a wrong count costs cycles and never pixels.

.. list-table:: Cycles of each step of the mechanism
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - Two-step update, lagged step, end checks
     - Inside the cycle of the step they belong to
   * - Pair start and join
     - None. Both engines send a step in the next cycle.
   * - Choice of the next visit
     - In the cycle of the engine's last step, the store's picks registered a
       cycle ahead
   * - New curve from its read to its first step
     - Read in cycle *c*, in the queue at the end of *c* + 1, in the head
       register at the end of *c* + 2, taken in *c* + 3, first step in *c* + 4
   * - Write-back to a take of the same curve
     - At a row end, the next cycle from the staging register, otherwise the
       second cycle from the store

Two paths cross between the engines in one cycle. The join reads the other
engine's distance registers and flags into this engine's load select. The pair start at a row end reads the other engine's registers
through its step adders, write-back select and rebase into this engine's load
select, the path of an engine's own row-end load with the wire between the
engines added. The engine-1 choice after engine 0's take is a third, short
path. All three are single-cycle paths, timed as such (section Timing budgets).

The raster hold freezes both engines, their modes and the flags between them,
the queues, the head registers and the store, so a pair goes on in the first
unheld cycle where it stopped. A reset clears every valid bit, flag, count and
pointer of the engines and the store: the visit, pair, lag and join flags, the
head registers' valid bits, the counts of curves to take, the queue and spill
queue counts, the staging registers' valid bits and the registered picks. A
reset in the middle of a row drops the row, its pairs and its write-backs with
everything else in flight, and the first row after it starts from empty lists
once the bucket words are cleared.


Throughput
==========

A tile needs 8 cycles to finish a row, so rows end at least 8 cycles apart. Each
engine takes one step a cycle, and a pair shares any visit between both
engines, so a row of *T* steps needs ceil(*T*/2) cycles when its visits are
there in time. *T* counts every step taken in the row, one lane beat each, and
a step with no height takes its cycle but is not sent. A row of at most 16
steps takes exactly 8 cycles when:

- each of the three rows before it has at most 16 steps, so that no curve was
  spilled into the row or into the row before it
- its new curves lie on the two pools as the pool rule places them, with at
  most one more of them on either pool
- the raster did not wait for a band's marker at the row or at the row before
  it, since a row's bucket word is fetched only once its band is marked, and
  its new curves reach the head registers five cycles after that
- over the band, each pool's accesses fit in the band's 256 cycles: a read for
  each curve that starts in the band and a write for each insertion made while
  the band is rasterized, so that the input stays ahead of the raster
- over any stretch of the band, the accesses of each pool's engine and the
  insertions that arrive for that pool exceed the stretch's cycles by at most
  the 9 slots of its write queue, so that the input never waits on a full queue
- over the band, the bucket table's accesses fit in its 256 cycles: a fetch and
  a clear for each row, a write each time an insertion moves to another bucket
  of the open band, and a read and a write for each insertion beyond the open
  band
- over the band, the input's items fit in its 256 cycles: one cycle for each
  record, packet and marker, one more for each record that is split, 8 n - 5 -
  2 d for a record halved into n pieces whose last piece has depth d and one
  more when that piece is split (section Contour decoder), and at least 3 for
  each curve that starts beyond the open band (interface specification, section
  Contour input)

It does not matter how the row's steps fall among new and kept curves, pools,
engines and visits, nor when its kept curves were written back. An engine is
free only when no source offers it a visit of the row and the other engine has
no step it could share, so both engines send a step in every cycle until the
row's last step is sent, and the row's steps are all sent by cycle
ceil(*T*/2) <= 8. Every kept visit is ready at the row end: a visit that reached
the edge in the row-end cycle goes on, one that ended in the cycle before waits
in a staging register, and any earlier one waits in the store. Only new curves
can come late, and the second to fifth bullets are the conditions under which
they come in time. A join that is refused because only the last two steps of
the other engine's visit are left costs nothing, since those two steps are then
all that the row has left.

The first bullet comes from rows of more than 16 steps. Only such a row, or the
row after one, can spill a curve (section Curve lists and raster). A spilled
curve costs a pool read and a write in its row, a read in the next row, and a
step cycle there for each of its steps above that row, so the next row can take
more than 8 cycles. A row of more than 16 steps takes ceil(*T*/2) cycles when
nothing else holds it.

The second bullet comes from the single port of each pool. Its head register
brings one new curve a cycle, three cycles after the read, and the walk reads at
most five curves ahead. The pool rule places a row's new curves alternately, so
a row of at most 16 steps has at most 8 of them on each pool, and it puts more
on one pool only when the other has no free entry. Such a row takes at least as
many cycles as its fuller pool has new curves: twelve one-step new curves on one
pool beside two curves of 2 steps on the other take at least 12 cycles.

The third bullet comes from the input's rate. When the raster has waited for a
marker, the first marked row ends as soon as its visits are done, so the next
row's reads cannot overlap 8 cycles of the row before. In the unit test's
``pool_steps`` case the first row after the marker takes 13 cycles: 5 from the
bucket fetch to the first step and 8 of steps.

The fourth and fifth bullets come from the single-port pools, which serve the
engines first and the write queues in the cycles left idle. The raster fetches
a row only once no pool write for it is queued, and the walk reads a row only
after its fetch. The sixth bullet comes from the single-port bucket table and
the seventh from the decoder's rate. A band whose
accesses exceed its cycles holds the input back, and the raster then waits for
the next band's marker at that band's first row.

The design that each engine stepped only its own pool's new curves, taking one
kept visit per engine, took 12 cycles for new curves of 2, 6, 2 and 6 steps, 10
for kept visits of 2, 6, 2 and 6 steps and 9 for a lone kept visit of 8 steps
beside a new curve of 1 step (run record Curve unit throughput for rows of up to
16 steps). Pairing removes these limits.

While the raster hold is asserted (section Raster hold and output), these
counts apply to unheld cycles.

Row timing
----------

In the tables cycle 0 is the row-end cycle of the row before, in which the
engines load their first visits. The row's steps are sent in cycles 1 to 8, and
its row end is cycle 8. A4 is step 4 of curve A's visit in the row, counted
from the visit's first step, and negative cycles belong to the row before.

.. list-table:: Kept visits of 5, 5 and 6 steps (A, B and C), written back early in the row before
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - 0
     - takes A from the store
     - takes C from the store
   * - 1 to 4
     - A0 to A3
     - C0 to C3
   * - 5
     - A4, takes B from the store
     - C4
   * - 6
     - B0
     - C5, joins B
   * - 7
     - B2
     - B1
   * - 8
     - B4, writes B back
     - B3

.. list-table:: One visit of 16 steps (A)
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - 0
     - sends A's crossing step of the row before and goes on with A
     - sends its last step of the row before and, with nothing else to take,
       starts a pair on A
   * - 1
     - A0
     - A1
   * - 2 to 8
     - A2, A4 to A14
     - A3, A5 to A15

The same cycles hold when A comes from the store or is a new curve of 16
steps in the row. In cycle 0 both engines then load A from the same store
entry or head register.

.. list-table:: New curves of 6 and 6 steps on pool 0 (A, C) and 2 and 2 on pool 1 (B, D)
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - 0
     - takes A (pool 0)
     - takes B (pool 1)
   * - 1
     - A0
     - B0
   * - 2
     - A1
     - B1, takes D (pool 1)
   * - 3
     - A2
     - D0
   * - 4
     - A3
     - D1, takes C (pool 0, the only pool with curves left)
   * - 5
     - A4
     - C0
   * - 6
     - A5, joins C
     - C1
   * - 7
     - C2
     - C3
   * - 8
     - C4
     - C5

.. list-table:: Sixteen one-step curves a to p, new in the row before, that go on into a row of 16 one-step visits
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - -7 to -1
     - a0 to g0, each written back as it ends
     - i0 to o0, each written back as it ends
   * - 0
     - h0, goes on with h
     - p0, goes on with p
   * - 1
     - h0, takes a from the store
     - p0, takes i from the store
   * - 2 to 7
     - a0 to f0, taking b to g
     - i0 to n0, taking j to o
   * - 8
     - g0
     - o0

The writes of g and o in cycle -1 wait in the staging registers during cycle
0 and reach the store by cycle 1. Fourteen entries are held, and the two
curves that go on hold none until they are written back.

.. list-table:: A new curve of one step (N, pool 0) beside 7 kept steps of A, whose visit reaches the edge in the row-end cycle on engine 0
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - 0
     - sends A's last step of the row before, goes on with A
     - takes N (pool 0)
   * - 1
     - A0
     - N0, joins A
   * - 2
     - A2
     - A1
   * - 3
     - A4
     - A3
   * - 4
     - A6
     - A5

Engine 0 goes on with A although a new curve waits, and engine 1 takes the
new curve, so A needs no store write. The row's other 8 steps, if it has them,
fill cycles 5 to 8.

.. list-table:: Visits that end in cycles 6, 7 and 8 of the row before and go on with 3 (A to D) and 2 (E, F) steps
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - -2
     - A's last step, written back
     - B's last step, written back
   * - -1
     - C's last step, written back
     - D's last step, written back
   * - 0
     - E's last step, goes on with E
     - F's last step, goes on with F
   * - 1
     - E0
     - F0
   * - 2
     - E1, takes A from the store
     - F1, takes D from the store
   * - 3 to 5
     - A0 to A2, takes B in 5
     - D0 to D2, takes C in 5
   * - 6 to 8
     - B0 to B2
     - C0 to C2

.. list-table:: Curves A and B with 8 steps in the row, written back in cycle -1 while each engine's last visit of the row before ends
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Engine 0
     - Engine 1
   * - -1
     - A's last step, written back
     - B's last step, written back
   * - 0
     - last step of a curve that ends, takes A from its staging register
     - last step of a curve that ends, takes B from its staging register
   * - 1 to 8
     - A0 to A7
     - B0 to B7

Engine 1 takes engine 0's staging register in the same way when engine 0
goes on with a curve of its own in cycle 0.

New curves of 2, 6, 2 and 6 steps (``pool_steps``) run as the table of new
curves above. Kept visits of 2, 6, 2 and
6 steps (``kept_lengths``) end at cycle 8, with engine 1 joining the second
visit of 6 in cycle 6. A lone kept visit of 8 beside a new curve of 1 on
engine 0 (``lone_start``) goes to engine 1 in cycle 0, and engine 0 joins it
in cycle 1, so its steps end in cycle 5.

Throughput cases
----------------

The curve unit's unit test runs the cases below. Those marked for the hold run
under seven hold patterns (none, 1 held and 1 unheld, 2 and 2, 3 and 1, 1 and
3, random at 50%, and random at 30% in bursts of up to 4), and every row of
their pattern must take 8 unheld cycles under every pattern. The others run
without a hold, and every row of their pattern must take 8 cycles. In every case
the lane parts must equal the reference model's, bit for bit. The first row of
each band is not counted in either ``dr3`` case, because the input may bring the
band's marker after the raster could start the band, which the paced input does
by design. The random case classifies each row by the conditions above, from
the model's steps per row and a replay of the pool rule, and checks every row
that meets them. The run record Paired engines gives each case's row times
before and after the paired engines.

.. list-table:: Throughput cases of the curve unit's test
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - Rows
     - Hold
   * - ``hold_lines``
     - Lines of 16 steps a row with few reads
     - seven patterns
   * - ``hold_short``
     - 8 first reads and 8 steps on each engine in every row
     - seven patterns
   * - ``hold_paced``, ``dr3_paced``
     - The rows of the testbench's ``dr3`` run, with the later bands' records
       paced out over 400 cycles each
     - seven patterns
   * - ``dr3_streamed``
     - As ``dr3_paced``, with the later bands at the input's full rate
     - none
   * - ``uneven``
     - 16 steps, of which 12 fall on curves of one pool and 12 on kept curves
     - seven patterns
   * - ``kept_order``
     - The testbench's uneven bars, kept visits of 3, 3, 3, 2 and 1 steps
     - seven patterns
   * - ``kept_steps``
     - 12 kept visits, four of them with 2 steps
     - seven patterns
   * - ``kept_one_long``
     - One kept visit of 7 steps beside nine last steps
     - seven patterns
   * - ``pool_steps``
     - New curves of 2, 6, 2 and 6 steps
     - seven patterns
   * - ``kept_lengths``
     - Kept visits of 2, 6, 2 and 6 steps
     - seven patterns
   * - ``late_write``
     - New curves of 1 and 3 steps and a kept visit of 6 that reached the edge
       in the row-end cycle before
     - seven patterns
   * - ``lone_start``
     - A lone kept visit of 8 steps beside a new 1-step curve on engine 0
     - seven patterns
   * - ``late_seven``
     - A new 1-step curve beside 7 kept steps of a curve that reached the edge
       in the row-end cycle on the same engine
     - seven patterns
   * - ``visits_556``
     - Kept visits of 5, 5 and 6 steps, in every store order
     - seven patterns
   * - ``one_visit``
     - One visit of 16 steps, from the store, going on from the row end, and
       as a new curve
     - seven patterns
   * - ``pool_twelve``
     - 12 of 16 steps on one pool's new curves, as 6 and 6 beside 2 and 2, and
       as 12 beside 2 and 2
     - seven patterns
   * - ``continuing_ones``
     - 16 one-step curves that go on into a row of 16 one-step visits, then a
       row of 16 steps
     - seven patterns
   * - ``late_writes``
     - Visits that end in the last three cycles of the row before, going on
       with 16 steps, and write-backs taken from the staging registers
     - seven patterns
   * - ``pair_edges``
     - Pairs and joins whose last step of a row crosses the edge or ends on it
     - seven patterns
   * - ``random_rows``
     - At least 10,240 rows from random records, with new, kept and last-step
       visits, write-backs late in the row before, and rows of more than 16
       steps that spill
     - none, and random bursts

.. list-table:: Throughput measured by the testbench
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Rows
     - Result
   * - workload
     - Row-ordered rectangles over wide diamonds, 16 steps a row
     - 65,536 pixels in 2,048 cycles, 32 pixels a cycle
   * - dr1
     - Eight contact holes start in every row
     - 8.00 cycles a row
   * - dr3
     - Eight edges cross every row and change segment in its middle, while the
       later bands are inserted at the input's full rate
     - 8.00 cycles a row
   * - dr3, second window (``dr5_row_cycles``)
     - 16 curves start low in the row with one step, 8 on each engine, all
       inserted before the raster arrives
     - 8.00 cycles a row
   * - dr3, third window (``paced_row_cycles``)
     - As dr3, with the next band's records sent at 8 records in 9 cycles
       while each band is rasterized
     - 8.00 cycles a row
   * - dr1, second window (``uneven_row_cycles``)
     - 16 lane beats of continuing curves, 12 of them on one pool's curves
     - 8.00 cycles a row

Each band of the ``dr3`` run is 256 records and a marker, one input item more
than the band's 256 cycles, and its pools have exactly 256 accesses a band. The
raster keeps its rows at 8 cycles only while the input stays ahead.

Insertions are never held. While the raster is held, the engines leave the
pools idle and the write queues drain.


Input contract and errors
=========================

A sender must meet these conditions. The decoder checks each of the first three
on the widened points of a record, before halving:

- every point lies in the frame, 0 <= x <= 65536 (256 px) and y >= 0
- every point's row (y >> 8) lies in the open band or below it, less than 256
  rows below the open band's first row (the sender knows this row, while it
  cannot see the raster), and while this window runs past the frame's last row,
  the four rows lie either all in this frame or all in the next
- a configuration packet names register 1, and names tile 0 to 7 unless its
  all-tiles bit is set
- the winding sum over any point stays within 32 in magnitude. The block does
  not check this, and beyond it the accumulators wrap as in the reference model.

A record or packet that breaks one of the checked conditions is dropped, counts
once in ``stat_dropped`` and sets ``stat_contract``. A record that starts in a
band whose marker has already arrived fails the row check. Any uniform cubic
B-spline or Bezier record that meets these conditions is drawn, whatever the
spacing and order of its points. Every piece of a halved record lies within the
convex hull of the record's points, so each piece is in the frame and the
window too, and no piece waits for a raster that cannot move on before the
marker behind it (design review, C2).

A record waits while the two pools together have fewer free entries than it
has curves, which can happen with one entry still free, since a split record
needs two. If the raster then has no marked row left to work on, no entry can
be freed, so the block sets ``stat_overflow``, drops the waiting record and
every record up to the next marker, and counts each of them. Configuration
packets in that stretch are still applied, and the marker is handled normally.
The curve lists take each piece of a halved record as a record of its own, so
an overflow inside a halved record keeps the pieces already inserted, and drops
and counts the rest piece by piece. An ordinary record is one piece and counts
once.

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
themselves never wait. When the raster fetches the first row of a band that has
a sealed set, the top sends the changed gains down the configuration chain, one
tile a cycle, and raises ``row_apply`` with that row's ``row_end``. The row end
waits until the last gain has been sent.

The chain writes only a shadow gain in each tile, and ``row_apply`` copies the
shadow to the active gain before the tile finishes that row. The copy is bound
to the row, not to a cycle, so a raster hold between the two cannot mix rows.


Raster hold and output
======================

The reorder reads a band out in strip order, 32 rows of strip 0 first. When the
pixel output stalls, the read falls behind the writes, and the band buffer has no
spare port to absorb it. The reorder therefore asserts the raster hold when its
output queue could not take the next read. The queue holds the presented beat
in its own register, which drives ``pix_data`` directly, and two spare entries
for the read in flight and the read issued while the hold rises. Only the clock
enables of the queue, its count and the hold register see ``pix_ready``.

The hold is registered once and reaches the row pipeline of every tile and the
raster, engines, lanes and gather in the top in the same cycle. There it closes
the clock gates of the row pipeline, so the whole pipeline freezes in step and
no segment is lost. The passing bus, the configuration chain, the decoders and
the insertion are never held.

A pool or bucket table read issued in the cycle before the hold rises returns
its data in the first held cycle. Each engine and the raster sequencer catch
that data in a holding register (128 bits for each pool, 32 bits for the
table), which a clock gate on the free-running clock loads in that cycle. In
the first unheld cycle the caught word takes the place of the SRAM output, and
the read counts as done. The word must be caught because the SRAM output is
not kept after an idle cycle, and insertions may write the pool while the
raster is held. An earlier design issued such a read again in the next unheld
cycle. Under a hold that alternated every cycle, each repeated read landed in
the next held cycle, and the raster made no progress.

Reset
=====

``rst_n`` is active low, synchronous to ``clk`` and must stay low for at least
16 cycles. It resets the whole block except the passing bus, which has no reset.
While it is low, every clock gate is open, so flops behind a gate also see the
reset. The reorder's gather gate takes its reset term from a register of
``rst_n`` and opens from the second cycle of the reset. After ``rst_n`` rises, the curve unit clears the 256 bucket words, one a
cycle, and items wait in the input register and the decoder until then. A reset
clears the curve lists, free bitmaps, write queues, state store, engine queues,
settings (both gains to 255), sticky status, band buffer control and output
queue, and sets the open band to band 0 of a new frame. The interface
specification gives the behaviour at the ports.

The packet decoder, the reorder and the status outputs take ``rst_n`` from the
pin, so that ``ctr_ready``, ``pix_valid`` and the status answer from the first
edge of reset. The contour decoder and the curve unit take a registered copy and
leave reset one cycle after the pin. The tiles take a second registered copy,
because one cycle does not reach the east end of the tile row from the west pin,
and leave reset two cycles after the pin. The curve unit sends nothing to the
tiles while it clears the bucket table, so the extra cycle is never seen.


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
     - Full scan with eight chains, stitched by location after a first global
       placement. Chains 0 to 3 run through the eight tiles and chains 4 to 7
       through the other top flops.
   * - Clock gates
     - ``ras_clock_gate`` (an ICG cell, test enable from ``scan_en``) for the
       raster hold, the accumulator banks, the carry register, the row register,
       idle engines, each entry of the state store and of the engines' queues,
       each write queue slot and the staging registers of the insertion and the
       store, each open-band bucket word, the holding registers of pool and table
       reads, the banks of the decoder's halving step, and the reorder's gather,
       presented beat and spare entries. Each gate's enable is ORed with the inverse of ``rst_n``, and
       the gather gate's with that inverse registered once, because ``rst_n``
       comes from the west edge and missed setup at the gate's copies when it
       drove them directly.

Each tile has four chains of 1,228 or 1,229 flops, which enter on the west and
end in a lockup latch (``scan0_lockup`` to ``scan3_lockup``) beside the east
pin. The latch is needed because a chain's last flop sits near the east edge
while the next tile's first flop sits near its west edge. Their skew includes
the leaf skew of the tile, which the 8 ps hold margin would not cover.

At the top, chains 0 to 3 end in top flops, so that no latch drives a scan
output. Each runs from ``scan_in`` through a lockup latch beside that pin
(``g_scan_head[0].u_lockup`` to ``g_scan_head[3].u_lockup``), the eight tiles,
then a flop beside tile 7's east pin, two flops on the way south and a flop
beside ``scan_out``. The latch opens on the falling edge, so the bit from the
pin passes within the first half of the cycle and reaches tile 0's first flop
in the second half, as from a west neighbour; the flop beside tile 7 takes the
bit from the tile's latch within half a cycle. The head latches stand in the RTL, so that tile 0's scan
inputs have the same drivers in the RTL, the synthesized netlist and the
layout, and the equivalence checks compare them pin for pin.
Chains 4 to 7 cut the remaining top flops into four bands of equal count from
west to east, and each runs east through the south half of its band and back
through the north half, so that both ends lie near the south pins.


Floorplan
=========

Tile
----

The tile's size follows from its cell area, the starting utilization of 56% and
a height of 1.4 times the width. The current netlist holds 3,244 um\ :sup:`2` of
cells, so the core needs 3,244 / 0.56 = 5,794 um\ :sup:`2` and is
sqrt(5,794 / 1.4) = 64.3 um wide. The die width, the core and a margin of
0.864 um on each side, is rounded to a step of 0.432 um, so that every tile
pitch keeps the top's tracks and sites. That gives 153 steps (66.096 um) and a
core 64.368 um wide. The core height is 5,794 / 64.368 um rounded to whole rows
of 0.27 um, 333 rows or 89.91 um, and a margin of 0.810 um above and below makes
the die 91.530 um tall.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Item
     - Plan
     - First placement
     - Current netlist
     - Routed
   * - Cell area
     - 3,000 um\ :sup:`2`
     - 3,258.8 um\ :sup:`2`
     - 3,244.4 um\ :sup:`2`
     - 3,971.1 um\ :sup:`2`
   * - Die
     - 62 x 87 um
     - 66.096 x 92.070 um
     - 66.096 x 91.530 um
     - 66.096 x 91.530 um
   * - Height over width
     - 1.4
     - 1.393
     - 1.385
     - 1.385
   * - Utilization
     - 56%
     - 56.0%
     - 56.1%
     - 69%

The first placement figures are from the run record First placement, the
current ones from the run record Project checks and the routed ones from the
run records First routed tile and Tile sign-off. Utilization is taken at the
floorplan except in the last column. Routing adds the tree, the clock gate
copies, hold buffers and port buffers, and takes the tile from 19,432 cells to
22,946.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Placement
   * - West, east
     - 438 each
     - Passing bus (257) on M6 between the supply straps. Lanes 146,
       ``row_end`` and ``row_apply`` 2, carry 16, configuration chain 13 and
       scan 4 on M4, each scan pin at the middle of its chain's quarter of the
       core. West and east pins have the same order, layer and height.
   * - South
     - 261
     - ``pix_data`` alternating between M5 and M3, with ``pix_valid``,
       ``hold``, ``scan_en``, ``clk`` and ``rst_n`` on M5 in the middle

Inside the tile the 32 accumulators stand in columns from west to east. The
coverage units and the row finisher lie along the south edge. The placer places
the feedthrough registers from the pins alone, because a fence at the west edge
cost more timing elsewhere than it gained (run record First placement). Routing
uses M1 to M6, and the routed tile has wires on M2 to M6 with its supply pins on
M6.

Top
---

The eight tiles are placed unmirrored in one row along the north edge, so each
west pin meets its neighbour's east pin at the same height on one straight wire.
The tile pitch is the smallest multiple of the top's 1.728 um track step that
leaves a channel of at least 4 um (at most 10 um is allowed), 70.848 um, so the
channels are 4.752 um. Placement blockages fill the channels, and the wires
between tiles are kept free of repair buffers, which would otherwise sit under
the tiles and route each wire down and back up.

The die width is the margin of 1.728 um, a 20 um column west of tile 0 for the
passing bus entry register and the lane drivers, seven tile pitches and one
tile, a 15 um column east of tile 7 for the exit register and the margin,
rounded up to the track step. The die height is the SRAM row (84 um), a 12 um
strip for the gather under the tiles, the tile and the margins, rounded to
whole rows.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - First placement
   * - Tile pitch
     - 66 um
     - 70.848 um
   * - Channel
     - 4 um
     - 4.752 um
   * - Die
     - 559 x 185 um
     - 601.344 x 191.430 um

The first placement used the 92.070 um tile, and the top's height follows the
tile's. The SRAMs stand upright, 84 um tall, in one row along the south edge,
because their pins lie along one 84 um edge on M4 and are reached along M4
tracks. Turned on their side, the seven would need 546 um of the row and their
pins would face across the M4 direction. They stand in pairs, one mirrored,
facing each other across a pin-access channel. The two pools lie under the
joint of tiles 0 and 1 with the bucket table east of them, beside the decoders
and engines. Their channel is 20 um wide, so that rows of 16 um remain between
the halos and the pool write-data multiplexers sit at the pins (run record Top
placement closure, run 4). The four band buffers stand as two pairs across
16 um channels, 10 um apart, under the joint of tiles 5 and 6, so that the
curve unit and the decoders keep one strip west of them (run record Top
closure after the curve unit's rework). The top logic fills the strip between
and above the SRAMs. Pixel outputs reach the south pins on M5
and M7 over the band buffers, whose blockages stop at M4. Routing uses M1 to M7,
and M8 and M9 carry supply only.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Contour input with ``ctr_ready`` (132) on M4 below the tiles, with
       ``rst_n`` two tracks from ``ctr_ready``. Passing bus in (257) at the heights and on the layer
       of tile 0's passing bus pins.
   * - East
     - Passing bus out (257) at the heights of tile 7's passing bus pins
   * - South
     - Pixel output (258) and ``clk`` in the middle under tiles 3 to 7, on M5
       and M7. ``scan_en``, ``scan_in``, ``scan_out`` and status (11) under
       tiles 0 and 1 on M5.

The passing bus takes the entry register, one register in each tile and the exit
register, 10 registers in all. A beat on ``cmap_in`` therefore leaves on
``cmap_out`` exactly 10 cycles later, against the requirement of at most 11. No
hop is longer than one tile pitch (70.848 um). The spare cycle allows one more
register if a hop misses its budget.

Clock distribution
------------------

The clock enters on the south edge. At the top it feeds two trees from the
port: a trunk to the eight tiles and a register tree for the top's own flops.
All eight copies of the tile abstract must see the same clock, and the skew
across all tile flops must stay under 100 ps. Tile-to-tile paths run between
registers at the same place in neighbouring tiles, so their skew is only the
mismatch of the trunk.

Inside the tile, every clock gate is copied once for every 16 nearby flops, and
the group is cut by halving it across its longer side. The copies (ICGx5 in LVT)
are leaves of the tree and drive their flops with no buffer between. A single
gate high in the tree saw its edge 100 to 160 ps ahead of its flops, and its
enable from ``rst_n`` and ``hold`` then missed setup (run record First routed
tile). The tree uses buffers of one LVT family (BUFx4, BUFx8, BUFx12), so that
every branch scales alike between corners. The tree builder is bounded to 20 ps
of skew and 60 ps of slew at the flops.

.. list-table:: Tile clock tree as routed
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Clock gate copies
     - 289
     -
   * - Latency at SS
     - 172 ps
     -
   * - Skew across the tile's flops
     - 13.2 ps
     - 30 ps
   * - Port registers from the mean arrival
     - 7.8 ps
     - 50 ps
   * - Clock slew at the flops, TT
     - 41.5 ps
     - 60 ps

The top's trunk is a binary tree of equal branches along the logic strip under
the tiles, with a leaf buffer right below each tile's ``clk`` pin. Each level is
routed alike on M6 and M7 with double width and spacing. Delay buffers at the
root of the earlier side line up the tiles' mean register edge, read from the
tile's timing view, with the mean edge of the top's registers. The register
tree copies the top's clock gates as leaves in the same way, in groups of up to
16 registers within 30 um, and each SRAM clock pin hangs on the nearest leaf
net of the register tree that no gate drives.

Flat timing of the first routed top with all eight tile netlists puts the late
clock arrival at the tile flops between 379.2 ps (tile 7) and 405.9 ps (tile
2), a skew of 26.6 ps (run record Flat timing across the tiles).

Power grid and IR drop
======================

The tile grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins are
the M6 straps. The top grid has the same rails and straps on M5 to M9. Its M5
straps join the SRAMs' M4 supply bars, its M7 straps land on the tile's M6
pins, and M8 and M9 carry nothing else. The M9 straps are the block's supply
pins, under the feed points of the bumps. Each strap is a VDD and VSS pair:

.. list-table:: Top supply straps
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Width
     - Pair pitch
     - Reason
   * - M5
     - 0.12 um
     - 2.7 um
     - Half the tile's pitch, so that rows ending at a memory's halo have a
       strap within 2.7 um and the 8.36 um bucket table has three pairs
       across its supply bars
   * - M6
     - 0.288 um
     - 5.4 um
     - As in the tile
   * - M7
     - 0.544 um
     - 5.4 um
     - One pair over every memory, and twice the landings on the tiles' M6
       pins of a 10.8 um pitch
   * - M8
     - 2.0 um
     - 7.2 um
     - The widest the kit allows, packed with 1.6 um between the nets
   * - M9
     - 2.0 um
     - 10.8 um
     - The widest the kit allows, on the pitch of the bumps' feed points

In both levels the first M5 strap (VSS) starts 0.276 um from the core's edge.
Each M5 strap meets the M2 rails through via stacks with a 90 nm M3 bar, and
at this offset every end of a bar lies either 9 nm or less from a wire on the
nearest M3 track, which the router therefore leaves empty, or 27 nm or more
from it. The kit asks 25 nm
from such an end to a wire's side (ASAP7 PDK Design Rule Manual, section 3.12,
rule M1.S.2), and the router keeps only 18 nm. The top's core grid stays out of
the channels between the tiles, since each tile's halo reaches across the
channel to its neighbour. A channel is too narrow for M5 and M6 straps, and
the grid generator otherwise fills it with M7 straps too narrow for their
vias to M8 (run record DRC faults outside sign-off's view).

The static IR drop of 2% a rail is shared between the levels, because their
drops add:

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
The routed tile drops 0.38% at 7.36 mW, the power of the testbench's workload
run (run record First routed tile). The routed top drops 0.68% on VDD and
0.72% on VSS at 116.7 mW, worst at the bucket table, which leaves room in its
share for a larger netlist (run record Top IR drop).


Timing budgets
==============

At 1.0 GHz a register-to-register path has 970 ps after the setup uncertainty,
before OCV and the slow-corner derate (section Corners). The paths that cross a
tile's edge are split between the levels as below. The constraints scale every
share with the period, and take 20 ps as the minimum input delay of a tile,
below the fastest clock-to-output of the flops in use (24 ps, SLVT at FF).

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Path
     - Budget
     - Split
   * - Lane hop, passing bus hop
     - 400 ps
     - 250 ps in the sending tile from the clock to the east pin, 20 ps of
       channel, 130 ps in the receiving tile from the west pin to setup. Every
       lane and passing-bus input goes straight to a register.
   * - Carry hop
     - 820 ps
     - 250 ps sending, 20 ps channel, 550 ps receiving for the 16-bit add. The
       add with its input wiring took about 430 ps at SS with the droop derate,
       more than a 600 ps hop leaves it (run record Tile placement with setup
       repair).
   * - Scan hop
     - half a cycle
     - The lockup latch opens on the falling edge. The sending tile keeps 250 ps
       after that edge and the receiving tile 250 ps to its first scan flop.
   * - ``hold``, ``rst_n``, ``scan_en`` into a tile
     - 600 ps
     - 300 ps of wiring across the die from the top, 300 ps inside the tile
   * - Row output
     - 300 ps
     - Inside the tile, from the row register to the south pins
   * - List walk
     - 430 ps
     - Pool read to the next address: SRAM output 240 ps and setup 55 ps (the
       typical model's 218 ps and 50 ps with 10% derate) and one link
       multiplexer. The SRAM model is typical only, so this is an estimate.
   * - Engine step, join and pair start
     - 970 ps
     - One engine's state registers through its one- and two-step adders, end
       checks and write-back select to its own or the other engine's load
       select, with the wire between the engines
   * - Row end to the store's choice
     - 970 ps
     - Both engines' end checks to the row end, which selects among picks
       formed ahead (inside the row and at a row end, and in engine 1 for each
       source that engine 0 can take), then the takes through the store's
       choice to the choice registers
   * - Store read
     - 970 ps
     - Choice registers through the read, the distance sums d0 to d2 and the
       load select to the state registers; d3, the longest sum, is kept in the
       entry
   * - Accumulator
     - 700 ps
     - Lane register copied for each group of 8 columns, then the add of each
       lane into the accumulator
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
0.0126 = 0.605 V. The kit has no cold slow library either, and at low supply the
cold corner can be the slower one. Both effects were measured on an FO4 inverter
chain simulated on the kit's SS models for SLVT, LVT and RVT devices, at 0.63 V
and 0.605 V, from -40 C to 100 C (run record Corner study, section Results).
Every flavour is slowest at 100 C at both supplies, so no temperature inversion
was found there and no cold corner is needed for setup. The models invert only
below about 0.55 V. The slowest point, RVT at 0.605 V and 100 C, is 6.7% slower
than the library's condition.

The slow corner therefore carries an extra late derate of 7% on data-path cell
delays, applied in the constraints with this reason. It multiplies the 5% OCV,
so the late data-path cell derate at SS is 1.05 x 1.07 = 1.1235. Clock-path cells
and nets keep 1.05, because droop slows the launch and capture branches alike and
does not change the wires. Early derates, and so hold, are unchanged. The SRAMs'
typical views take 10% each way, with the droop derate on the late side.


Verification plan
=================

The reference model (``model/rasmodel``) is the specification in executable
form, and its checks (``make model``) hold it to the rules above, including the
window check of record_leaving_window_dropped. Each unit has its own test
(``make unit``). The curve unit's test includes the hold patterns of section
Throughput, spilling curves under the hold and with every store entry held, an
overflow started by a split record, the throughput cases of section Throughput
with their randomized rows, and ``late_write_alone``, in which a curve whose visit reaches the edge in a
row-end cycle while a new curve waits must be stepped in the next row although
both engines are free in its first cycle (section Curve lists and raster). The self-checking
testbench (``tb/ras_tb.sv``) runs the whole block on cases that
``tests/gen_cases.py`` writes from the model, and ``scripts/bench.sh`` builds it
and runs every case. The tile is judged with the same testbench, with the
instance ``dut.u_tile0``.

In every run the testbench compares every output beat with the model,
bit-exact, and checks that a beat stays unchanged until it is taken, that the
passing bus repeats its input at a fixed latency of at most 11 cycles and
delivers at least one beat, that ``stat_idle`` rises after the stream but not
before every beat of the accepted markers is out, and that the status outputs
end as the model says. A check bound to every clock gate cell fails the run if
a gated clock rises while ``clk`` is low, which no pixel would show in
zero-delay simulation. An input entry can carry an expected wait, the range of
output beats within which the item behind it must be taken. A run can also name
bands that must come out at one beat a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - Stimulus
     - Covers
   * - workload
     - Ten bands of row-ordered rectangles over wide diamonds, 16 steps a row,
       the first two bands at once and then one band every 248 cycles. Measures
       pixels a cycle over bands 2 to 9, and marks the window whose activity
       sign-off takes for power.
     - Throughput of 32 pixels a cycle, DR2, DR8
   * - dr1
     - A contact hole on every row boundary of bands 2 to 9, so that eight
       curves start in every row. Measures cycles a row over bands 3 to 9.
       Then three bars whose rows hold 16 lane beats of continuing curves, 12
       on one pool's curves (``uneven_row_cycles``, bands 11 to 13), and two
       bands of short bars, each marked with the raster idle, the second while
       the third band's records go in. Both must come out equally long after
       their markers.
     - DR1, open-band bucket words, insertion beside an engine's first read
   * - dr3
     - Four rectangles whose side edges change segment at every half row,
       timed over bands 2 to 4. Band 4 is rasterized after the last insertion
       and must come out at one beat a cycle. In a second window
       (``dr5_row_cycles``), rows in which 16 curves start low with one step
       each, all inserted before the raster arrives. In a third
       (``paced_row_cycles``, bands 11 to 14), four such rectangles behind an
       empty band, with one band sent every 288 cycles.
     - DR3, S5, state store (C1)
   * - stalls
     - Workload, hole and random bands with input gaps and eight phases of
       ``pix_ready``: random, bursts, periodic and a stall of 2,000 cycles
     - DR4, raster hold, band buffer hazards, C3
   * - order
     - Full-width shapes with gain packets between markers (one tile, all
       tiles, several in one interval, ignored fields set), a record on a
       band's first row sent just before its marker, the raster run dry before
       a band, ``pix_ready`` stalls
     - DR5, S2, settings per band
   * - edges
     - Shapes on column, strip and frame edges, both windings, overlapping
       shapes, the DR9 step, B-spline and Bezier blobs, a 32-step cubic split in
       two, a cubic that starts flat, 256 curves starting in one row under a
       dot and again in band 6 under empty rows, steep bars
       across column edges, steps truncated onto a row boundary as the row
       ends, and small holes inside covered pixels. In band 5, five rows that
       each start four continuing bar sides in one pool and two dots in the
       other, then five rows with the pools swapped, so that each engine in
       turn fills the shared state store and spills.
     - DR9, S4, tile arithmetic T6 to T9, saturated bucket counts, state
       store held flags and spills
   * - reset
     - Two resets in mid-traffic with ``ctr_valid`` high, one after 300 output
       beats and one after 40 inputs, then a third stream with an item offered
       in the first cycle after reset. B-spline records wait in the decoder
       during each table clear.
     - DR10, reset at the ports, sticky status cleared
   * - contract
     - One record or packet of each contract violation, records above and too
       far below the open band, records whose last row or a middle point leaves
       the window, horizontal records, two overflows with a gain packet inside
       and the drop count saturating at 255. Closed shapes of records that the
       decoder halves: records that turn back in y, spans over 8 px between
       points that are not neighbours, a move of over 8 px on each of the
       three moves in each direction of both axes, B-spline contours whose
       points lie up to 216 px apart, the smooth B-spline contour of S3, a
       B-spline circle and an 18 px Bezier edge.
     - Input contract, halving, C2, overflow, S3
   * - frame
     - A whole frame and two bands of the next, markers sent far ahead of the
       raster, half of the next frame's first band sent while band 63 is open,
       and the passing bus with valid in every cycle, then random, then
       alternating all-ones and all-zeros data
     - Frame wrap, marker wait (S1), passing bus latency of 10 cycles
   * - random
     - Seven bands of random shapes, random gain packets, input gaps and
       ``pix_ready`` stalls
     - General operation
   * - ahead
     - Bands 0 and 1 marked, the output stalled for 2,040 cycles after 64
       beats, markers 2 to 8 taken during the stall, and records of band 9 in
       buckets that band 1 still holds, the last of them taken only after the
       stall. An 18 px Bezier edge follows a dot that waits, so that the
       halving step holds a finished piece while the decoder is full.
     - S1, wait rules a and b, halving under a full decoder
   * - gains
     - Sixteen bands, each interval changing gains with one to three packets,
       and output stalls of 24 or 48 cycles over the beats at which row 31 is
       finished
     - S2, S6, settings slot

The generator also checks every case made of closed contours with the model. It
requires a zero carry out of tile 7 in every row, except rows with a part on the
frame's east edge, and no dose east of the rightmost part of each row. All
twelve cases, 6,560 rows, pass (S4), ``contract`` with the smooth B-spline
contour of S3 among them.

All twelve runs pass on the current RTL, with the halving decoder, in the
Verilator build of the testbench and in the team simulator. Coverage and
mutants below are those of both levels' whole sign-off runs of release 1.1,
and the runs on the layouts of commit 4489e8d gave the same figures (run
record Releases):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Bar
     - Result
   * - Top lines, branches
     - 90%
     - 100% of 1,500, 98.4% of 678
   * - Tile lines, branches
     - 90%
     - 100%, 100%
   * - Top mutants, all modules and control logic
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20 (29 and 18 at release 1.0.1)
   * - Tile mutants, all modules and control logic
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20

Eleven top branches are not covered (the uncovered list of the top's run).
Ten are the held arms of ``if (run)`` in registers of the curve unit that the
raster clock gate already stops while ``run`` is low, so they are reached only
with ``scan_en`` high (run record Testbench survivors). The eleventh is the
arm of the list walk that keeps a bucket count of 127, the code for an unknown
count, instead of counting it down. The top's mutant survivors of release 1.1 are the
parity test of the state store's pending flag for engine 1's staging register,
``rst_n`` stuck at 1 in the enable of store entry 10's clock gate, and the
``since_fire`` limit; the state store's unit test fails on the first two, and
``make proof`` shows the third equal to the design. The tile mutant of a saturated coverage of 257 and the one without the
reset of the row end delay are equivalent at the ports, as that record shows.
The tile's sign-off also runs the testbench on its synthesized and routed
netlists. The project's own checks (run record Project checks) add a
four-state simulation in which no control output is unknown after reset
(DR11), a scan shift simulation through every chain (DR13) and the targets that
sign-off does not measure. Flat timing of the top with every tile as its routed
netlist judges the paths that cross tile edges (run record Flat timing across
the tiles).


Sign-off status
===============

Both levels are signed off in release 1.1, whose top carries the paired
engines of section Curve lists and raster, and both pass its release bars. Its
layouts hold DRC faults that its sign-off did not report, a V7 enclosure
between tiles 5 and 6 and M3 gaps at short edges (run record DRC faults
outside sign-off's view). Commit 4489e8d corrects them with the same RTL and
constraints. On its layouts the whole sign-off of the routed tile gives
SIGNOFF PASS with +1.8 ps of setup and +7.3 ps of hold in the worst mode and
corner, DRC and LVS clean beyond the classes that stock blocks break, and a
static IR drop of 0.395%. The whole sign-off of the routed top gives SIGNOFF
PASS with 0 ps of setup at the head lockup latches, which borrow, +8.4 ps of
hold and a static IR drop of 0.763%. Flat timing of the top with the eight
tile netlists meets setup and hold between registers in every mode and
corner, 70 of 70 (run records Releases and Flat timing across the tiles). The
two levels also pass the release bars on their new layouts. Release 1.0.1,
whose RTL has the engines of the former known limits, stays buildable from its
commit.
The kit's DRC deck checks 36 of the tile's 70 windows and 244 of the top's
1,220, and the project's own deck checks the M1 to M3 gaps at short edges on
the whole GDS of each level. The kit has neither antenna rules nor device
extraction for LVS. The open items
of the project are listed in ``tb/pending`` and in the run records.
