Testbench closure
=================

The top-level testbench (``tb/ras_tb.sv``) drives generated cases from
``tests/cases/`` into ``ras_top`` and checks every output beat bit-exact against
the reference model, the status outputs at the end, the passing bus in every
cycle and the port rules of the interface specification. This run brought its
coverage and mutant scores over the sign-off bars at both levels, and added
runs for the cases of the design review, rows S1 to S6. The tile is judged
with the same bench, with ``dut.u_tile0`` as the instance.

You can repeat it from the project root::

    python3 tests/gen_cases.py
    scripts/bench.sh
    make bench-simulator
    signoff run signoff/top.toml --only bench,coverage,mutants -j 4
    signoff run signoff/tile.toml --only bench,coverage,mutants -j 4

The generator prints, for each case, the worst engine load of its rows, the
closure check described below and the size of the files it writes.
``BENCH_WORK`` moves the bench's build and logs away from ``build/bench``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Before
     - After
   * - Top lines
     - 90%
     - 99.8% (1,084 of 1,086)
     - 100% (1,128 of 1,128)
   * - Top branches
     - 90%
     - 97.3% (477 of 490)
     - 98.6% (511 of 518)
   * - Tile lines and branches
     - 90%
     - 100% (222 and 78)
     - 100% (222 and 78)
   * - Top mutants, all modules
     - 26 of 30
     - 24 of 30, failed
     - 27 of 30
   * - Top mutants, control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
   * - Tile mutants, all modules
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - Tile mutants, control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
   * - Runs
     - 12, under 40 s
     - 11
     - 12, 1.5 s of simulation together

The top's line count grew because the contour decoder, the engines and the
raster sequencer changed during this work. The figures after are for the RTL
as it stood at the end of the run. Every run also passes in the simulator
(``scripts/bench.sh --simulator``), in about 4 s for all twelve.

Coverage
--------

Before this run the top missed the saturated bucket counts, the table read of
an open-band bucket that already held curves inserted before the band opened,
and an insertion beyond the open band right behind one into it. Three stimuli
close them:

- ``edges`` starts 256 curves in one row (128 small diamonds), so that both
  pool counts of the bucket word reach their limit of 127 and the engines walk
  lists of unknown length.
- ``frame`` sends half of the next frame's first band while band 63 is open,
  each early record right behind a record of band 63, and the other half once
  the band has opened.
- ``ahead`` and ``gains`` exercise the wait rules and the settings slot, which
  the old cases reached only in passing.

The seven branches left are the ``else`` of ``if (run)`` in blocks clocked by
the gated engine and raster clocks (five in ``ras_fd_engine``, one each in
``ras_fd_store`` and ``ras_raster_sequencer``). These clocks stop during a
hold, so the branch is taken only when ``scan_en`` opens the gates during a
hold. The bench keeps ``scan_en`` at 0, because a netlist with scan flops would
shift instead. No exclusion was added, since the branches are reachable and the
bar is met.

Mutants
-------

The first top run caught 24 of 30 mutants over all modules. The survivors that
a test could catch were these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test added
   * - ``cmap_out_valid`` stuck at 0
     - The passing bus check waits for the first valid beat, and none ever came.
     - Every run now fails when no passing bus beat comes out.
   * - Span check ``dx >= -SPAN_LIMIT`` stuck at 1, for one pair of points
     - The only westward record too wide broke the span between two pairs at
       once. Between neighbours, the step count check catches it anyway.
     - ``contract`` sends, for each pair of points that are not neighbours, a
       record that is too wide in that pair alone, eastward and westward, and a
       westward record of exactly 8 px that passes.
   * - Bit 23 of the engine's bypassed distance stuck at 0
     - The bypass carries a curve's state straight into the next row when the
       row fires as its visit ends. A negative distance arises only when a step
       point is truncated onto the row boundary while the exact curve lies below
       it, and no case had both.
     - ``edges`` bands 3 and 4 hold, in every other row, one bar per engine
       whose cubic has such a step, sent first so that it is visited last,
       behind short edges that keep the engine busy until the row fires.
   * - B-spline reach flag (``spline_q``) stuck at 0, or inverted while its
       stage waits
     - Records whose control points lie too far apart wrap the 15-bit dividends
       of the widening. No case had such a record whose wrapped points looked
       in contract, nor one that waited in that stage.
     - ``contract`` and ``reset`` send one such record for x and one for y,
       whose wrapped points would lie inside the contract. They wait in the
       widening's first stage while the bucket table is cleared, for an odd
       number of cycles in ``contract`` and after one reset, and an even number
       after the other.

