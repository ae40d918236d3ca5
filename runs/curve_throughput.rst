Curve unit throughput for rows of up to 16 steps
================================================

The testbench's ``dr3`` run took 8.56 cycles a row, and a row of 16 steps with
12 of them on one pool's curves took 12. The curve unit's unit test now has
three cases that reproduce this: ``dr3_streamed`` (the testbench's ``dr3``
bands at the input's full rate), ``dr3_paced`` (the bands after the first two
spread over 400 cycles each) and ``uneven``. ``--trace`` dumps each case's
waveform, and the lines below come from those dumps. Cycles are the harness's.

Insertions ahead of the raster
------------------------------

An insertion went ahead of an engine's read of a new curve unless the engine's
queue was empty and its walk had reached the row being stepped (``urgent`` in
``rtl/ras_fd_engine.sv``). While the later bands streamed in, each pool served
its 4 reads and 4 or 5 insertions between row ends, and every such row took 9
cycles::

    row 78: 9 cycles, pool 0 3 reads 5 insertions, pool 1 5 reads 4 insertions
    row 79: 9 cycles, pool 0 5 reads 4 insertions, pool 1 3 reads 5 insertions

The engines now never yield the pool, and the raster sequencer never yields the
bucket table. Giving the raster priority alone kept the rows inside a band at 8
cycles, but the raster then waited 138 cycles for each band's marker. Both
engines read in the same cycles, and the insertion, which wrote one pool a cycle
in place, could use only half of the idle pool cycles::

    cycle  pool 0 busy  pool 1 busy  insertion into pool
      640            0            0                    0
      641            0            0                    1
      642            0            0                    0
      643            0            0                    1
      644            1            1              (waits)

The insertion now decides a curve's pool, entry and bucket word at once and
queues the pool write in a write queue of 8 entries for that pool, written in
any cycle its engine leaves idle. An open-band bucket word that waits while the
raster has the table goes to a second word register. A marker is taken at once,
and the raster waits to fetch a row only while a write for that row is still
queued.

The paced case
--------------

In the paced case row 82 took 9 cycles, although each pool served only 8
accesses between its row ends. Engine 1 stepped its 4 kept curves first (976
to 979). Its queue of three then held the row's first new curves, so the walk
had no credit at 979 and 980. At 981 it had credit, but an insertion took the
port because the queue was not empty. The row's last new curve was read at 982
and stepped at 985, one cycle after the row could have ended::

    cycle  queue  walk credit  insertion into pool 1  engine 1 reads  loads new
      979      2            0                   waits               0          0
      980      3            0                       -               0          1
      981      2            1                  writes               0          1
      982      1            1                       -               1          1
      983      0            1                   waits               0          0
      984      1            1                       -    1, next row          1

The walk's queue left the row with no spare cycle, and the urgent rule let an
insertion take it. With the raster first, no insertion can, and with new curves
stepped ahead of kept ones (below) the walk also gains the spare cycle.

Curves kept by one engine
-------------------------

Each engine kept its own continuing curves, so in ``uneven`` engine 0 stepped
12 steps a row while engine 1 was done after 4::

    cycle  fire  engine 0 active  engine 1 active  engine 0 done  engine 1 done
      721     1                1                0              1              1
      725     0                1                1              0              1
      726     0                1                0              0              1
      733     1                1                0              1              1

