========================
Williton-RAS integration
========================

The data-path ASIC carries 16 Williton-RAS macros, one for each group of beam
columns. Each macro takes the contour stream of its group from the contour
decompressor on its west edge and sends dose pixels to the blanker formatter from
its south edge. The correction-map bus of the proximity-correction block crosses
each macro from west to east on its way to the formatter. The macro is a hard
block routed on M1 to M7, with its supply on M8 and M9. Its first placement
measured 601.344 by 191.430 um (run record First placement), and its height
follows the tile's, which the specification derives in section Floorplan. You
place it unmirrored, so that the passing bus enters on the west and leaves on
the east.


Connections
===========

.. list-table::
   :header-rows: 1
   :widths: 24 10 26 40

   * - Ports
     - Side
     - Connects to
     - Timing the macro assumes
   * - ``ctr_*``, ``rst_n``
     - west
     - Contour decompressor, reset
     - Inputs arrive 450 ps after the clock, ``ctr_ready`` is needed 400 ps
       before it
   * - ``cmap_in_*``
     - west
     - Proximity-correction block
     - 500 ps after the clock
   * - ``cmap_out_*``
     - east
     - Blanker formatter
     - Needed 500 ps before the clock
   * - ``pix_*``
     - south
     - Blanker formatter
     - ``pix_data`` and ``pix_valid`` needed 400 ps before the clock,
       ``pix_ready`` arrives 450 ps after it
   * - ``clk``, ``scan_*``, ``stat_*``
     - south
     - Clock tree, test controller, status registers
     - Inputs 450 ps, outputs 400 ps

In scan shift, at 10 ns, every input arrives 4.5 ns after the clock and every
output is needed 4 ns before it. The port functions, the stream formats and the reset behaviour are given in the
interface specification.


Passing bus
===========

The correction map leaves ``cmap_out`` exactly 10 cycles after it enters
``cmap_in``, with no handshake, and the bus keeps flowing through a reset and
through any stall of the pixel output. The formatter must therefore align the
map with the pixels by the fixed 10 cycles. The bound for the macro is 11
cycles.


Clock and reset
===============

``clk`` runs at 1.0 GHz in functional mode and 100 MHz in scan shift. It enters
the south edge, and the insertion delay to the macro's registers is given in its
Liberty view, so the chip tree can balance it. Inside the macro a trunk carries
the clock to the eight tiles and a separate tree to the top's own registers
(specification, section Clock distribution). The macro has no other clock and
no synchronizer.

``rst_n`` is synchronous to ``clk``. The chip must release it through its own
reset synchronizer, hold it low for at least 16 cycles, and drive
``cmap_in_valid`` during the reset so that ``cmap_out_valid`` is known when it
ends.


Power
=====

The supply pins are the M9 straps of the top grid. The macro's grid uses the
whole static IR limit of 2% a rail, measured from ideal M9 pins, and its setup
timing assumes that drop. Any drop in the chip grid before the M9 pins is outside
that budget, and the chip must cover it with its own margin. Each SRAM is taken
at 2 mW in the macro's analysis.


Hand-off views
==============

``make handoff`` builds both levels to GDS, writes their routed views and
collects them in ``build/handoff/tile/`` and ``build/handoff/top/``. The chip
uses the top views. The tile views are included because the top's GDS and
netlist instantiate the tile.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Content
   * - GDS
     - ``final.gds``
     - Merged layout with the kit's cells and, at the top, the tile. The
       kit's SRAMs have no layout and stay empty cells.
   * - LEF
     - ``ras_tile.lef``, ``ras_top.lef``
     - Abstract with pins, obstructions on the routing layers and the supply
       pins
   * - Liberty
     - ``ras_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``, and likewise
       for ``ras_top``
     - Timing at SS, TT and FF, each written in a session of its own from the
       routed database with its extracted wires and from the constraints
       without their driving cells
   * - Netlist
     - ``final.v``
     - Routed Verilog netlist with scan
   * - SPEF
     - ``final.spef``
     - Parasitics of the routed netlist
   * - SDC
     - ``clock.sdc`` with ``top_func.sdc`` and ``top_shift.sdc``, or the
       tile's ``tile_func.sdc``, ``tile_shift.sdc`` and ``tile_ports.sdc``
     - Constraints of each mode, as used for sign-off

The routed tile's views exist (run record First routed tile). The top's views
wait for its routed layout. The timing of the SRAMs rests on the kit's typical
model, so the Liberty views are estimates for paths through them.