At the tile, the mutants of the lane slope's bit 12 and of the low bit of a
lane 1 area term survived. The slope sets the split point of a step across a
column edge, and a step of the old cases moved the split by less than the
coverage resolution. ``edges`` now has bars with dy/dx of 18 and 0.75 px steps
across column edges in every strip. The area bit decides the coverage only
when a pixel's sum is an exact multiple of 512, so ``edges`` cuts one small hole
into a covered pixel of column 6 in each of rows 84 to 93, bounded by two cubics
with pieces of odd area and with an area of a whole number of 1/256 pixel.

Each new test was first shown to fail on a copy of the RTL with the mutant put
in by hand, in ``build/verif/bug/``, and then the sign-off draw was run again.
These survivors remain:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - ``since_fire < 8`` compared with 10
     - The counter saturates at 10 instead of 8, and ``fire`` only asks for 8
       or more, so no output changes.
   * - top
     - Test enable of a clock gate stuck at 0
     - Shows only when ``scan_en`` rises, which the bench does not do.
   * - top
     - Bucket table ``ce`` stuck at 1
     - Adds reads whose data nothing uses.
   * - top
     - Five control mutants: three in the engine's walk and port priority, the
       reset value of a sealed gain, and the table claim during an overflow
     - They change only the order or the number of pool and table accesses, or
       a value that is never sent, so no pixel or port changes.
   * - tile
     - Clock of an accumulator bank gate inverted
     - The bank then loads on the falling edge, which a simulation without
       delays cannot tell apart.
   * - tile
     - The coverage limit 256 read as 257
     - ``(257 x gain) >> 8`` equals ``(256 x gain) >> 8`` for every gain.
   * - tile
     - Reset of the row end delay lost
     - A reset of 16 cycles or more flushes the delay line through its open
       clock gate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Sustained rows of 16 steps at one beat a cycle, and the workload window
       for power
   * - ``dr1``
     - Eight contact holes start in every row, at one beat a cycle
   * - ``dr3``
     - Rows of short visits, and in a second window rows of 16 curves that start
       low with one step each
   * - ``stalls``
     - Random, burst, periodic and long ``pix_ready`` stalls with input gaps
   * - ``order``
     - Records on a band's first row just before its marker, and packets
       between markers
   * - ``edges``
     - Strip and column edges, overlaps, long and flat cubics, saturated bucket
       counts, bypassed boundary steps, steep splits and notched pixels
   * - ``reset``
     - Resets in mid-traffic with an access in the first cycle after each, and
       wide B-spline records waiting in the decoder during each table clear
   * - ``contract``
     - Every contract break, overflow, saturating drop count, and the smooth
       B-spline contour
   * - ``frame``
     - Frame wrap, early insertions for the next frame, and the passing bus
       pattern and latency
   * - ``random``
     - Random shapes, packets, gaps and stalls
   * - ``ahead``
     - Markers and records that run ahead of a stalled raster (new)
   * - ``gains``
     - A gain change in every band under stalls at the band boundary (new)

The former ``passing`` run is folded into ``frame``, which now drives the same
passing bus pattern, so the design files list twelve runs. Two checks were
added to every run: ``stat_idle`` must not rise before all beats of the
accepted markers are out, and an input entry can carry an expected wait, the
range of output beats within which the item behind it must be taken.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - Row
     - Run
     - What is shown
   * - S1
     - ``ahead``
     - Bands 0 and 1 are marked and the output stalls for 2,040 cycles after
       64 beats, with the raster in row 44. Markers 2 to 8 are taken during the
       stall, as their expected waits require. Band 9 holds curves in every
       row of buckets 32 to 63. Its records within reach go in, and the last
       far one is taken only after the stall ends. Band 1's unread lists and
       every band 9 record come out bit-exact, with no drop.
   * - S2
     - ``gains``, ``order``
     - Every interval changes gains, with one packet for all tiles, one for a
       tile, two for two tiles or three with an overwrite, so each marker
       waits for the sealed set. The stream never hangs.
   * - S3
     - ``contract``, generator
     - A closed B-spline contour whose control points pass its top at y = 13,
       12, 11, 10, 12, 14, 16 and its bottom likewise. The decoder halves the
       record at each extreme, and the 17 records make 25 curves. The generator
       requires every row of the run closed, and the output must match the
       model, which the current decoder RTL, dropping the two records, fails.
   * - S4
     - generator, every closed case
     - For every case made of closed contours, the generator requires a zero
       carry out of tile 7 in every row, except rows with a part on the frame's
       east edge, and no dose east of the rightmost part of each row. Eleven
       cases, 5,696 rows, pass.
   * - S5
     - ``dr3``
     - ``FIGURE dr5_row_cycles 9.00``. Each band of the window holds 8 rows in
       which 16 curves start at 15/16 of the row with one step and continue for
       0.75 px, eight on each engine, all inserted before the raster arrives.
       The row below takes 8 cycles, and the starting rows 9.
   * - S6
     - ``gains``
     - The output stalls for 24 or 48 cycles, two beats later in each band,
       over the beats at which row 31 is finished. Row 31 is held in the tiles
       with the next gains already in the shadows in seven bands, in tiles 0 to
       3, all eight, or 4 to 7, and the apply is held in the tiles for 192
       cycles. A copy of the tile whose apply delay runs on the free-running
       clock fails ``gains`` at band 10 and passes every other run.

