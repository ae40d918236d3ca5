========================
Williton-RAS integration
========================

The data-path ASIC carries 16 Williton-RAS macros (``ras_top``), one for each
group of beam columns. Each macro takes the contour stream of its group from the
contour decompressor on its west edge and sends dose pixels to the blanker
formatter from its south edge. The correction-map bus of the proximity-correction
block crosses each macro from west to east on its way to the formatter. The
macro is a hard block with one clock, routed on M1 to M7, with its supply grid
on M8 and M9 and its supply pins on M9. The ports, stream formats and reset
rules are given in the interface specification, and this guide gives what you
need to place, connect, clock and power the macro.

Figures that change with the layout (clock insertion delay, power and IR drop)
stand in tables of their own, each with the run record it comes from, so that
they can be refreshed when the layout is built again.


Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 601.344 x 190.890 um, origin at the south-west corner (LEF ``SIZE``)
   * - Orientation
     - R0 (north) only
   * - Signal routing inside
     - M1 to M7, obstructed in full in the abstract
   * - Supply grid inside
     - M8, horizontal straps 2.0 um wide, one VDD and VSS pair every 7.2 um,
       obstructed in full in the abstract
   * - Supply pins
     - M9, 111 vertical straps 2.0 um wide, 55 VDD and 56 VSS, one pair every
       10.8 um, from y = 1.611 to 189.279 um. The rest of M9 is obstructed in
       the abstract.
   * - Cells next to the outline
     - The macro keeps its own cells 1.728 um inside its east and west edges and
       1.620 um inside its north and south edges

You must place the macro unmirrored. A mirror about the y axis would swap the
west and east edges, so the passing bus would enter on the east, and a mirror
about the x axis would put the pixel output and ``clk`` on the north edge, away
from the formatter and the clock tree.

Keep your own cells at least 2 um from the outline, the halo that the macro
keeps around its own SRAMs, so that your wires can reach the edge pins on their
own layer. Do not route over the macro on M1 to M8. On M9 you may only connect
to the supply straps, from above. The chip's own M8 and M9 grid must not cross
the macro, because its M8 straps span the whole outline and its M9 straps are
the pins.


Pins
====

Every signal pin lies on the outline and reaches 0.192 um into the macro. The
table gives the pins by edge and layer as the abstract's read-back counts them
(run record Hand-off views). Positions are those of the LEF abstract, which
holds the exact figures for every pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports, from the south-west corner
   * - West
     - M4
     - 133
     - ``ctr_ready`` at y = 4.092 um, ``rst_n`` at 4.188 um, ``ctr_valid``
       at 5.484 um, ``ctr_type[0]`` and ``[1]`` at 6.156 and 6.828 um, then
       ``ctr_data[0]`` at 7.548 um up to ``ctr_data[127]`` at 95.388 um
   * - West
     - M6
     - 257
     - ``cmap_in_valid`` at y = 100.688 um, then ``cmap_in_data[0]`` at
       100.944 um up to ``cmap_in_data[255]`` at 186.320 um
   * - East
     - M6
     - 257
     - ``cmap_out_valid`` and ``cmap_out_data``, each bit at exactly the height
       of the same bit of ``cmap_in``
   * - South
     - M5
     - 159
     - Under tiles 0 and 1, from west to east, ``scan_en``, ``scan_in[0:7]``,
       ``scan_out[0:7]``, ``stat_contract``, ``stat_overflow``,
       ``stat_dropped[0:7]`` and ``stat_idle``. Under tiles 3 to 7,
       ``pix_valid``, ``pix_ready``, half of ``pix_data`` and ``clk``
   * - South
     - M7
     - 128
     - The other half of ``pix_data``
   * - Supply
     - M9
     - 2
     - ``VDD`` and ``VSS``, the straps above

The passing bus runs straight across the macro. Bit *i* leaves on the east at
the height and on the layer where it enters on the west, so the wires from the
proximity-correction block and on to the formatter can stay on M6 tracks.

Both wide buses keep their bit order along the edge. ``ctr_data`` rises from
bit 0 at the south end of its group to bit 127 at the north end, about
0.69 um apart. ``pix_data`` runs from bit 0 at the west end of its group to
bit 255 at the east end, with ``clk`` between bits 127 and 128. The pins
alternate between M5 and M7 along the edge, and ``clk`` takes one M5 place, so
the even bits of 0 to 127 and the odd bits of 128 to 255 are on M5 and the
others on M7. Byte *p* of a beat (bits 8\ *p* + 7 to 8\ *p*) is pixel
32\ *s* + *p* of the strip being sent, so the formatter's columns rise from
west to east along the south edge.


Clock
=====

