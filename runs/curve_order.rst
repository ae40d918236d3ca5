Kept-entry order for uneven rows
================================

The second window of the ``dr1`` testbench run read
``FIGURE uneven_row_cycles 8.80`` against the goal of 8.0. Its rows hold 16
lane beats of continuing curves, 12 of them on one pool's curves. A probe bound
into each engine for a debug build of the testbench (not kept in the
repository) printed every load and step in bands 11 to 13. Four rows in five
took 9 cycles and the fifth 8, the same in every band.

Cause
-----

Every steady row starts a long and a short curve with 2 steps in it, one on
each engine, and keeps visits of 3, 3, 3, 2 and 1 steps. The 1 is a long
curve's last step. The probe gave these visits for two slow rows on the old
RTL, each entry with the steps its curve had left when taken:

.. list-table:: Visits in the old rows, in order
   :header-rows: 1

   * - Row
     - Engine 0
     - Engine 1
     - Cycles
   * - 372
     - new 2, entry 0 (7 left) 3, entry 1 (3 left) 3, entry 2 (1 left) 1
     - new 2, entry 14 (2 left) 2, entry 3 (5 left) 3, idle 1
     - 9
   * - 373
     - new 2, entry 0 (5 left) 3, entry 1 (1 left) 1, entry 3 (3 left) 3
     - new 2, entry 15 (2 left) 2, entry 4 (7 left) 3, idle 1
     - 9

Two things cost the cycle. In row 373 engine 0 took the one-step last visit
(entry 1) before a 3, because it takes the lowest entry. In row 372 the last
step was the single entry left when engine 1 came free after cycle 7, and the
old rule gave a single remaining entry to engine 0 only, so engine 1 sat idle
and engine 0 stepped it in cycle 9. The steps left in each entry predict every
visit of these rows (7, 5 and 3 left give 3 steps, 2 left gives 2, 1 left
gives 1).

An order by the length of each curve's last visit was considered first and not
built. It would predict 2 for the second visit of each long curve, whose first
visit has 2 steps, although that visit has 3. The long curves are on engine 0's
pool in this run, so engine 0 would take that visit and engine 1 the 2 of the
short curve, and the last step would again wait for engine 0. Worked through by
hand, every steady row would take 9 cycles.

Fix
---

The store splits each row's due entries into those whose curves have more than
one step left and those on their last step, read from the step count the entry
already holds (bits 13 to 9 of the state word). The first set is taken first,
engine 0 from its lowest entry and engine 1 from its highest, then the second
set in the same way. A single remaining entry is now offered to both engines
(``kept_shared``), and engine 1 takes it in a cycle in which engine 0 does not.
At a row end it waits for engine 0, so that engine 1's take depends on engine
0's take only in the cycles between row ends. No register is added apart from
``kept_shared``. Two trial builds of the testbench took one half each. Index
order with the shared entry gave 8.40, and the new order without it gave 9.00.

Results
-------

The testbench was built and run with ``scripts/bench.sh`` (``make bench``, in
Verilator) and the unit test with ``tests/unit/curves/run_curves.py``
(``make unit-curves``). Every testbench run passes, and the unit test passes
26 of 26 cases on the new RTL. ``kept_order`` is a new unit case that rebuilds
the uneven bars. On the old RTL it reads
``kept_order: 8.80 cycles a row over 56 steady rows, longest 9, 45 rows over 8``
and fails, as does ``kept_steps``, whose rows are now checked at 8.

.. list-table:: Row-cycle figures and unit-test rows, before and after
   :header-rows: 1

   * - Figure or case
     - Before
     - After
   * - ``dr1_row_cycles``
     - 8.00
     - 8.00
   * - ``dr3_row_cycles``
     - 8.00
     - 8.00
   * - ``dr5_row_cycles``
     - 8.00
     - 8.00
   * - ``paced_row_cycles``
     - 8.00
     - 8.00
   * - ``uneven_row_cycles``
     - 8.80
     - 8.00
   * - unit ``kept_order`` (uneven bars)
     - 8.80, 45 of 56 rows at 9
     - 8.00
   * - unit ``kept_steps`` (12 kept visits, four of 2 steps)
     - 9 in 20 of 20 rows
     - 8 in 20 of 20 rows
   * - unit ``kept_lengths`` (kept visits of 2, 6, 2 and 6 steps)
     - 10 in 20 of 20 rows
     - 10 in 20 of 20 rows
   * - unit ``pool_steps``
     - 12 in 20 of 21 rows, 16 in one
     - 12 in 20 of 21 rows, 16 in one
   * - unit ``uneven``, ``dr3_streamed``, ``dr3_paced``, ``hold``
     - 8.00
     - 8.00

``kept_lengths`` is the known limit that stays (specification, section
Throughput). Its long visits are taken in entry order whatever their length,
so one engine steps 2, 2 and 6 and the other 6.

``make synth-top`` gives these counts from ``build/synth/top/units.txt``:

.. list-table:: Synthesis of the top, before and after
   :header-rows: 1

   * - Count
     - Before
     - After
   * - curve unit cells
     - 37,583
     - 37,085
   * - curve unit registers
     - 11,798
     - 11,799
   * - shared store cells
     - 7,919
     - 8,091
   * - top cells (size check count)
     - 59,947 (59,707)
     - 58,867 (58,662)
   * - clock missed by, estimate
     - 135 ps (``rst_n`` to ``ctr_ready``)
     - 212 ps (engine 1's queue read to ``y_first``)

The store grows by 172 cells (226 when synthesized alone, 11,559 to 11,785).
The rest of the difference is not the change. Synthesis misses the clock and
aims at the worst path, so its netlist shifts with small changes. The decoder,
whose RTL did not change, and the engines, which gained one gate each, came out
smaller and their paths longer in the estimate.

Not checked
-----------

The top was not placed, routed, checked for equivalence or run through
sign-off, and the testbench was not run in the team simulator. The new path
from engine 0's take to engine 1's take is not among the 20 worst paths of the
synthesis, and its timing after layout is unknown. The ``fire`` term of
engine 1's yield changes only which engine takes a single entry at a row end.
No test tells it apart, so a mutant that removes it would survive. The new
order was not run under the hold patterns with the uneven bars.