The figures of S1 and S6 (raster row, held rows and tiles) come from a probe
of internal signals in a throwaway copy of the bench under ``build/verif/``,
since the bench itself may not reach inside the design.

Throughput figures
------------------

The measurement window now starts at the last beat of the band before it, so
that it spans whole bands of raster time and leaves out the read-out of the
last band. The ``workload`` figure is unchanged (65,536 pixels in 2,048 cycles),
and its start moved from 1,254 ns to 1,253 ns. ``dr3`` went from 8.23 to 8.56
cycles a row. Its rows take 9 cycles while the later bands are still being
inserted and 8 after the last insertion, as the specification's section
Throughput says.

``dr5_row_cycles`` is 9.00, although such a row meets the throughput condition
of the specification (8 lane beats, 8 first reads and 8 continuing curves on
each engine). It is listed in ``tb/pending`` until the cause is found.

Open and unchecked
------------------

- ``tb/pending`` lists the ``contract`` run, which waits for the halving
  decoder, and the 9-cycle row of S5.
- The runs were not tried on netlists (gatesim).
- The seven uncovered branches need ``scan_en`` high during a hold, which no
  run applies.
- The RTL of the contour decoder, engines, raster sequencer and reorder was
  being changed while this run was made. The figures after are for the state
  at its end. The mutant draw follows the RTL, so both checks should be run
  again on the next landing.

Survivors at the top's sign-off
-------------------------------

The whole sign-off of the top (``top_signoff.rst``) drew four survivors from
the RTL it signed. One now has a test, two cannot be told apart from the
design by any input, and one stays.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``more_expected`` in the engine (``rtl/ras_fd_engine.sv`` line 192),
       ``read_kind == READ_LIST`` inverted
     - Killed. Band 4 of ``dr3`` is rasterized after the last insertion and
       must come out at one beat a cycle. On the mutant its 256 beats take 259
       cycles with the change in one engine and 290 with it in both.
   * - ``urgent`` in the engine (line 165) stuck at 0
     - Killed. ``dr1`` ends with three bands of two short bars a row. Bands
       15 and 16 are each marked with the raster idle, band 17's records
       follow band 16's marker at once, and both bands must come out equally
       long after their markers. Their last beats leave 558 cycles after the
       marker on the RTL, and 558 and 560 on the mutant.
   * - ``since_fire < 8`` compared with 10 (``rtl/ras_raster_sequencer.sv``
       line 149)
     - Equivalent, proved. The counter saturates at 10 instead of 8, and
       ``fire`` only asks for 8 or more. ``make proof`` runs
       ``formal/run_since_fire.sh``, which compares the sequencer with a copy
       of limit 10 on a miter under the curve unit's raster clock gate, by
       property-directed reachability (PASS in about 10 s), and runs the same
       proof with a limit of 7, which fails with a counterexample at step 17
       as it must. The proof runs outside CI.
   * - ``!dropping`` stuck at 1 in the insert unit's ``table_claim``
       (``rtl/ras_curve_insert.sv`` line 229)
     - Equivalent by reasoning, not proved. Dropping starts only with the
       raster idle and no band marked, and no marker commits while it lasts,
       so the fetch row stands at the open band's first row with no fetch
       or clear pending. The claim reaches the sequencer only through those,
       so it changes nothing. A monitor over the 12 runs (338 dropping
       cycles) saw no case against it.

The steady-band check and the timed bands of ``dr1`` were first seen to
fail on a copy of the RTL with the mutant put in by hand. All twelve runs
pass in Verilator.

Halved records in the contract run
----------------------------------

The decoder now halves every record in the frame and the window into
y-monotone pieces of at most 8 px, and the contract keeps only the frame, the
window and the packet checks. ``contract`` was changed to match:

- Each record that used to break the monotone or span check is closed into a
  shape with straight edges and drawn: the record that turns back in y, the
  record 8.06 px wide between neighbours, the six records over 8 px wide
  between points that are not neighbours and the edge 8.06 px tall. These 26
  records make 39 curves.
- Bands 7 to 9 hold the smooth contour of S3 (17 records, 25 curves), a
  B-spline circle of radius 7 px turned half a step, so that the records at
  its top and bottom hold the extremes (16 records, 18 curves), and a Bezier
  edge 18 px wide that turns back in y, closed by three straight edges (4
  records, 14 curves).
- The two far-apart B-spline records that waited in the widening during the
  table clear are now closed contours of four records each. Their widening
  dividends reach -13776 in y and 51616 in x.
- Band 1 adds a record that ends in the window with a middle point above the
  open band and one with a middle point 256 rows below it. Both are dropped.

The generator now requires every row of ``contract`` closed, and all twelve
cases, 6,496 rows, pass. Against the model of the decoder before the change,
the same check stops with ``contract: 16 open rows, first row 2 with carry
-256 and dose from column 125``. On the current RTL, whose decoder drops the
halved records, ``contract`` fails with 122 beat errors, the first at band 0,
row 2. It was not run on a halving decoder, which is not yet in the RTL.

The far-apart records no longer suit ``reset``, which must pass on the
current RTL, since the current decoder drops them while the model draws them.
``reset`` now holds an ordinary B-spline hole in the widening during each table
clear instead, and its final drop count is 1. The ``spline_q`` reach flag
leaves the decoder with the halving, so no run that passes on the current RTL
still kills its mutants.

Paced and uneven cases
----------------------

``dr3`` now ends with a second set of four half-row rectangles over bands 10
to 15. Band 10 is sent at once behind the marker of an empty band 9, and bands
11 to 15 follow one every 288 cycles, 8 records in 9 cycles, so that each
band's insertions spread over the rows of the band before. At 8 cycles a row
each marker of the window would still arrive 60 to 160 cycles before the
raster needs it, so the input never sets the pace. ``FIGURE
paced_row_cycles`` is taken over bands 11 to 14.

``dr1`` now ends with three tall bars over bands 10 to 14. The four sides of
two bars are cut every 4 rows into vertical curves of 8 steps that give 12
lane beats over 5 rows, and the two sides of the third every 2 rows into
curves of 4 steps and 4 beats, each side staggered by a row. A steady row
starts one long curve and then one short one, and the insertion rule puts
them in opposite pools. The generator places every curve by that rule, from
either pool as the previous one, and requires 12 beats on one pool's curves
and 4 on the other's in each of rows 352 to 447. It prints::

    uneven, previous curve in pool 0: rows 352 to 447 hold 12 beats of 4 continuing curves on pool 1 and 4 of 1 on pool 0
    uneven, previous curve in pool 1: rows 352 to 447 hold 12 beats of 4 continuing curves on pool 0 and 4 of 1 on pool 1

Given rows 322 to 447 instead, which hold the bars' top, it stops at row 322
with 6 and 4 beats. ``FIGURE uneven_row_cycles`` is taken over bands 11 to 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Verilator
     - Simulator
   * - ``dr1_row_cycles``
     - ``dr1``
     - 8.00
     - 8.00
   * - ``uneven_row_cycles``
     - ``dr1``
     - 12.00
     - 12.00
   * - ``dr3_row_cycles``
     - ``dr3``
     - 8.56
     - 8.56
   * - ``dr5_row_cycles``
     - ``dr3``
     - 8.00
     - 8.00
   * - ``paced_row_cycles``
     - ``dr3``
     - 8.80
     - 8.80

A probe of the row end in a copy of the bench shows 102 of the 128 paced rows
at 9 cycles and 26 at 8. Every uneven row takes 12, one cycle for each beat of
the busier engine.

Halving decoder and shared state store
--------------------------------------

The testbench now runs on the RTL with the halving decoder, whose pieces are
judged by their floored points, and the curve unit with one shared 16-entry
state store. ``make cases`` regenerated every case from the final decoder
model. Against the cases of the earlier halving rule only ``contract`` changed,
in one beat. All twelve runs pass in Verilator, ``contract`` and ``reset``
among them, bit-exact against the model. The generator's closure check passes
on all twelve cases, 6,560 rows, with no dose east of the shapes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Before
     - Verilator
     - Simulator
   * - ``workload_cycles``
     - ``workload``
     - 2048
     - 2048
     - 2048
   * - ``dr1_row_cycles``
     - ``dr1``
     - 8.00
     - 8.00
     - 8.00
   * - ``uneven_row_cycles``
     - ``dr1``
     - 12.00
     - 8.80
     - 8.80
   * - ``dr3_row_cycles``
     - ``dr3``
     - 8.56
     - 8.00
     - 8.00
   * - ``dr5_row_cycles``
     - ``dr3``
     - 8.00
     - 8.00
     - 8.00
   * - ``paced_row_cycles``
     - ``dr3``
     - 8.80
     - 8.00
     - 8.00

