Top timing on the kept-entry order: rst_n to the gather gate
============================================================

The top was taken through the whole flow on the RTL of the kept-entry order
(``make gds-top views-routed-top``, 10.7 minutes from a clean build folder) and
judged for timing and electrical limits alone::

    signoff run signoff/top.toml --only slack,electrical -j 4 --out <probe folder>

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 810 s
           fail setup/func/SS: -0.014179 ns (at least 0), rst_n to u_reorder.u_gather_gate.u_cell/ENA; 15 of 39123 endpoints miss, by 0.1259 ns in all
   figures: period_ns=1 setup_slack_ns=-0.014179 hold_slack_ns=0.009834

Electrical limits pass (13 of 13). The 15 endpoints are the enable pins of the
gather gate of the reorder and its copies made by the clock tree.

Cause
-----

The gate's enable is ``gather_capture | !rst_n``, so every clock gate stays
open during reset. The ``rst_n`` pin is on the west edge beside ``ctr_ready``
(specification, section Ports), and the gather gate and its 256 registers sit
320 to 435 um east of it, under the band buffers. The router's timer on the
final database gives the same path with these parts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Router's timer (ps)
     - Sign-off (ps)
   * - Port's clock reference plus the 450 ps input budget
     - 838.3
     - 856.3
   * - Port to the gate's AO221, 12 inverters over 514 um on M2 to M7
     - 273
     - not read
   * - AO221 and the buffers to 17 gate copies
     - 111
     - not read
   * - Arrival at ENA
     - 1222.9
     - 1243.8
   * - Required (clock at the gate, 30 ps uncertainty, 53.5 ps setup)
     - 1223.0
     - 1229.6
   * - Slack
     - +0.1
     - -14.2

The router's timer counts the port budget from a register whose clock arrives
18 ps earlier than the one sign-off takes, the same difference that the note
on the hold of ``rst_n`` to ``ctr_ready`` in the top's settings describes. The
router therefore sees this path as met and does not repair it. The wire itself
already runs mostly on M5 to M7, so moving it to higher layers gains little.

Fix
---

The reset term of the gather gate's enable now comes from a register of
``!rst_n`` (``gather_reset`` in the reorder), so the gate opens from the second
cycle of a reset and closes one cycle after it. The 16-cycle minimum reset
leaves 15 cycles with the gate open, and the testbench's 12 runs, the reorder's
unit test and the four-state reset check (``make check-xprop``, 9 of 9) pass on
the changed RTL. The port now drives one register D pin with 550 ps of budget,
and the register drives the enables with a full cycle. The flow was not changed.

The top was rebuilt from a clean build folder with the fix and the curve unit's
late write-back fix (``late_write_back.rst``), in 7.6 minutes after the tile,
and judged for timing and electrical limits alone again (13.0 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 778 s
   PASS  slack        36 of 36 items passed, 780 s
   figures: period_ns=1 setup_slack_ns=0 hold_slack_ns=0.009739

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, top
     - Before
     - After
   * - Setup, worst
     - -14.2 ps at the gather gate enables
     - 0 ps at the head lockup latches, which borrow
   * - Failing endpoints
     - 15 of 39,123
     - none
   * - Hold, worst
     - +9.8 ps
     - +9.7 ps

The router's timer still reads -16.0 ps on the port-to-port path from
``rst_n`` to ``ctr_ready`` at the final stage, which sign-off passes because
it counts both budgets from one register (section Cause above and
``handoff.rst``). The whole run of the top on this layout is in
``top_signoff.rst``.
