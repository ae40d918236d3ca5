Curve unit throughput under the raster hold
===========================================

The ``stalls`` testbench run passed bit-exact, but rows that meet the
throughput condition took far more than 8 unheld cycles during its periodic
``pix_ready`` stall phases. A probe that counted unheld cycles between the
curve unit's ``row_end`` beats gave these lines on the old RTL::

    PROBE row 84 unheld 139
    PROBE row 198 unheld 161

In those rows each engine issued a pool read in almost every unheld cycle and
made no progress.

Cause
-----

A read whose data arrived in a held cycle was thrown away. In
``rtl/ras_fd_engine.sv`` the signal ``replay`` (``read_inflight`` with
``held_last``) marked the first unheld cycle after a hold. That cycle only
issued the same read again and left every other register as it was. The bucket
table read in ``rtl/ras_raster_sequencer.sv`` did the same. When the hold
toggles with a period of 2 or with one unheld cycle in every 4, every unheld
cycle follows a held one. Each reissued read then lands in the next held cycle
and is issued again, so the walk stops until the hold pattern changes. With a
2/2 pattern every second unheld cycle is lost.

Fix
---

Each engine now has a 128-bit ``caught_word`` register and the sequencer a
32-bit one. A clock gate on the free-running clock loads it in the first held
cycle when a read is in flight (``hold``, not ``held_last``, and
``read_inflight``). In the first unheld cycle the caught word takes the place
of the SRAM output, and the read counts as done. Nothing is issued again. The
caught word is needed because the pool output is not kept after an idle cycle,
and insertions, which are never held, may write the pool while the raster is
held.

The path from the pool output to the next pool address keeps its single
multiplexer. A link bit fresh from the pool drives that multiplexer's select,
and a caught link enters through the side that registers drive
(``other_addr``).

The new unit case with 16 one-step curves a row (8 first reads and 8 steps on
each engine) then still took 9 cycles a row with no hold at all. At each row
change the walker had to wait one cycle for the queue credit of the next row,
and the data cycle of a row's last curve issued no read. Two changes in
``ras_fd_engine`` remove that cycle:

- the walker may take the queue's last slot for the row after the output row
  once the output row's spill list is done (``walker_credit``)
- the data cycle of a row's last new curve reads the next row's head when its
  bucket word is ready and no insertion waits (``next_read``)

The testbench's ``dr5_row_cycles`` figure, which times such rows, went from
9.00 to 8.00.

Results
-------

``python3 tests/unit/curves/run_curves.py`` now has a ``hold`` case. It runs
two workloads inside the throughput condition under each hold pattern and times
every steady row in unheld cycles. The ``lines`` workload has 16 steps a row
and few reads. The ``short`` workload has 8 first reads and 8 steps on each
engine in every row. The fixed patterns count held cycles first, and the random
ones hold a cycle with the given chance, in bursts of up to 4 cycles for the
last one. Figures are the mean and the longest row in unheld cycles.

.. list-table:: Unheld cycles a row, before and after
   :header-rows: 1

   * - Hold pattern
     - ``lines`` before
     - ``lines`` after
     - ``short`` before
     - ``short`` after
   * - none
     - 8.00, 8
     - 8.00, 8
     - 8.87, 9
     - 8.00, 8
   * - 1 held, 1 unheld
     - no row in 30,000
     - 8.00, 8
     - no row in 30,000
     - 8.00, 8
   * - 2 held, 2 unheld
     - 8.00, 8
     - 8.00, 8
     - 14.93, 16
     - 8.00, 8
   * - 3 held, 1 unheld
     - no row in 15,000
     - 8.00, 8
     - no row in 15,000
     - 8.00, 8
   * - 1 held, 3 unheld
     - 8.00, 8
     - 8.00, 8
     - 11.47, 12
     - 8.00, 8
   * - random, 50%
     - 8.00, 8
     - 8.00, 8
     - 15.57, 25
     - 8.00, 8
   * - random, 30% in bursts
     - 8.00, 8
     - 8.00, 8
     - 11.33, 16
     - 8.00, 8

The before run stops at 60,000 cycles, so "no row" gives the unheld cycles that
passed without a single row. Two further cases step curves that spill, under a
1/1 hold (``spill_hold``) and under random bursts (``spill_bursts``). The old
RTL gave no row in 400,000 cycles in the first. The whole unit test passes 16
of 16 cases. A sweep outside the test ran spilling, random and short workloads
under 9 hold patterns and 10 seeds, and all 270 runs were bit-exact.

``scripts/bench.sh`` passes all 12 runs, and the ``stalls`` and ``dr3`` runs
also pass in the simulator. The probe gave these figures for the ``stalls``
run, over its 287 rows after the first:

.. list-table:: ``stalls`` run, unheld cycles a row
   :header-rows: 1

   * - RTL
     - Row 84
     - Row 198
     - Mean
     - Rows over 8
     - Longest
     - Run cycles
   * - before
     - 139
     - 161
     - 10.25
     - 47
     - 161
     - 11,551
   * - after
     - 8
     - 11
     - 8.49
     - 30
     - 26
     - 11,105
   * - after, ``pix_ready`` always high
     - 8
     - 11
     - 8.47
     - 25
     - 26
     - 3,604

Row 198 takes 11 cycles without stalls too. It has 10 lane beats on engine 0,
which is outside the condition.

Synthesis of the top (ideal clocks, estimated wires) gives these slacks on the
memory paths, each the worse of the two pools:

.. list-table:: Top synthesis, SS
   :header-rows: 1

   * - Path
     - Before
     - After
   * - pool output to pool address
     - 350.3 ps
     - 435.2 ps
   * - pool output to pool enable
     - 373.9 ps
     - 353.5 ps
   * - pool output to pool write data
     - 547.4 ps
     - 471.9 ps
   * - bucket table output to ``fetch_row``
     - 138.5 ps
     - 177.2 ps
   * - registers
     - 12,412
     - 12,700
   * - cells, area
     - 41,910, 15,268 um2
     - 43,685, 15,441 um2

The 288 new registers are the three caught words. The worst path of the top
lies in the decoder and the insertion and was not touched.

Not checked
-----------

The top was not placed or routed with this change, and equivalence was not
run. In the ``stalls`` run rows 38 to 41 and 45 take 9 or 10 unheld cycles,
against 8 without stalls. In each of them one pool served 8 to 10 accesses
between row ends, mostly insertions, because the input is never held and its
insertions crowd into fewer unheld cycles. Whether each of them is inside the
condition was not worked out.
