Decoder and insertion rates
===========================

The interface specification gave a halved record 8 n - 5 - 2 d input cycles
and a record cut into two halves 9, and gave no rate for curves that start
beyond the open band. Both were measured on the RTL of release 1.1 with a
scratch bench of the top that is not kept in the repository. It leaves reset,
waits for ``stat_idle``, holds ``pix_ready`` high, keeps ``ctr_valid`` high
with the next item in every cycle and logs the cycle of each transfer. The
simulator was Verilator 5.046. Pieces, depths and splits come from the
reference model's decoder functions.

Halved records
--------------

Each group is one record followed by ten configuration packets, sent three
times. The rate is the time between the second and third records' transfers.

.. code-block:: text

   split_last   gaps [..., 9, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1, 9, 1, 2, ...]
   one_curve    gaps [..., 9, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 9, 1, 1, ...]
   split 292 excess over 8n-5-2d: [1] {1: 292}
   plain 8 excess over 8n-5-2d: [0] {0: 8}

The second packet behind a record whose last piece is split waits one cycle.
Stage 9 sends the two curves of a split piece in two cycles. Behind any other
piece the next piece is at least 3 cycles away, so the cycle is hidden, but the
item behind the last piece enters stage 7 one cycle after it and waits at
stage 8, as behind an ordinary split record.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - Written rate
     - Measured
     - Corrected rate
   * - (1000, 20) (1000, 20) (1200, 30) (1200, 30), two pieces of k = 4, and
       ten packets
     - 19
     - 20
     - 20
   * - (1000, 68) (1010, 108) (1020, 108) (1030, 68), two pieces of one curve,
       and ten packets
     - 19
     - 19
     - 19
   * - 300 random halved records in the open band (seed 24, 2 to 24 pieces),
       last piece split
     - 8 n - 5 - 2 d
     - one more in 292 of 292
     - 8 n - 5 - 2 d + 1
   * - The same, last piece one curve
     - 8 n - 5 - 2 d
     - exact in 8 of 8
     - 8 n - 5 - 2 d

Curves beyond the open band
---------------------------

Forty one-curve records (1000, y) (1000, y) (1010, y + 5) (1010, y + 5), with
rows 40, 44, ... 196 below the open band's first row, go at one every 3 cycles
once the input register and the decoder are full (gaps of 1 for the first 12
transfers, then 3). The same records on rows of the open band go at one a
cycle, and split records of the same rows beyond the open band (x moves of
100) at one every 6 cycles. The curve unit reads the bucket word, takes the
data a cycle later and writes the word in the third cycle.

``stat_idle`` rose on the 258th rising edge of ``clk`` with ``rst_n`` high, at
the end of the bucket clear, in each of the five directed runs. The status row was corrected from
``ras_top.sv`` and ``ras_curve_unit.sv``: the idle term includes the input
register and the curve unit's ready, which is low during the clear.

Not run: the winding limit of the input contract was corrected from the text
alone. No stream with more than 32 overlapping contours was simulated, and the
testbench and unit tests were not run for this record, since no RTL changed.

Streams
-------

The table's counts were read as adding up to a stream's cycles. The same
scratch bench, built from the unchanged RTL of release 1.1, sent each group
below five times with ten configuration packets behind it. Every period
between groups after the first was the same.

.. list-table::
   :header-rows: 1
   :widths: 68 16 16

   * - Group
     - Sum of the counts
     - Measured
   * - Two copies of (1000, 20) (1000, 20) (1200, 30) (1200, 30), halved into
       two pieces whose second is split
     - 30
     - 29
   * - Split record (3000, 81) (3000, 81) (3005, 131) (3005, 131), horizontal
       record
     - 13
     - 12
   * - Split record, record with x beyond the frame
     - 13
     - 12
   * - Split record, (1000, 68) (1010, 108) (1020, 108) (1030, 68) in two
       pieces of one curve
     - 21
     - 20
   * - That two-piece record, record beyond the frame
     - 20
     - 19
   * - That two-piece record, two records beyond the frame
     - 21
     - 19
   * - Split record, two one-curve records, horizontal record
     - 15
     - 14
   * - Split record, three one-curve records, horizontal record
     - 16
     - 16
   * - That two-piece record, one-curve record, record beyond the frame
     - 21
     - 21

Stage 6 frees itself when its item is dropped (a horizontal record, or a
record or packet that breaks a checked condition) or taken by the halving step,
without waiting for stage 7 (``s6_free`` in ``ras_contour_decoder.sv``). Such
an item therefore moves on in a cycle in which the items ahead wait, for the
second cycle of a split curve or for the halving step, and takes no input cycle
of its own. The interface specification's section Contour input now gives the
sum as an upper bound and names the cases in which a stream takes fewer
cycles, and the specification's section Contour decoder gives the reason.

A scratch script then drew random groups of one to seven items from halved
records (2 to 6 pieces in the open band), split, one-curve, horizontal and
contract-breaking records, valid packets and packets naming register 2. Each
group was sent five times with ten packets behind it, and its last period was
compared with the sum of its counts.

.. code-block:: text

   seed 27, 480 groups   exact 261  fewer 219  other 0
   seed 28, 1000 groups  exact 541  fewer 459  other 0
   fewer by 1: 382, 2: 181, 3: 66, 4: 33, 5: 15, 6: 1

Each of the 678 groups that took fewer cycles holds a dropped item right behind
a halved record, or a dropped item or halved record among the three items
behind a split curve. Each of the 802 groups without such an item took exactly
the sum. No group took more.

Not run: halved records of more than 6 pieces and curves beyond the open band
were not drawn in the random groups. The testbench and unit tests were not run
for this record, since no RTL changed.
