==========================
Williton-RAS design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
who received only the requirements and the plan. Each fault below was shown with
a concrete failing case and then fixed in the plan, or kept with a reason. A
second review of the plan later added the cases S1 to S6. Row C1 works concrete
cases through a later change of the architecture: each engine keeps the
stepping state of continuing curves in its own store, and the pool word holds
the curve's exact coefficients. Row C2 is a deadlock that the curve unit's unit
test found after that change, and row C3 a stall of the raster under the raster
hold that a probe of the ``stalls`` run found. Rows R1 to R12 come from a review
of two later changes, given only the requirements and the specification: the
decoder that halves every record into monotone pieces, and the curve unit whose
insertions take only idle pool cycles and whose engines share one state store.
Rows K1 to K8 come from a review of the kept-entry order, given only the
requirements and the specification. Rows P1 to P6 come from a review of the draft of
the paired engines, given the requirements, the specification and the draft,
and rows Q1 to Q17 from a review of the specification once the draft was in
it, given only the requirements and the specification. Both reviews worked
concrete cases through the text before the RTL was changed.

The covering runs are the testbench runs of the specification (section
Verification plan), the model checks, the unit tests, the project's own checks
and the flow runs, each with its run record.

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
     - The bucket words of the open band are kept in flops, and a run of
       insertions into one of them costs one table write. Only insertions
       beyond the open band read and write the table, and the throughput
       condition counts them.
     - dr1, 8 new curves a row, bit-exact, 8.00 cycles a row
   * - DR2
     - Rectangle edges sent as one-row curves in row order. Choosing the pool by
       free count puts every curve of a row into one pool, so one lane carries
       16 steps.
     - high
     - Each bucket word counts the curves of each pool for its row, and a new
       curve goes to the pool with fewer, on a tie to the pool not taken last.
       Segments of 16 or more steps are split into one curve for each pool.
     - workload, which contains the case, 65,536 pixels in 2,048 cycles
   * - DR3
     - Eight edges each change segment in the middle of a row. Each engine then
       needs 12 pool accesses, so the row takes 12 cycles.
     - high
     - None at first, and the specification stated the exact condition. Since
       C1 a continuing curve costs no pool access, so the row needs 4 reads on
       each engine and fits the condition.
     - dr3, 8.00 cycles a row since insertions take only idle pool cycles (it
       was 8.56 before, with 9 in the rows that shared their pools with
       insertions of later bands), and the paced case in dr3, 8.00
   * - DR4
     - A one-cycle ``pix_ready`` stall just before a band's read ends makes that
       read and the next band's first write meet on one SRAM. Holding the
       raster until the read ends instead costs about 12 cycles a band.
     - high
     - A registered raster hold freezes the row pipeline of every tile and of
       the top in the same cycle, and the output queue covers its latency.
     - stalls, ``pix_ready`` stalls of eight patterns checked bit-exact,
       gains, and workload at full rate
   * - DR5
     - A marker that bypasses the decoder clears a bucket before the last record
       of its band lands, so that curve is drawn 256 rows late. A gain applied
       at decode lands on a row that depends on earlier stalls.
     - high
     - Markers and packets pass the decoder and insertion pipeline in stream
       order, and settings take effect per band.
     - order, with a record on its band's first row just before the marker and
       gain changes between bands, and gains
   * - DR6
     - With 87 um tiles in a 150 um die, 63 um remain for an 84 um SRAM. Turned
       on their side, the seven SRAMs need 546 of 559 um and their M4 pins face
       across the M4 direction.
     - high
     - The SRAMs stand upright in facing pairs. The first placement measured
       601.344 by 191.430 um.
     - floorplan check in CI, placement of both levels with a routable trial
       global route (run record First placement), and the routed tile with no
       overflow and no router violation (run record First routed tile)
   * - DR7
     - With both rails at their 2% limit a cell sees 0.605 V and is about 8%
       slower, 75 ps on a 940 ps path, and at 0.63 V the cold corner may be the
       slower. Sign-off carries only the uncertainty and 5% OCV.
     - high
     - An FO4 chain study on the kit's models at 0.63 and 0.605 V, from -40 to
       100 C, found no inversion above 0.55 V and a worst slowdown of 6.7%. The
       constraints apply an extra late derate of 7% at SS with its reason.
     - run record Corner study, and setup at SS with the derate, +14.3 ps on
       the signed-off tile (run record Tile sign-off)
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
     - edges, steps across column and strip edges, and steep bars whose
       slope sets the split point
   * - DR10
     - A transfer offered in the first cycle of reset is taken on the edge that
       resets the block and is lost. A 2-cycle reset drops 12 passing bus beats.
     - medium
     - ``ctr_ready`` is gated with ``rst_n``, and the passing bus has no reset.
     - reset, in mid-traffic with an access in the first cycle after, and
       frame, whose passing bus runs in every cycle
   * - DR11
     - Gated accumulator banks get no clock edge during reset and keep stale
       data. An unknown valid in a gated stage makes the next gated clock
       unknown.
     - medium
     - ``rst_n`` low opens every clock gate, and reset lasts at least 16 cycles.
     - four-state reset simulation of both levels (run record Project checks),
       reset
   * - DR12
     - A registered OR tree of tile pairs needs about 3,600 cells, more than the
       whole reorder estimate.
     - low
     - Only the root of an eight-input OR is registered, and the reorder estimate
       is 4,000 cells.
     - cell count by unit, 2,982 cells for the reorder with its registered
       output beat (run record Top placement closure)
   * - DR13
     - A tile chain's last flop and the next tile's first flop sit at opposite
       edges. Their skew includes the tile's leaf skew, against a hold margin of
       clock-to-Q less 8 ps.
     - low
     - Each tile chain ends in a lockup latch before its east pin. At the top,
       chains 0 to 3 end in top flops, and a lockup latch of the RTL beside
       each scan input sends the bit to tile 0 as a tile would.
     - scan shift simulation through every chain (run record Project checks),
       and flat timing of the scan hops in both modes, with at least 527.6 ps
       of hold at FF (run record Flat timing across the tiles)
   * - S1
     - Bands 0 and 1 are marked, the output stalls with the raster at row 40,
       and markers 2 to 9 arrive. Marker 9 writes rows 288 to 319 into buckets
       32 to 63, over the unread lists of rows 41 to 63, and those curves are
       lost without a flag.
     - high
     - Fixed. A marker of band *b* waits until the raster has fetched the first
       row of band *b* - 7, and a record waits until its start row is less
       than 256 rows below the raster's next fetch. The contract counts its 256
       rows from the open band's first row.
     - ahead, whose markers 2 to 8 arrive during a 2,040-cycle stall and whose
       band 9 shares buckets with unread lists of band 1, and frame
   * - S2
     - Changing the gain of two tiles takes two packets. The first is pending,
       the second blocks the input, and the marker that would release the first
       sits behind it, so the input hangs until reset.
     - high
     - Fixed. The top keeps one open and one sealed set, packets never wait, and
       only a marker that would seal a second set waits for the raster.
     - gains, with one to three packets in every interval, and order, with
       several packets between two markers
   * - S3
     - A smooth closed B-spline contour has records at its top and bottom whose
       polygons are not y-monotone. Dropping them leaves a row with a left edge
       only, dosed to the east edge of the frame.
     - high
     - Fixed later. The decoder halves every record at t = 1/2, exactly, until
       each piece is y-monotone and within the stepping span, and a piece that
       still holds an extremum at depth 9 goes in as its chord (section Contour
       decoder). Records are dropped only outside the frame or the window.
     - contract, which draws this contour, a B-spline circle and an 18 px
       Bezier edge bit-exact with every row closed, and the decoder unit test
   * - S4
     - A truncated forward-difference state moves a curve's end by up to 64 LSB
       at one write-back. The left cover of a shape becomes 1 - 1/64 against
       -1 on the right, and every pixel east of it gets a dose of about 3.
     - high
     - Fixed. The pool word holds the exact coefficients, each step point is
       truncated once, a continuing curve keeps its exact state in the engine,
       and curves of a contour meet exactly (C1).
     - the generator's closure check, a zero carry out of tile 7 and no dose
       east of the shapes in 5,696 rows of eleven cases, and edges
   * - S5
     - Eight steep edges with two steps each in a row fill both pools for 8
       cycles, so any insertion makes the row 9 cycles. 16 curves with one step
       each need 16 cycles.
     - high
     - Fixed by C1 and C3. Continuing curves cost no pool access, so the steep
       edges leave the pools free for insertions, and the 16 curves need 8 lane
       beats and 8 store entries on each engine. The walk rules of C3 remove
       the cycle that each row change cost.
     - dr3, 8.00 cycles a row since insertions take only idle pool cycles
       (8.56 before), and its second window of 16 one-step curves a row
       (``dr5_row_cycles``), 8.00 cycles a row since C3
   * - S6
     - A new gain travels the chain, which is never held, while a hold freezes
       row 31 of the old band in tiles 3 to 7. Those tiles finish row 31 with
       the new gain.
     - high
     - Fixed. The chain writes shadow gains only, and ``row_apply`` travels with
       the band's first ``row_end`` and is held with it.
     - gains, whose stalls hold row 31 in the tiles with the next gains already
       in the shadows, in seven bands
   * - C1
     - A left edge C0 = (4096, 4900), C1 = (4300, 5100), C2 = (4500, 5300),
       C3 = (4600, 5500) in 1/256 px, k = 2, visits rows 19 to 21. Its word
       holds a, b, c = -96, -12, 612 on x and 0, 0, 600 on y, and the engine
       starts x at D1 = 9648, D2 = -672, D3 = -576. Steps 1 and 3 cross into
       rows 20 and 21, so the store keeps the state before step 1 after row 19
       and before step 3 after row 20, and the curve costs one pool read in
       all. If the store is full after row 20, a heavy row, the curve is
       spilled with a read and a write, read again in row 21 and stepped from
       step 0. Steps 0 to 2 are taken without being sent, and step 3 starts at
       P(3).x = 4096 + (26352 >> 6) = 4507 and sends (4523, 0) to (4600, 124),
       the part that the store would have given. In DR3's case each engine
       takes 4 curves from its store and reads 4 a row, 8 lane beats and 4
       pool accesses.
     - none found
     - The change stands. A spilled curve costs a read and a write in the
       heavy row, then a read and a step cycle for each of its steps above the
       next row, and the pixels do not change. The two stores cost 3,136
       flops.
     - dr3, edges, stalls, and the engine cell count of the current synthesis
   * - C2
     - Band 0 is open and nothing is marked. A straight record runs from
       y = 252 px to 260 px, with its inner points at the thirds. Its largest
       control move is 688 LSB, so k = 4 and it is split at M.y = 65536, row
       256. The first half starts in row 252 and is inserted. The second starts
       256 rows below the raster's next fetch and waits for the raster, which
       waits for the marker of band 0 behind the record. The input stops until
       reset.
     - high
     - Fixed. Check d of the contract holds the record's last row (B3.y >> 8
       after orientation) to the 256-row window as well as its first, in the
       model and the decoder. The record above is dropped and counted.
     - model check record_leaving_window_dropped, and contract, whose band 1
       holds a rectangle from 287.25 to 290 px that ends 258 rows below the
       open band's first row
   * - C3
     - The output stalls so that the hold alternates between one held and one
       unheld cycle. A pool read issued in an unheld cycle returns its data in
       the following held cycle. That data was thrown away and the read issued
       again in the next unheld cycle, whose data again lands in a held one, so
       the walk made no progress until the pattern changed. Rows of the
       ``stalls`` run took up to 161 unheld cycles.
     - high
     - Fixed. Each engine and the raster sequencer catch a read's data in a
       holding register in the first held cycle and use it in the first unheld
       one. The walk may also take the queue's last slot for the next row and
       read the next row's head early, which brings rows of 16 one-step curves
       from 9 cycles to 8.
     - the curve unit's hold case, 8 unheld cycles a row under seven hold
       patterns, its two cases of spilling curves under the hold, and stalls
       (run record Curve unit throughput under the raster hold)
   * - R1
     - Four new curves of 2, 6, 2 and 6 steps start in one row and are inserted
       in that order. The pool rule puts both 6-step curves into one pool, and a
       new curve is stepped only by its pool's engine, so the row takes 12
       cycles with 16 steps and two reads a pool.
     - high
     - Not fixed. Either engine stepping a new curve needs its start state in
       the shared store (32 entries), each visit's step count before it is
       given out, and read queues of 8 curves, over 4,400 more registers on a
       top already above its planned size. The specification stated the row as
       a known limit of the block. The paired engines later fixed it: either
       engine takes either pool's new curves, and a free engine shares the
       other's visit (rows P1 to Q17).
     - curve unit unit test ``pool_steps``, 12 cycles before the paired
       engines and 8 since, pixels bit-exact
   * - R2
     - Twelve kept curves, four of them with 2 steps in the row, 16 steps in
       all. The engines take kept visits as they come free without knowing
       their length, and the row takes 9 cycles.
     - high
     - Fixed by the kept-entry order. Entries whose curves have more than one
       step left are taken first and those on their last step after them, and
       a lone entry is offered to both engines, so the row takes 8 cycles.
       Kept visits of 2, 6, 2 and 6 steps stay a known limit at 10 cycles,
       because the longer visits are still taken in entry order whatever their
       length, and sharing by length costs what R1 gives. No schedule of two
       engines that step one curve at a time can finish rows whose visits
       cannot be split into two sets of 8 steps (5, 5 and 6 steps). The
       specification gave the rule T - u + c <= 17 for the sharing that was
       built, with its exceptions. The paired engines later removed the rule
       and its limits, since a free engine shares the other's visit (rows P1
       to Q17).
     - curve unit unit test ``kept_steps``, 8 cycles in 20 of 20 rows, also
       under seven hold patterns, and ``kept_lengths``, 10 cycles in 20 of 20
       rows before the paired engines and 8 since, pixels bit-exact
   * - R3
     - 511 pool entries are taken, the raster has no marked row, and a split
       piece needs two entries. The text started an overflow only with both
       pools full, so the input would hang.
     - high
     - Not a fault of the design. A record waits while both pools together
       have fewer free entries than it has curves, and the overflow starts from
       the same test. The text now says so.
     - curve unit unit test ``overflow_split``, two drops as the model gives
   * - R4
     - A new curve spills into the next row's spill list after the walk has
       read that list early, and is never stepped again.
     - high
     - Not a fault of the design. An engine reads a row's spill list only once
       that row is being stepped, after every visit of the row before has
       ended. The text now says so.
     - curve unit unit test ``spill_full`` (16 kept curves fill the store,
       spills in two rows), also under a 1-on 1-off hold, bit-exact
   * - R5
     - In a band whose first 16 rows use every pool cycle, the write queues
       fill after about two rows, the input stops for 100 cycles, and the
       raster waits about 54 cycles for the next band's marker although the
       band's pool count fits.
     - medium
     - Kept as a limit and stated. The row condition now also asks that over
       any stretch the pool accesses and arriving insertions exceed the
       stretch by at most the 9 slots of the write queue.
     - none beyond the condition's text
   * - R6
     - Records sent along their contours change bucket at every insertion, so
       a band of 200 of them needs 264 table accesses in its 256 cycles.
     - medium
     - The row condition now counts the bucket table's accesses over the band.
     - none beyond the condition's text
   * - R7
     - Records of 3 px split into two curves and go one every two cycles, and
       a record of 40 pieces holds the decoder for over 150 cycles, while the
       interface stated one item a cycle.
     - medium
     - The interface now gives the decoder's cycles for each kind of item, and
       the row condition counts the input's cycles over the band.
     - decoder unit test rate cases (one record a cycle, 9.02 and 161.02
       cycles for 2 and 22 pieces)
   * - R8
     - Eleven kept curves that end and six new curves that continue fill the
       store in the row's first cycles, so one new curve spills and the next
       row of 16 steps takes 9 cycles.
     - medium
     - The condition now reads "the row before spilled no curve", and the row
       after a spilling row is a known limit.
     - ``spill_full`` and ``spill_full_hold``, pixels bit-exact
   * - R9
     - Data flow, Step points, the units table and the register counts still
       described two stores of 8 entries.
     - low
     - Fixed in the text.
     - none
   * - R10
     - The two documents described ``ctr_ready`` differently.
     - low
     - Fixed. ``ctr_ready`` is defined once and both documents use it.
     - decoder unit test backpressure cases, and ``reset``
   * - R11
     - The store entries had no mark of the row they are due in, so the other
       engine could step an entry twice in one row.
     - low
     - Not a fault of the design. Only entries whose due flag is set can be
       taken, a take clears it and only a write-back sets it. The text now
       describes the held, due and row-parity flags.
     - ``uneven``, which fails with extra lane parts if the choice is made from
       held entries
   * - R12
     - The halving step's storage was not described or counted.
     - low
     - Fixed. The step holds one piece and walks the halving tree by exact
       moves (396 registers), as the specification now states.
     - decoder unit test, 16 cases against the model
   * - K1
     - One kept entry with more than one step left is due beside entries on
       their last step. If engine 0's lowest and engine 1's highest entry were
       the same, both engines would step it.
     - high
     - Not a fault of the design. With entries of both sets due and only one
       of more than one step left, engine 0 is offered that entry and engine 1
       the highest last-step entry, and the two sets never share an entry. A
       single entry in all is offered to both engines, and engine 1 takes it
       only in a cycle in which engine 0 does not.
     - curve unit unit test ``kept_one_long``, one kept visit of 7 steps beside
       nine last steps with the long entry at each place in the store, 8
       cycles in 20 of 20 rows without a hold and under seven hold patterns,
       pixels bit-exact
   * - K2
     - The row rule's u counted last steps of curves that go on from the row
       before on the engine already stepping them. Those are not taken from
       the store and cannot fill in on the other engine.
     - high
     - Fixed in the text. u counts only the last-step visits taken from the
       store, and a curve that goes on counts in T. The ``dr1`` example now
       says that its last step is written back at the row end and taken from
       the store, so u is 1 there.
     - ``kept_order``, 8 cycles in 56 of 56 rows, and the testbench figure
       ``uneven_row_cycles``, 8.00 (run record Kept-entry order for uneven rows)
   * - K3
     - A write-back reaches its entry only in the second cycle after the
       request. A row that starts new curves of 1 and 3 steps and keeps 6 steps
       of a curve written back in the row-end cycle before takes 9 cycles,
       inside the rule as it was written.
     - high
     - Not fixed in the RTL, which is under sign-off. The rule now excludes rows
       whose kept curves were written back in the last three cycles of the row
       before, and the row is a known limit. Checking the rule also found a
       lone kept entry that waits for engine 0 at the row end, 9 cycles at
       T - u + c = 17, so the rule asks T - u + c <= 16 for a row that starts
       with a single entry due. The paired engines later removed the limit: a
       curve whose visit reaches the edge in the row-end cycle goes on, and
       a write-back of the cycle before is taken from its staging register.
     - ``late_write``, 8 cycles in 15 of 15 rows since the K5 fix (9 before
       it), and ``lone_start``, 9 cycles in 15 of 15 rows, both checked at
       that figure, pixels bit-exact
   * - K4
     - How long the engines wait at a row end was not stated.
     - medium
     - Fixed in the text, from the RTL. A row ends in the first cycle in which
       both engines are done and at least 8 cycles have passed since the row
       before ended. An engine that is done waits idle and takes nothing more
       in the row, and each engine loads its first visit of the next row in
       the row-end cycle.
     - ``late_write``, in which the engine that is free in the first cycle
       waits for the late entry and takes it
   * - K5
     - What happens at a row end while a due entry was not taken was not
       stated. The RTL shows a fault there.
     - high
     - Fixed in the RTL. A curve written back in the row-end cycle, with both
       engines done in the next row's first cycle, was not taken in its row.
       Its parity bit then matched the row after next, and its steps of the
       missed row were sent two rows late. The store now reports a staged
       write-back for the output row as pending, and an engine is not done
       with the row while one is.
     - ``late_write_alone``, which failed on the earlier RTL with the curve's
       parts two rows late and passes since the fix (run record Late
       write-back at a row end)
   * - K6
     - T, u and c were not defined where the row rule is given.
     - low
     - Fixed. The third bullet of the rule defines them.
     - none beyond the text
   * - K7
     - The interface still stated the old entry order.
     - medium
     - Fixed. The interface gives the two sets of entries and the lone entry,
       and a new row gives what a curve written back at a row end does at the
       ports.
     - none beyond the text
   * - K8
     - The verification plan did not run ``kept_order`` and ``kept_steps``
       under the hold patterns, and its tables lacked their rows.
     - medium
     - Fixed. Both run under the seven hold patterns with ``kept_one_long``,
       and a table in section Throughput lists each throughput case of the
       curve unit's test with its result.
     - ``hold_kept_order``, ``hold_kept_steps`` and ``hold_kept_one_long``, 8
       unheld cycles in each of their 56, 20 and 20 steady rows under each
       pattern
   * - P1
     - Kept visits of 8 and 7 steps, the 8 going on into the next row. The
       engine that ends the 7 joins the 8 with two steps of it left, sends its
       last step of the row, and the draft carried the pair on into the next
       row from both engines' states. The engine that was joined then held a
       state two steps too far on, and one step of the next row was never
       sent.
     - high
     - Fixed in the text before the RTL. An engine joins only when neither the
       other engine's step in that cycle nor its next step is the last of its
       visit, and no pair goes on across a row end: the engine that sends the
       last step goes on alone, and the other may start a pair on it.
     - ``pair_edges``, 8 cycles in 25 of 25 pattern rows and in 133 other
       rows of the claim, under seven hold patterns, pixels bit-exact
   * - P2
     - A row of 16 kept one-step visits, two of them on their curve's last step
       in the row-end cycle, then a row of 14 of those curves and two new
       curves that continue. With 17 entries a request in the first cycle saw
       16 held and one free, so engine 1's curve spilled in a row of 16 steps.
     - medium
     - Fixed. The store has 18 entries. A request sees every release up to two
       cycles before, and in a row of at most 16 steps after one of at most 16
       it sees at most 16 entries held (section Curve lists and raster).
     - No case. The layout needs kept one-step visits that go on, which a
       step of at most 192 LSB cannot make, and a spill shows in no row time
       or lane part (a store of 14 entries still passes ``continuing_ones``).
       The bound stands on the text's argument alone.
   * - P3
     - A spilled curve of row R + 1 joins its pool's queue at the front after
       the walk has decoded a curve of row R + 2 into the head register. The
       spilled curve would wait behind a curve that cannot be taken before R +
       1 ends, and R + 1 cannot end while it waits.
     - high
     - Fixed in the text before the RTL. The head register is a copy of the
       queue's front entry and is loaded again in the cycle after the front
       changes, by a take or by a spilled curve.
     - ``spill_hold``, ``spill_bursts``, ``spill_full`` and the spilling rows
       of ``random_rows``, pixels bit-exact
   * - P4
     - The rebase of a pair's state across a row end was stated for one engine
       only.
     - low
     - Fixed. With no pair going on across a row end, both engines load the
       same rebased state at a row-end pair start.
     - ``one_visit``, 8 cycles in 42 of 42 pattern rows, under seven hold patterns
   * - P5
     - The draft's size estimate counted the queue slots of one pool only.
     - low
     - The size table gives the synthesized count (section Data flow).
     - ``make synth``
   * - P6
     - A row-timing trace counted 14 held entries, which holds only if its
       curves were new in the row before.
     - low
     - Fixed in the text.
     - none beyond the text
   * - Q1
     - The head register was loaded again in the cycle after each take and
       offered no curve in that cycle, so each pool gave one new curve every
       two cycles, and a row of 16 one-step new curves took 15 cycles.
     - high
     - Fixed in the text before the RTL. In the cycle of a take the head
       register loads the entry behind the front, so it offers a curve every
       cycle.
     - ``hold_short``, 8 unheld cycles in 30 of 30 rows under seven hold patterns, and
       the testbench's ``dr5_row_cycles``, 8.00
   * - Q2
     - A store choice made a cycle ahead still saw an entry taken in that
       cycle, so in the 5, 5, 6 trace engine 1 would take B a second time.
     - high
     - Fixed in the text. A choice leaves out the entries taken in its cycle.
     - ``visits_556``, 8 cycles in 15 of 15 pattern rows with the 6 first,
       between and last in the store, under seven hold patterns, pixels bit-exact
   * - Q3
     - Choices that read only the due flags miss a write held in a staging
       register, and a row-end choice needs the next row's parity. Two kept
       visits of 8 written back two cycles before a row end took 9 cycles.
     - medium
     - Fixed in the text. A choice counts a staged write as due, with its
       parity, and offers the next row's entries in a row-end cycle.
     - ``late_writes``, 8 cycles in 20 of 20 pattern rows, under seven hold patterns
   * - Q4
     - It was not stated whether a request for a free entry sees the grant of
       the cycle before. If not, one entry is granted twice.
     - medium
     - Fixed in the text. A request sees every grant up to the cycle before.
     - ``continuing_ones``, 8 cycles in 54 of 54 pattern rows, under seven hold patterns,
       pixels bit-exact
   * - Q5
     - The interface released a finished curve's pool entry to the engine's
       own pool's bitmap.
     - medium
     - Fixed. The release goes to the free bitmap of the curve's pool.
     - ``pool_twelve``, in which engines finish curves of the other pool,
       pixels bit-exact in every run
   * - Q6
     - With a pool's list empty for row R, the walk could fill the queue with
       curves of R + 1 while R - 1 is stepped, leaving no slot for R's spill
       list.
     - medium
     - Fixed in the text. The walk runs at most one row ahead of the output
       row.
     - ``spill_hold``, ``spill_bursts``, ``spill_full`` and the spilling rows
       of ``random_rows``, pixels bit-exact
   * - Q7
     - A spill pushed in the cycle before a row end could be written to the
       wrong row's spill list.
     - medium
     - Fixed in the text. Each spill queue entry carries the parity of its
       row, and a row's spill list is read only once no spill into that row is
       queued.
     - ``spill_hold``, ``spill_bursts``, ``spill_full`` and the spilling rows
       of ``random_rows``, pixels bit-exact
   * - Q8
     - "The walk has passed the row" was not defined, so a row could end while
       its last curve's word was on the memory output.
     - medium
     - Fixed in the text. The walk has passed a row once its last word is in
       the queue.
     - ``random_rows``, 10,183 rows of the claim among 10,240, each at 8
       cycles, pixels bit-exact
   * - Q9
     - The store bound needs each entry released in the cycle of its curve's
       last step.
     - low
     - Fixed in the text.
     - No case, as for P2.
   * - Q10
     - At a row-end pair start, the engine that goes on was not told of the
       pair and would send a step twice.
     - low
     - Fixed in the text. It learns of the pair from the other engine's
       registered flag, as at a join.
     - ``one_visit``, 8 cycles in 42 of 42 pattern rows, under seven hold patterns
   * - Q11
     - A pair start from a head register could count as two takes.
     - low
     - Fixed in the text. It counts as one.
     - ``one_visit``, 8 cycles in 42 of 42 pattern rows, under seven hold patterns
   * - Q12
     - A curve whose last steps are flat on a row boundary is stepped in the
       row below, against the end-row rule as written.
     - low
     - Fixed in the text. Those steps are taken in the row below and not sent,
       and the throughput case counts steps by the engines' visit rule.
     - ``random_rows``, 10,183 rows of the claim among 10,240, each at 8
       cycles, pixels bit-exact
   * - Q13
     - "Output row" was not defined where a staged write holds the row end.
     - low
     - Fixed in the text.
     - none beyond the text
   * - Q14
     - If a spill wait stopped the engine's pool port, its spill queue could
       not drain.
     - low
     - Fixed in the text. Only stepping waits.
     - ``spill_full`` and ``spill_full_hold``, pixels bit-exact
   * - Q15
     - The size text still gave the store 16 entries.
     - low
     - Fixed with the synthesized counts.
     - ``make synth``
   * - Q16
     - Engine 1's order in the trace of sixteen one-step curves was reversed.
     - low
     - Fixed in the text.
     - none beyond the text
   * - Q17
     - When an engine of a pair takes its next visit was not stated.
     - low
     - Fixed in the text. It takes it in any cycle in which it will not send
       again.
     - ``kept_lengths``, 8 cycles in 20 of 20 pattern rows, under seven hold patterns