``clk`` is the only clock. It runs at 1.0 GHz in functional mode and at
100 MHz in scan shift, and it enters on the south edge on M5. Inside the macro
it feeds two trees from the pin: a trunk to the eight tiles and a register tree
for the top's own registers and SRAMs (specification, section Clock
distribution). The macro has no other clock, no generated clock and no
synchronizer.

The Liberty view of each corner gives the insertion delay as the earliest and
latest rising edge at the macro's registers, as a function of the slew at
``clk``. Your clock tree must treat ``clk`` as a sink with this delay.

Every port budget below counts from the mean clock arrival at the top's own
registers, without the tiles' flops. You must therefore balance the registers
of the contour decompressor, the blanker formatter and the proximity-correction
block against the ``clk`` pin plus that mean arrival, not against the pin
alone. The hand-off constraints of each corner name a register at the mean
arrival as the reference of every port delay (section Hand-off views), so your
timer reads the figure from them. On the layouts of commit 4489e8d the mean
arrival is 389.9 ps at SS, 289.3 ps at TT and 236.9 ps at FF (run record
Releases, section Corrections after release 1.1).

.. list-table:: Clock insertion delay
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Liberty view, earliest and latest rise at 20 ps slew
     - Run record
   * - SS, 0.63 V, 100 C
     - 295.6 and 364.0 ps
     - Hand-off views, section Corrections after release 1.1
   * - TT
     - 229.7 and 292.3 ps
     - Same
   * - FF
     - 192.2 and 253.1 ps
     - Same

The Liberty figures carry the 5% OCV derate of the constraints on each side.
Inside the macro, the clock arrivals at all 39,312 tile flops spread over
25.9 ps against a limit of 100 ps (``make check-targets`` in the runs of run
record Releases, section Corrections after release 1.1). Sign-off of the top,
which sees each tile as its Liberty view, puts every register on a port path
within 14.2 ps of the mean arrival at SS, against a limit of 50 ps (same
runs). You need to
balance nothing inside the macro.


Port budgets
============

Each budget is the delay outside the macro, counted from the mean clock arrival
at the top's own registers. An input must arrive by the given time after the
clock edge, and an output is ready by the given time before the next edge. Every
minimum delay is 0 ps. The functional budgets of the contour input, the pixel
output and the passing bus are the block's targets. In shift every input has
45% of the 10 ns period and every output 40%. Sign-off times the macro against
these constraints in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - Ports
     - Direction
     - Functional (1.0 ns)
     - Shift (10 ns)
     - Connects to
   * - ``ctr_valid``, ``ctr_type``, ``ctr_data``
     - in
     - 450 ps
     - 4.5 ns
     - Contour decompressor
   * - ``ctr_ready``
     - out
     - 400 ps
     - 4.0 ns
     - Contour decompressor
   * - ``pix_ready``
     - in
     - 450 ps
     - 4.5 ns
     - Blanker formatter
   * - ``pix_valid``, ``pix_data``
     - out
     - 400 ps
     - 4.0 ns
     - Blanker formatter
   * - ``cmap_in_valid``, ``cmap_in_data``
     - in
     - 500 ps
     - 4.5 ns
     - Proximity-correction block
   * - ``cmap_out_valid``, ``cmap_out_data``
     - out
     - 500 ps
     - 4.0 ns
     - Blanker formatter
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 450 ps
     - 4.5 ns
     - Reset synchronizer, test controller
   * - ``scan_out``, ``stat_*``
     - out
     - 400 ps
     - 4.0 ns
     - Test controller, status registers

Note that ``rst_n`` reaches ``ctr_ready`` through one gate, the only path from
a port to a port. The two budgets leave it 120 ps (specification, section
Timing budgets), and sign-off timed it with +43.4 ps of setup slack at SS and
+26.4 ps of hold slack at FF (run record Releases, section Corrections after
release 1.1).
Sign-off assumes a BUFx4 (``BUFx4_ASAP7_75t_R``) driving each input and a load
of 5 fF on every port but ``clk``.


Scan
====

The macro has eight scan chains, shifted at 100 MHz with ``scan_en`` at 1.
``scan_en`` is 0 in functional mode. The chains were traced and shifted through
the routed netlists by the project's scan shift check (``make scan-top`` in
the runs of run record Releases, section Corrections after release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Chains
     - Path
     - Flops
     - Lockup latches
   * - 0 and 2
     - ``scan_in`` through the eight tiles to ``scan_out``
     - 9,828 each
     - 9: one beside ``scan_in`` and one at the east end of each tile
   * - 1 and 3
     - ``scan_in`` through the eight tiles to ``scan_out``
     - 9,836 each
     - 9, placed as for chains 0 and 2
   * - 4 to 7
     - The top's other registers, in four bands from west to east
     - 4,727 or 4,728
     - none

