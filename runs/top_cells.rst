Top cells and buffers
=====================

The top's synthesized netlist has 43,502 cells. The unit count of synthesis
(``units.txt``) lists 9,760 of them as buffers, because it counts every BUF,
INV and HB cell. Placement takes the top to 55,066 cells and routing to 60,595,
not counting fill, taps and macros. These figures are those of the layout of
run 2 in ``top_ir.rst``, which has the new supply grid and the committed flow.
The signed-off layout of ``top_signoff.rst`` had 62,057 cells.

The tables come from ``scripts/count_cells.py``, which ``make cells-top``
runs on the synthesized and the routed top. It writes
``build/synth/top/buffers.txt`` and ``build/top/reports/cells.txt``, and the
other layout columns below come from the netlists of the earlier stages
(``count_cells.py build/top/STAGE.v --layout``).
``--buffers`` follows every buffer and inverter up through other buffers and
inverters to the cell or port that drives it, and names its role. ``--layout``
sorts the cells of a layout netlist by the step that added them, which the
layout steps give away in the names of new cells.

Synthesis
---------

Only 133 of the 9,760 cells are buffers. The rest are inverters, and most of
them restore the polarity of a register.

.. list-table:: Buffers and inverters of the synthesized top by role
   :header-rows: 1

   * - Role
     - BUF
     - INV
   * - Inverter on a register output
     - 0
     - 6,155
   * - Inverter in logic
     - 0
     - 2,896
   * - Inverter ahead of a register input
     - 0
     - 558
   * - Tree on a logic net
     - 94
     - 13
   * - Tree on a register output
     - 37
     - 4
   * - Tree on ``rst_n``
     - 2
     - 1
   * - Total
     - 133
     - 9,627

Synthesis may use only flip-flops that have a scan twin (DFFHQNx1 to x3, swapped
for SDFH cells in layout), and all of these have an inverted output alone. The
registers also keep the polarity of the RTL, for scan and for equivalence. So
every register whose readers cannot take the complement gets an inverter at its
output, 6,155 in all. The inverters in logic and ahead of register inputs are
part of the logic's function.

.. list-table:: Buffers and inverters of the synthesized top by driver
   :header-rows: 1

   * - Driver
     - BUF
     - INV
   * - Registers of the curve unit (``u_curves``)
     - 14
     - 3,248
   * - Logic of the curve unit
     - 52
     - 1,805
   * - Registers of the contour decoder (``u_decoder``)
     - 17
     - 1,773
   * - Registers of the reorder (``u_reorder``)
     - 3
     - 792
   * - Logic of the contour decoder
     - 15
     - 683
   * - Registers of the top level (passing bus entry and exit)
     - 0
     - 514
   * - Logic of the reorder
     - 0
     - 276
   * - Registers of the packet decoder (``u_packet``)
     - 1
     - 261
   * - Logic of the top level
     - 27
     - 140
   * - Reset (``rst_n`` and its register copies)
     - 4
     - 119
   * - Status (``u_status``), logic of the packet decoder
     - 0
     - 16

Scan has no buffer at synthesis, since the chains are stitched in layout. The
largest trees of real buffers are 13 cells on ``u_decoder.s8_beat`` (85
loads), 12 on a gate of the curve unit (377 loads), 6 and 4 on the engines'
``queue_read`` (134 and 113 loads), and 3 on ``rst_n`` (53 loads). Synthesis
builds such trees only as stand-ins for its own timing, and the placer takes
them out (below).

Layout
------

.. list-table:: Cells of the top by the step that added them
   :header-rows: 1

   * - Origin
     - Global placement
     - Detailed placement
     - Global route
     - Routed
   * - Synthesis (logic and inverters)
     - 43,378
     - 41,965
     - 41,630
     - 41,630
   * - Placer and timing repair
     - 11,556
     - 11,401
     - 9,763
     - 9,766
   * - Hold buffers
     -
     - 3
     - 5,504
     - 6,529
   * - Clock tree
     -
     -
     - 1,055
     - 1,056
   * - Port buffers
     -
     - 831
     - 812
     - 812
   * - Design repair
     -
     - 795
     - 731
     - 731
   * - Tie cells
     - 1
     - 71
     - 71
     - 71
   * - Total
     - 54,935
     - 55,066
     - 59,566
     - 60,595
   * - Taps
     - 6,141
     - 6,141
     - 6,141
     - 6,141
   * - Fill
     -
     -
     -
     - 1,170,920

Taps, fill and the 15 macros are left out of the total. No decap cells are
placed. The clock tree holds 822 clock gate copies, 219 buffers of the register
tree, the trunk's 7 buffers and its delay cell, and the memories' 7 clock
buffers. Port buffers are those of every switching port (BUFx3) and the three
kept at ``rst_n`` and ``ctr_ready``.

Timing-driven global placement keeps the buffers and sizes of its own repair,
11,556 buffers that carry the same names as those of timing repair. After
routing that group holds 6,181 buffers, 996 inverters and 2,589 gates that
repair rebuilt. The synthesis row loses 1,748 cells over the steps, mostly
gates that repair rebuilt and buffers it took out.

Hold buffers are 10.8% of the routed cells and 5.76% of the cell area. Of the
ends of their chains, 2,683 are scan inputs of registers, 711 data inputs and
480 other gates or buffers. Most hold buffers therefore serve the scan shift
paths, on which neighbouring registers of a chain hang on leaves of the tree
that are up to some 60 ps apart.