The two 8-entry stores are now one store of 16 entries of 197 bits (the state
and the curve's pool). An entry is held while its curve is stepped in later
rows and written back in place, so a curve stepped by the other engine needs no
new entry. Each engine first steps its own pool's new curves and otherwise
takes a kept curve, engine 0 the lowest entry and engine 1 the highest. Both
pools' free bitmaps take a release from each engine. The choices and the
write-backs are registered, so the 16-to-1 read starts from flops. In the same
row now::

    cycle  fire  row  engine 0 loads  entry  engine 1 loads  entry
      987     1   39  new                    new
      989     0   40  kept               0   kept              15
      991     0   40  kept               1   kept               5
      993     0   40  kept               2   kept               3
      995     1   40  new                    new

Results
-------

Unit test (``python3 tests/unit/curves/run_curves.py``), steady rows without a
hold. The ``dr3`` cases count bands 2 to 4 without each band's first row, as in
the testbench's window, and the figure in brackets counts every row from row 65.

.. list-table:: Cycles a row in the unit test
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``dr3_streamed``
     - 8.56 (8.56)
     - 8.00 (8.00)
   * - ``dr3_paced``
     - 8.56 (8.56)
     - 8.00 (8.25)
   * - ``uneven``
     - 12.00
     - 8.00

In ``dr3_paced`` the paced input brings each band's marker after the raster
could start the band, which the first row of each band shows. Under the seven
hold patterns, ``paced`` went from 8.00 to 8.56 unheld cycles a row (up to 52
rows at 9 or 10) to 8.00 under every pattern, and ``uneven`` from 12.00 under
every pattern to 8.00. ``lines`` and ``short`` stay at 8.00. All 19 unit cases
pass bit-exact.

``scripts/bench.sh`` passes all 12 runs. Its figures:

.. list-table:: Testbench figures
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``dr1_row_cycles``
     - 8.00
     - 8.00
   * - ``dr3_row_cycles``
     - 8.56
     - 8.00
   * - ``dr5_row_cycles``
     - 8.00
     - 8.00
   * - ``workload_cycles``
     - 2048
     - 2048

A band of ``dr3`` is 256 records and a marker, 257 input items in a band of
256 cycles, and each pool has exactly 256 accesses a band. The raster stays at
8 cycles only while the input keeps a lead, which it has in this run. At the
commit that first put the raster first, the last band waited for its marker
and the run failed its steady-window check (259 cycles for 256 beats). Taking
markers at once, the deeper queues and the row-by-row fetch wait brought it
back to 256.

Synthesis of the top (``make synth-top``), ideal clocks, with the figure of
the layout estimate:

.. list-table:: Top synthesis, SS
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells, registers, area
     - 43,517, 12,704, 15,436 um2
     - 54,442, 15,994, 17,315 um2
   * - curve unit cells, registers, area
     - 26,820, 8,598, 4,441 um2
     - 37,811, 11,888, 6,323 um2
   * - worst checked slack
     - -259.4 ps, open-band words
     - -391.5 ps, decoder
   * - clock missed by the layout estimate
     - 62 ps, ``rst_n`` to ``ctr_ready``
     - 173 ps, decoder
   * - worst curve unit path, layout estimate
     - -42.5 ps, engine queue to ``y_second``
     - -172.6 ps, engine ``y_first`` to ``distance``

Most of the 3,290 added registers are the slots of the two write queues (2,320),
their stage and send registers (437) and the store's write-back registers
(406). The layout estimate moved by similar amounts on paths
this change does not touch: the decoder's worst path went from -72 ps at the
shared-store commit to -173 ps, with no decoder change. The synthesis figures
therefore do not settle the curve unit's timing.

Write queue depth and area
--------------------------

The size check of sign-off allows at most 48,000 cells in the top's netlist,
and the rework brought the top from 43,517 to 54,442. The write queues held 8
slots of 145 bits for each pool, with a send register of 144 bits behind them
that formed the coefficients. A slot now holds only the pool word (127 bits),
its entry and the start row's bits 7 to 4, since bits 3 to 0 are the word's row
mod 16, which is 139 bits. The coefficients are formed once, ahead of the
register that stages a decided curve, and the oldest slot drives the pool port,
so the send registers are gone. A queue of depth *D* now holds *D* curves where
the old one held 9.

Each depth below was run with the unit test's three throughput cases, the
testbench's ``dr1`` and ``dr3`` runs and ``make synth-top`` (the same script at
3 threads). The unit figures count the steady rows, with every row from the
first steady one in brackets. ``dr3`` fails its steady-window check below depth
9, for example at depth 8::

    ERROR cycle 4744: 256 beats took 257 cycles, below one beat a cycle

.. list-table:: Write queue depth against figures and cells
   :header-rows: 1

   * - Depth
     - ``dr3_streamed``
     - ``dr3_paced``
     - ``uneven``
     - ``dr1``, ``dr3``, ``dr5``
     - Top cells
     - Insertion cells
   * - 2
     - 8.00 (10.06)
     - 8.00 (10.17)
     - 8.00
     - 9.88, 11.06, 8.00
     - 50,669
     - 3,058
   * - 3
     - 8.00 (8.80)
     - 8.00 (8.84)
     - 8.00
     - 8.00, 9.19, 8.00
     - 51,117
     - 3,348
   * - 4
     - 8.00 (8.15)
     - 8.00 (8.37)
     - 8.00
     - 8.00, 8.22, 8.00
     - 51,180
     - 3,593
   * - 6
     - 8.00 (8.06)
     - 8.00 (8.28)
     - 8.00
     - 8.00, 8.09, 8.00
     - 51,748
     - 4,180
   * - 8
     - 8.00 (8.01)
     - 8.00 (8.25)
     - 8.00
     - 8.00, 8.01, 8.00
     - 52,700
     - 4,765
   * - 9
     - 8.00 (8.00)
     - 8.00 (8.25)
     - 8.00
     - 8.00, 8.00, 8.00
     - 53,722
     - 5,091
   * - 8 and send register, before
     - 8.00 (8.00)
     - 8.00 (8.25)
     - 8.00
     - 8.00, 8.00, 8.00
     - 54,442
     - 6,757

Depth 9 is the least that keeps every figure, so the queues keep the old
capacity in 2,502 slot registers instead of 2,608. The top goes from 54,442 to
53,722 cells and 15,994 to 15,904 registers, the curve unit from 37,811 to
37,075 cells and the insertion from 6,757 to 5,091. The rest of the difference
is synthesis noise in units this change does not touch. Worst slack by ideal
clocks went from -391.5 ps to -358.9 ps, on an engine's stepping path in both.