The uneven rows hold 16 lane beats, and their kept visits send up to 3 beats
each, so they break the condition *T* <= 17 - *c* of the specification and stay
open in ``tb/pending`` at 8.80.

Two additions came from mutants that the runs missed:

- A record whose neighbouring points lie more than 8 px apart must be halved
  even where it is y-monotone. Band 10 of ``contract`` holds twelve such
  records, one for each of the three moves, in each direction, on each axis.
  The other axis bows and the band holds nothing else, so a record sent on
  whole changes the doses. Before, the sign-off mutant that forces the
  eastward compare true survived, because no record of the run with a move of
  over 8 px between neighbours was otherwise ordinary. Each of the twelve
  compares, forced true by hand at each move, now fails ``contract``.
- Band 5 of ``edges`` fills the state store from either end. Each of five rows
  starts two tall bars, whose four sides continue for 7 rows, and two dots
  inside the row, sent bar, dot, bar, dot so that the insertion rule puts the
  bar sides in one pool. A triangle of three curves then moves the next five
  rows' bar sides to the other pool. The generator places every curve by the
  rule, from either pool as the previous one, and requires the two halves on
  opposite pools.

The held flag of an entry is set from a compare of each engine's write index.
With the compare of one entry changed by hand, so that it matches the index
with bit 3 inverted, the runs fail as follows:

.. list-table::
   :header-rows: 1

   * - Engine
     - Entries caught
     - Entries that survive every run
   * - 0
     - 0 to 12, 15
     - 13, 14
   * - 1
     - 2, 4 to 15
     - 0, 1, 3

A survivor leaks a held flag rather than losing a curve. Engine 0 takes the
lowest free entry and engine 1 the highest, so the entry whose flag the
mutant sets is one that the other end reaches last, and the mutant's own entry
is held already when its engine reaches it. One entry fewer only costs spills,
and spills do not change the pixels. Only a timed window in which every entry
is needed could catch it, and the store does not offer one: in band 5 of
``edges`` engine 1 spills 12 new curves while entry 0 is free
(``held=1111111111111110`` in a probe of the store in a copy of the bench).
The specification's section Curve lists and raster then said that only a new
curve that continues while all 16 entries are held is spilled. The RTL lets
engine 1 take an entry only while two are free, so that the engines never take
the same one, and the specification now states that rule.

The sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks pass on both levels (top at 2 jobs, tile at 2 jobs)::

    top   PASS  mutants      2 of 2 items passed, 908 s
            note: survivor 10 (all): rtl/ras_raster_sequencer.sv:149: bit 1 of a constant inverted in 'since_fire < 4'(ROW_CYCLES)', ...
    tile  PASS  mutants      2 of 2 items passed, 122 s

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Tile
   * - Lines
     - 100% (1,355 of 1,355)
     - 100% (222 of 222)
   * - Branches
     - 98.4% (611 of 621)
     - 100% (78 of 78)
   * - Mutants, all modules
     - 29 of 30
     - 28 of 30
   * - Mutants, control logic
     - 20 of 20
     - 19 of 20

The top's draw holds the held compare of engine 1 (number 3) and the near
compare of the decoder (number 92). Both are caught by ``contract``. Number 3
survived a run in which band 0 of ``contract`` held the new records with long
moves, which changed the order of insertions, so those records now have a band
of their own. The catch rests on that order, not on a check of the flag. The
tile's survivors are an inverted clock at a bank's clock gate, the saturation
constant of the finisher (256 against 257, which gives the same dose) and the
reset of ``row_end_delay`` in the step input. They were not examined here.

Not run or not settled:

- ``make proof`` first failed to elaborate, because its miter connected the
  port ``table_yield``, which the raster sequencer no longer has. The miter now
  connects ``fetch_wait``, and the proof passes on this RTL (limit 10 proved
  equal, limit 7 fails as it must).
- No run times a row that needs every entry of the state store, so the held
  compare survivors above go unchecked.
- The ten uncovered top branches were not examined.
