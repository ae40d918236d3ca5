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

Next fix, not yet made
----------------------

Either time the top's input ports in the router from the register that sign-off
uses, so that repair sees the 14 ps, or take the reset term of the gate enables
from a register of ``!rst_n`` placed near the reorder. The second is an RTL
change: the gates would open from the second cycle of reset and close one
cycle after it, which the 16-cycle minimum reset allows, and the testbench's
reset run and the four-state reset check would have to show it. Neither was
run. The top's whole sign-off was not repeated on this layout, and the top's
last whole run (``top_signoff.rst``) is on the RTL before the kept-entry order.