Chains 0 to 3 and 5 to 7 return the shifted data true and chain 4 returns it
inverted. The lockup latches open on the falling edge, so the bit from
``scan_in`` of chains 0 to 3 passes its latch in the first half of the cycle,
and each tile's last bit passes in the second half. The longest chain needs
9,836 shift cycles, 98.4 us at 100 MHz.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. You must release it from
your own reset synchronizer and hold it low for at least 16 cycles. It resets
the whole macro except the passing bus. Drive ``cmap_in_valid`` during reset,
so that ``cmap_out_valid`` is known 10 cycles later.

.. list-table:: Outputs while ``rst_n`` is low
   :header-rows: 1
   :widths: 28 72

   * - Output
     - Value
   * - ``ctr_ready``
     - 0 in every cycle, including the first, because it is gated with
       ``rst_n`` itself
   * - ``pix_valid``
     - The old value in the first cycle, then 0 from the first edge that
       samples ``rst_n`` low. A beat taken in that first cycle counts as
       delivered.
   * - ``pix_data``
     - Not specified while ``pix_valid`` is 0
   * - ``stat_contract``, ``stat_overflow``, ``stat_dropped``, ``stat_idle``
     - 0 from the first edge that samples ``rst_n`` low
   * - ``cmap_out_valid``, ``cmap_out_data``
     - ``cmap_in`` of 10 cycles earlier, as in normal operation
   * - ``scan_out``
     - Not specified, since the chains carry functional data outside shift

In the first cycle after ``rst_n`` rises, ``ctr_ready`` is 1 and an item
offered then is taken. The macro then clears its 256 bucket words, one a cycle,
and items wait in the input register and the decoder meanwhile, so
``ctr_ready`` falls once those are full. ``pix_valid`` stays 0 until the first
marked band has been rasterized.


Passing bus
===========

``cmap_out`` repeats ``cmap_in`` exactly 10 cycles later, with no handshake.
The testbench measured 10 cycles, at least and at most, in the top's sign-off
(run record Hand-off views), and the project's target check reads 10 cycles on
the layouts of commit 4489e8d (run record Releases, section Corrections after
release 1.1). The latency is fixed by the ten registers on the way, one at the
entry, one in each tile and one at the exit, and does not depend on reset, on
``pix_ready`` or on the contour stream. Your formatter therefore sees each map
beat 10 cycles after the proximity-correction block sends it. The
specification bounds the latency at 11 cycles.


Power and IR drop
=================

The supply pins are the M9 straps. The IR analysis of sign-off feeds them from
a checkerboard of 16 um bumps, 43.2 um apart in both directions, VDD and VSS
alternating, each bump touching the straps of its own rail under its pad at
five points. The rows of contact points lie at y = 22 to 38, 65.2 to 81.2,
108.4 to 124.4 and 151.6 to 167.6 um, and the VDD bump of the first row covers
the straps at x = 18.128 and 28.928 um. The full list is the ``[power]`` table
of the top's sign-off configuration. Your bump map must put a bump of the same
rail over each of these points, or the IR figures below no longer hold.

The static IR limit is 2% a rail, and the slow corner's timing assumes that
whole drop (specification, section Corners). The limit is shared between the
levels, because their drops add. The tile takes 0.5% and the top 1.5%
(specification, section Power grid and IR drop), so the budget leaves nothing
to the chip's grid. The measured drops leave 0.84% of the supply (about 5.9 mV
at the TT supply of 0.70 V) on the worse rail, VSS, for the path from your
bumps to the M9 straps, and 0.93% on VDD. These figures hold only with the
bumps on the straps as assumed above.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Top, with eight tiles
     - Run record
   * - Power on the workload run, TT
     - 7.69 mW
     - 128.4 mW, the eight tiles included
     - Releases
   * - Static IR drop
     - 0.39% (2.8 mV)
     - 0.68% on VDD (4.75 mV), 0.76% on VSS (5.34 mV)
     - Releases
   * - Share of the 2% limit
     - 0.5%
     - 1.5%
     - Specification
   * - Left to the chip's grid
     -
     - 0.84% on VSS and 0.93% on VDD, the 2% limit less both drops
     -

Sign-off takes the activity for power from the testbench's workload run, over
the window that the run marks, 2,048 cycles at 32 pixels a cycle from 1,253 to
3,301 ns. No average toggle rate of that window is reported. Each SRAM counts
with the power of its typical view plus 2 mW (run record Top IR drop).


Hand-off views
==============

