Late write-back at a row end
============================

A curve whose visit reaches the row's lower edge in the row-end cycle, while
its engine's next new curve waits, is written back to the state store and can
be taken only from the next row's second cycle. On the earlier RTL both
engines could report that row done in its first cycle, before the entry was
offered, and the row then ended with the entry still due. Its parity bit
matched the row after next, so its parts were sent two rows late. The curve
unit's unit test holds the case as ``late_write_alone``::

    python3 tests/unit/curves/run_curves.py

.. code-block:: text

   curves: late_write_alone: 64 rows, 360 parts, 854 cycles: FAILED
   curves:   row 3: missing [(22912, 0, 23104, 48, 64, 0), ...] extra []
   curves:   row 5: missing [] extra [(22912, 0, 23104, 48, 64, 0), ...]
   29 passed, 1 failed

Fix
---

The store now reports a staged write-back whose parity is the output row's
as pending (``kept_pending``), and an engine does not report the row done
while one is. The write is staged for exactly one cycle, and from the next
the entry is offered, so the engine takes it in the row's second cycle. The
change adds one term to each engine's done condition and two comparisons in
the store.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit test case
     - Earlier RTL
     - With the fix
   * - ``late_write_alone``
     - failed, parts two rows late
     - passed, bit-exact
   * - ``late_write``
     - 9 cycles in 15 of 15 rows
     - 8 cycles in 15 of 15 rows
   * - All other cases
     - passed
     - passed, row figures unchanged
   * - Unit test total
     - 29 passed, 1 failed
     - 30 passed

The testbench (``make bench``) passes all 12 runs after the fix, with dr1,
dr3, dr5, paced and uneven rows at 8.00 cycles. No testbench run builds this
case, so the unit test is its only cover. The known limit the rule leaves is a
row of few new steps beside a long curve written back this way, whose steps
start in the third cycle.
