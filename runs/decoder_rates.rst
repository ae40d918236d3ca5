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