The limit of 48,000 is not met by the curve unit's queues. The shared store
(7,840 cells, 3,592 registers, against two private stores inside the engines
before) and the queues are function, and the registers that stage the store's
write-backs (406) and a decided curve (141) were added to meet the clock. At
depth 2 the top would still have 50,669 cells.

Store flags and spills
----------------------

Each store entry has a held flag, a due flag and the parity of the row it is
due in (``rtl/ras_fd_store.sv``). Only due entries can be taken, a take clears
the flag and only a write-back sets it again, so an entry visited in a row
cannot be taken by the other engine in that row, also when its curve goes on
into the next row without a store write. With the choice made from held entries
instead of due ones, ``uneven`` fails with extra lane parts and 14 cycles a row::

    curves:   row 8: missing [] extra [(1792, 0, 1792, 64, 0, 0), (37376, 0, 37376, 126, 0, 0), ...

A new curve spills when its visit ends while all 16 entries are held. The
engines step new curves first, so entries held at the row's start count even
where their curves end in the row. A row of 17 steps can spill, and the row
after it then steps the spilled curve again from step 0. The specification now
states this instead of a limit on the curves that continue.

The new ``spill_full`` case fills the store with 16 kept curves while the new
curves of the next two rows continue. Its waveform shows three spills on each
engine in row 4, each spill list read at row 5, and five more spills there
while the walk reads row 5's new curves. It passes bit-exact, also under a
1-on 1-off hold, so a curve is never spilled into a list that has been read.
An engine reads a row's spill list only once it steps that row, after every
visit of the row before has ended and its spill write is done.

The new ``overflow_split`` case inserts 511 one-curve records with nothing
marked, then a split record and a one-curve record. The insertion makes a
record wait and starts an overflow from the same count, both pools' free
entries against the record's curves, so the split record starts the overflow
with one entry free and both records are dropped, as in the model. With the
wait test changed to "both pools full", the case fails with the split record's
first half inserted.

Rows of 16 steps outside the condition
--------------------------------------

Two new unit cases measure rows of 16 steps that the design cannot finish in 8
cycles, and check their pixels. In ``pool_steps`` each pattern row has four new
curves of 2, 6, 2 and 6 steps, inserted in that order. The pool rule sends the
short ones to one pool and the long ones to the other, and each engine steps
only its own pool's new curves. In ``kept_steps`` each pattern row has 12 kept
visits, four of them of 2 steps, which the engines take as they come free::

    curves: pool_steps: 21 rows of 2, 6, 2 and 6 steps on new curves (16.0 parts), cycles a row {16: 1, 12: 20}
    curves: kept_steps: 20 rows of 12 kept visits, 4 of them of 2 steps (16.0 parts), cycles a row {9: 20}

In a trial of 60 random placements of the four 2-step visits among the 12, 36
gave rows of 9 cycles and none more. No change was built for these rows. Letting
either engine step a new curve, counting each visit's steps before it is given
out and splitting the row's visits ahead of the row would need a store of 32
entries and read queues of 8 curves, more than 4,400 registers on a top already
above the size limit. The specification's section Throughput now lists both as
known limits and gives the condition the design meets. Even with every visit's
length known, a row whose visits cannot be split into two sets of at most 8
steps, such as 5, 5 and 6, cannot take 8 cycles on two engines that keep a visit
to the end.

Sign-off checks and what was not run
------------------------------------

On the RTL with the nine-slot queues, all 24 unit cases pass and all 12
testbench runs pass in Verilator and in the four-state simulator (``make
bench-simulator``), with ``dr1``, ``dr3`` and ``dr5`` at 8.00 and
``workload_cycles`` at 2048. ``make xprop-top`` passes 9 of 9. The sign-off
command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks of
the top pass (run at 3 jobs)::

    PASS  mutants      2 of 2 items passed, 695 s
            note: survivor 2 (all): rtl/ras_fd_store.sv:113: u_curves.u_engine1.store_index[3] inverted in 'write_index1 == 4'(index)', ...
            note: survivor 11 (all): rtl/ras_raster_sequencer.sv:149: bit 1 of a constant inverted in 'since_fire < 4'(ROW_CYCLES)', ...

Before the queue change the same check failed with 25 of 30 caught, and one of
its survivors lay in the queue's row check, which is now a flag for each slot.
The store survivor is a gap of the testbench, which has no row where engine 1
writes one of the lowest entries. Put in by hand, the same fault fails 20 of
the 24 unit cases. ``since_fire`` is logic this change does not alter.

The top was not placed, routed or signed off with these changes, so the margin
of about 20 ps that the curve unit had after routing is not known now. The
synthesis slacks are by ideal clocks while the clock is out of reach, where any
path may miss by as much as the worst. The insertion's worst path moved from
the send register (-273 ps) to an open-band word from the free bitmap (-302 ps),
and the staging register, which now takes the coefficient arithmetic, has
-193 ps (-78 ps before). Equivalence and the size check were not run, and
``make proof`` was not needed because the raster sequencer did not change.
