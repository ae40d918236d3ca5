==========================
Williton-RAS design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
who received only the requirements and the plan. Each fault below was shown with
a concrete failing case and then fixed in the plan, or kept with a reason. A
second review of the plan later added the cases S1 to S6. The change of the curve
word, which alters the architecture, was reviewed in the same way (C1).

The covering runs are testbench runs (workload, dr1, dr3, stalls, order, edges,
reset, contract, frame, passing) and flow runs, each with its run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Contact holes on a 32 px pitch start 8 curves in every row. Each
       insertion reads and writes the single-port bucket table, so a row needs
       18 table accesses and 18 cycles.
     - high
     - The bucket words of the open band are kept in flops. Only insertions
       beyond the open band use the table, and the throughput condition counts
       them.
     - dr1, 8 new curves a row, bit-exact and timed at 8 cycles a row
   * - DR2
     - Rectangle edges sent as one-row curves in row order. Choosing the pool by
       free count puts every curve of a row into one pool, so one lane carries
       16 steps.
     - high
     - Each bucket word counts the curves of each pool for its row, and a new
       curve goes to the pool with fewer. Segments of 16 or more steps are split
       into one curve for each pool.
     - workload, which contains the case and measures pixels a cycle
   * - DR3
     - Eight edges each change segment in the middle of a row. Each engine then
       needs 12 pool accesses, so the row takes 12 cycles.
     - high
     - None with seven single-port SRAMs. The specification states the exact
       condition and lists the rows outside it.
     - dr3, which prints the row time, listed as a known limit
   * - DR4
     - A one-cycle ``pix_ready`` stall just before a band's read ends makes that
       read and the next band's first write meet on one SRAM. Holding the
       raster until the read ends instead costs about 12 cycles a band.
     - high
     - A registered raster hold freezes the row pipeline of every tile and of
       the top in the same cycle, and a two-beat skid covers its latency.
     - stalls, random ``pix_ready`` stalls checked bit-exact, and workload at
       full rate
   * - DR5
     - A marker that bypasses the decoder clears a bucket before the last record
       of its band lands, so that curve is drawn 256 rows late. A gain applied
       at decode lands on a row that depends on earlier stalls.
     - high
     - Markers and packets pass the decoder and insertion pipeline in stream
       order, and settings take effect per band.
     - order, a record on its band's first row just before the marker, and gain
       changes between bands
   * - DR6
     - With 87 um tiles in a 150 um die, 63 um remain for an 84 um SRAM. Turned
       on their side, the seven SRAMs need 546 of 559 um and their M4 pins face
       across the M4 direction.
     - high
     - The SRAMs stand upright in facing pairs, and the die is about 560 by
       185 um.
     - floorplan check in CI (macro orientation, pin sides), placement and
       global route without overflow
   * - DR7
     - With both rails at their 2% limit a cell sees 0.605 V and is about 8%
       slower, 75 ps on a 940 ps path, and at 0.63 V the cold corner may be the
       slower. Sign-off carries only the uncertainty and 5% OCV.
     - high
     - An FO4 chain study on the kit's models at 0.63 and 0.605 V, from -40 to
       100 C, found no inversion above 0.55 V and a worst slowdown of 6.7%. The
       constraints apply an extra late derate of 7% at SS with its reason.
     - corner study run record, setup slack at SS with the derate
   * - DR8
     - Free lists linked through the pool cost 18 accesses for a curve of 8
       rows, 9 a row for each engine at four curves.
     - medium
     - Free entries are kept in a bitmap of flops for each pool.
     - workload
   * - DR9
     - With dx/dy on the lanes every coverage unit needs a divider to split a
       step at a column edge, 16 dividers in all.
     - medium
     - The engine computes dy/dx once a step, and the lane carries it.
     - edges, steps across column and strip edges
   * - DR10
     - A transfer offered in the first cycle of reset is taken on the edge that
       resets the block and is lost. A 2-cycle reset drops 12 passing bus beats.
     - medium
     - ``ctr_ready`` is gated with ``rst_n``, and the passing bus has no reset.
     - reset, in mid-traffic with an access in the first cycle after, and
       passing
   * - DR11
     - Gated accumulator banks get no clock edge during reset and keep stale
       data. An unknown valid in a gated stage makes the next gated clock
       unknown.
     - medium
     - ``rst_n`` low opens every clock gate, and reset lasts at least 16 cycles.
     - four-state reset simulation, and reset after a random start state
   * - DR12
     - A registered OR tree of tile pairs needs about 3,600 cells, more than the
       whole reorder estimate.
     - low
     - Only the root of an eight-input OR is registered, and the reorder estimate
       is 4,000 cells.
     - cell count by unit at the first synthesis
   * - DR13
     - A tile chain's last flop and the next tile's first flop sit at opposite
       edges. Their skew includes the tile's leaf skew, against a hold margin of
       clock-to-Q less 8 ps.
     - low
     - Each tile chain ends in a lockup latch before its east pin.
     - flat hold timing in shift mode across tiles, scan shift simulation
   * - S1
     - Bands 0 and 1 are marked, the output stalls with the raster at row 40,
       and markers 2 to 9 arrive. Marker 9 writes rows 288 to 319 into buckets
       32 to 63, over the unread lists of rows 41 to 63, and those curves are
       lost without a flag.
     - high
     - Fixed. A marker of band *b* waits until the raster starts band *b* - 7,
       and a record waits until its start row is less than 256 rows below the
       raster row. The contract counts its 256 rows from the open band's first
       row.
     - stalls, markers arriving during a long stall, and frame
   * - S2
     - Changing the gain of two tiles takes two packets. The first is pending,
       the second blocks the input, and the marker that would release the first
       sits behind it, so the input hangs until reset.
     - high
     - Fixed. The top keeps one open and one sealed set, packets never wait, and
       only a marker that would seal a second set waits for the raster.
     - order, several packets between two markers
   * - S3
     - A smooth closed B-spline contour has records at its top and bottom whose
       polygons are not y-monotone. Dropping them leaves a row with a left edge
       only, dosed to the east edge of the frame.
     - high
     - Still open. The decoder keeps the y-monotone contract, and halving such
       segments is not built, so they are dropped and counted. Listed as a known
       limit, and senders must split contours at their y extremes.
     - contract, drop and count of non-monotone records
   * - S4
     - A truncated forward-difference state moves a curve's end by up to 64 LSB
       at one write-back. The left cover of a shape becomes 1 - 1/64 against
       -1 on the right, and every pixel east of it gets a dose of about 3.
     - high
     - Fixed. The curve word holds the exact control points, each step point is
       truncated once, and curves of a contour meet exactly (C1).
     - edges, zero total cover in every row of closed contours
   * - S5
     - Eight steep edges with two steps each in a row fill both pools for 8
       cycles, so any insertion makes the row 9 cycles. 16 curves with one step
       each need 16 cycles.
     - high
     - Still open. The throughput condition stays as stated, and these rows are
       listed outside it.
     - dr3, listed as a known limit
   * - S6
     - A new gain travels the chain, which is never held, while a hold freezes
       row 31 of the old band in tiles 3 to 7. Those tiles finish row 31 with
       the new gain.
     - high
     - Fixed. The chain writes shadow gains only, and ``row_apply`` travels with
       the band's first ``row_end`` and is held with it.
     - stalls, a stall at a band boundary with a gain change
   * - C1
     - The curve C0 = (4096, 4900), C1 = (4300, 5100), C2 = (4500, 5300),
       C3 = (4600, 5500) in 1/256 px, k = 2, is a left edge. It visits rows 19
       to 21 and is written back after rows 19 and 20 with only its step index
       and link changed. In row 21 it resumes at step 3, where S(3) = 26352
       gives P(3).x = 4096 + (26352 >> 6) = 4507, and it ends on C3 exactly.
       The next curve starts at (4600, 5500), so the edge covers 124 + 132 =
       256 of row 21 and the carry east of the shape is 0.
     - none found
     - The change stands. The word needs 123 of its 128 bits, and a visit still
       costs one read and at most one write-back. The engine pays for the jump
       to the resume step with small products at the start of each visit, which
       add latency but no pool access.
     - edges, the model's deviation report, and the engine cell count at the
       first synthesis