Buffering the same nets twice
-----------------------------

**Synthesis and placement.** Of the 133 buffers of synthesis, 10 are left
after global placement and 1 after routing, because the timing-driven placer
drops the buffers inside the netlist and buffers those nets itself. So the trees
of one step stand in the layout, and nothing was changed.

**Placement and repair.** The placer keeps its own buffering, then placement
buffers the ports (928 buffers), design repair adds 909 buffers on 660 nets, and
timing repair removes 4,516 buffers and adds 1,456. A trial left the buffering
to the repairs alone (``global_placement -keep_resize_below_overflow 0``).
Slack at placement stayed the same, but the repairs then built far larger trees:

.. list-table:: Placer's buffers kept or not (same grid, same netlist)
   :header-rows: 1

   * - Figure
     - Placer keeps its buffers
     - Repairs alone
   * - Design repair at placement
     - 909 buffers on 660 nets
     - 7,188 buffers on 3,277 nets
   * - Cells at placement
     - 55,066
     - 56,359
   * - Setup, hold at placement (ideal clocks)
     - 0 ps, +21.2 ps
     - 0 ps, +26.8 ps
   * - Cells after routing
     - 60,920
     - 64,889
   * - Hold buffers after routing
     - 6,816
     - 8,339
   * - Cell area after routing
     - 9,559.7 um\ :sup:`2`
     - 9,928.8 um\ :sup:`2`

The placer's buffering stays as it is. The trial is not part of the flow.

**Reset.** The tree stage gives the AND gate ahead of ``ctr_ready`` the
``rst_n`` port buffer to itself and hangs the rest of the reset on a second
buffer (``top_signoff.rst``). With the new supply grid, repair at the same stage
rebuilt the gate's cone and took its reset input from a repair buffer behind
that second buffer. The net was buffered twice, and the path between the two
ports grew by two buffers. The stages before routing now put the gate back on
the port buffer after their repairs (``mend_reset_gate``).

.. list-table:: The gate ahead of ``ctr_ready`` moved or put back
   :header-rows: 1

   * - Figure
     - Moved (run 1 of ``top_ir.rst``)
     - Put back (run 2)
   * - Setup after the tree stage (layout flow, SS)
     - -74.2 ps
     - -20.2 ps
   * - Setup at global route (layout flow, SS)
     - -60.8 ps
     - -15.2 ps
   * - Hold at global route
     - +8.5 ps
     - +8.3 ps
   * - Cells at global route
     - 59,770
     - 59,566
   * - ``rst_n`` to ``ctr_ready``, routed, propagated clock, SS
     - -1.6 ps
     - +41.1 ps (sign-off +41.5 ps)

The layout flow's worst endpoint is ``ctr_ready`` in every one of these
figures. Its timer counts port budgets from another register than sign-off
does, so its figure on this path is lower than sign-off's (``settings_top.tcl``).

Release layout
--------------

The layout of release 1.0.1 (the same DEF as release 1.0) was counted by the
same script on the netlists of its stages (``count_cells.py build/top/STAGE.v
--layout``, and ``make cells-top`` for the routed one). Synthesis gives 58,837
cells, and routing ends at 82,583, not counting 5,983 taps, fill and the 15
macros.

.. list-table:: Cells of the release top by the step that added them
   :header-rows: 1

   * - Origin
     - Global placement
     - Detailed placement
     - Clock tree
     - Global route
     - Routed
   * - Synthesis (logic and inverters)
     - 58,690
     - 57,842
     - 57,340
     - 56,184
     - 56,184
   * - Placer and timing repair
     - 13,715
     - 12,436
     - 11,569
     - 15,988
     - 15,989
   * - Hold buffers
     -
     - 2
     - 3,098
     - 5,104
     - 7,191
   * - Clock tree
     -
     -
     - 1,618
     - 1,618
     - 1,618
   * - Port buffers
     -
     - 904
     - 883
     - 883
     - 883
   * - Design repair
     -
     - 1,080
     - 878
     - 647
     - 647
   * - Tie cells
     - 1
     - 71
     - 71
     - 71
     - 71
   * - Total
     - 72,406
     - 72,335
     - 75,457
     - 80,495
     - 82,583

Against the earlier layout above, the top has the halving decoder and the
shared state store, so synthesis gives 15,000 more cells, and the hold buffers
grew from 6,529 to 7,191. Of the chains of hold buffers, 3,769 end at scan
inputs of registers, 614 at data inputs and 342 at other gates or buffers. The
synthesized netlist has 12,312 buffers and inverters, of which 154 are
buffers and 6,896 restore the polarity behind a register
(``build/synth/top/buffers.txt``).

Units against the estimate
--------------------------

The requirements estimate 16,000 cells of top logic, and the specification's
size table gives the estimate of each unit (section Data flow). The
synthesized units exceed it for three reasons. The registers are many (12,700
in the top), and each one that its readers take in true polarity needs an
inverter (6,155). Beyond that, the contour decoder registers a whole record in
each of its eight stages (2,251 registers and 1,773 inverters behind
them), and the two engines hold 3,136 registers in their state stores. The
passing bus, reset and status row holds 536 registers, 514 inverters behind
the passing bus registers and the inverters of unit outputs that cross to another unit, which
synthesis places at the top level.