``make handoff`` writes the views of both levels from the routed databases into
``build/handoff/top/`` and ``build/handoff/tile/``, then reads every view back
in a fresh session and stops on any view that is missing, empty or unreadable.
You integrate the top views. The tile views are included because the top's GDS
and netlist instantiate the tile (``ras_tile``).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content
   * - GDS
     - ``ras_top.gds``, ``ras_tile.gds``
     - The routed layout merged with the kit's cells, the eight tiles and the
       seven SRAMs. The kit has no layout for its SRAMs, so each SRAM cell
       holds the outline, pins and labels of its LEF abstract.
   * - LEF
     - ``ras_top.lef``, ``ras_tile.lef``
     - Outline, signal pins, obstructions on M1 to M8 and on M9 around the
       supply pins (the tile's on M1 to M6), and the supply pins (the top's on
       M9, the tile's on M6)
   * - Liberty
     - ``ras_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, likewise for
       ``ras_tile``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session with one corner's cells and the extracted wires,
       from the functional constraints without their driving cells. The kit
       has TT views of every standard cell used, so the TT view is written
       too.
   * - Netlist
     - ``ras_top.v`` and ``ras_top_physical.v``, likewise for ``ras_tile``
     - The routed netlist without and with the taps and fill cells
   * - SPEF
     - ``ras_top_slow.spef``, ``_typical.spef``, ``_fast.spef``, likewise for
       ``ras_tile``
     - The routed wires as the layout flow extracts them, not sign-off's own
       extraction. The kit has one set of extraction rules, so the three files
       hold the same extraction.
   * - SDC
     - ``ras_top_func_slow.sdc``, ``ras_top_shift_slow.sdc`` and so on for
       each mode and corner, likewise for ``ras_tile``
     - The sign-off constraints of the mode as read at that corner, with every
       value resolved: clock, uncertainty, derates, case analysis on
       ``scan_en``, driving cells, loads and port delays. Each port delay
       refers to one register's clock pin (``-reference_pin``) chosen at the
       mean clock arrival of that corner, so the file reads alone with the
       netlist and the SPEF.

Times in the Liberty and SDC files are in ps and capacitances in fF, the units
of the kit's libraries.

The views of commit 4489e8d were read back as below (run record Hand-off
views, section Corrections after release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Read-back
     - Result
   * - GDS
     - Every cell is counted with its shapes, and a cell without geometry
       fails the check
     - Geometry in all 187 cells of the tile and 301 of the top
   * - LEF and Liberty
     - At each corner the abstract and the Liberty view are read beside the
       kit's cells, and the block is linked between launch and capture flops.
       The probe fails when the two views differ in their pins, when a pin
       lies away from the edge, or when no path passes a probed pin.
     - 936 pins on the edges and layers of the table in section Pins. Paths
       through the probed pins have 398.0 ps of setup slack or more at SS
       (``pix_data[0]``).
   * - SDC with netlist and SPEF
     - Each of the 12 files is refused if it sources another file, names a
       path under ``/opt``, or holds a variable or an expression. It is
       then read alone with the netlist and SPEF of its corner, and the
       timer's setup check must be clean.
     - All 12 clean, every register clocked and every endpoint and input
       constrained

The layout tool's timer reads one path short from the top's functional
constraints at SS. It counts ``rst_n`` to ``ctr_ready`` from the reference
register's late arrival for the input and its early arrival for the output, and
removes no common-path pessimism between them, so it reports -6.9 ps of setup
slack at SS where sign-off reports +43.4 ps, and -2.3 to -4.1 ps of hold at TT
and FF where sign-off reports +26.4 ps or more. On an earlier signed-off
layout, OpenSTA
took the late arrival on both sides, as sign-off does, and reproduced
sign-off's figures for this path within 0.2 ps. That OpenSTA read-back was not
repeated on the layouts of release 1.1 and commit 4489e8d. The GDS was not run
through DRC or LVS at hand-off.


Estimates and open points
=========================

These figures rest on estimates or on checks that did not cover everything:

- The kit's SRAMs have typical timing views only. Sign-off derates them by 10%
  each way (with the slow corner's droop on the late side), so every path
  through an SRAM, and the Liberty views' arcs that include one, are estimates.
  Their power in the analysis rests on the same typical views.
- The SRAM cells in the GDS hold their abstracts only, not a layout.
- Sign-off's DRC runs the kit's deck on sampled windows, 36 of the tile's 70
  and 244 of the top's 1,220, and the project's own deck for the M1 to M3 gaps
  at short edges on the whole GDS of each level (run record DRC faults outside
  sign-off's view). The kit has no antenna rules.
- LVS ran without device extraction, which the kit does not provide.
- The views and the figures above are those of the layouts of commit 4489e8d,
  which correct the DRC faults of release 1.1. Both levels are signed off on
  them and pass the release bars (run record Releases, section Corrections
  after release 1.1).
