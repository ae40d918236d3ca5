Top routing, first runs
=======================

These runs take the top from its placed database to a routed, filled and
streamed layout with the eight tiles inside, and through its first sign-off
runs. The tile is the routed tile, taken from its own copy in
``build/top/tileviews`` (LEF, a timing view for each corner and the GDS), so
that later work on the tile could not change a run under way. The top netlist
is the synthesis of the committed RTL. Every stage runs from ``make gds-top``
(``tools/route_top.mk``) and takes two to three minutes.

The register tree is built by the tree builder from the south ``clk`` pin,
with the clock gates copied to the leaves and the memories hung on it after it
is built. The tiles get a trunk of their own: a binary tree of three levels of
equal branches along the logic strip under the tiles, each last-level buffer
halfway between two tiles and driving both clock pins. The trunk is lined up
with the register tree on extracted wires after detailed routing.

Run 1: first routed layout
--------------------------

The first layout routed clean (no router markers, no wiring faults) and
passed routing, LVS, grid, macros, placement, power and slack in sign-off.
Three kinds of check failed on the layout::

    FAIL  ir           0 of 2 items passed, 1761 s
            fail drop/VDD: 2.5317 % (at most 1.5), 17.7 mV at u_curves.u_bucket.u_macro (138.1, 22.896)
            fail drop/VSS: 1.756 % (at most 1.5), 12.3 mV at u_curves.u_bucket.u_macro (138.1, 22.512)
    FAIL  clocks       8 of 10 items passed, 2813 s
            fail slew/func/TT: 75.496 ps (at most 60), u_reorder.buffer_full[0]$_SDFFE_PP0P_/CLK; 20 of 12704 pins over
    FAIL  electrical   12 of 13 items passed, 790 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ctr_ready

The drop came from M9, which has 0.4 ohm a square. The mesh had one pair of
1.6 um M8 and M9 straps every 21.6 um. It now has a pair of 2 um straps, the
widest the kit allows, every 10.8 um. The bumps of the ``[power]`` sources are
a checkerboard of 16 um pads 43.2 um apart, each feeding the M9 straps of its
own rail under the pad.

The slow clock edges were on leaf buffers of the register tree (BUFx4 over up
to 46 um), which the tree builder's estimate had put at 62 ps at SS. The tree
now takes BUFx8 and BUFx12 only and aims at 45 ps. Each memory now has a
clock buffer of its own beside the nearest leaf buffer, since its 25 fF clock
pin on a leaf net slowed that leaf's registers too. The worst clock pin at TT
fell to 42 ps.

Placement takes the port buffers off ``rst_n`` and ``ctr_ready`` for time on
that path, and sign-off wants a cell at every switching port. The tree stage
puts a BUFx6f back at ``ctr_ready`` and keeps it at that size.

Register tree
-------------

Without clock gate copies the stage ended at -75.3 ps, on ``rst_n`` to the
enables of the reorder's clock gates, which sat high in a 450 ps tree. Each
gate now gets a copy for every group of at most 16 registers within 30 um.
The tree builder balances those branches only to about 60 ps, and its latency
decided whether the path from ``rst_n`` through one AND gate to ``ctr_ready``
has any window: both ports count from one register's clock, which arrives
early for launch and late for capture, some 13% of its latency apart.

.. list-table:: Register tree after building, SS, estimated wires
   :header-rows: 1

   * - Buffers, gate copies, skew bound
     - Latency
     - Tree skew
     - Spread by the timer
   * - LVT, none, 20 ps
     - 441 to 462 ps
     - 20.7 ps
     - 82.9 ps
   * - LVT, copies, 20 ps
     - 514 to 567 ps
     - 53.2 ps
     - 120.1 ps
   * - LVT, copies, 40 ps
     - 369 to 431 ps
     - 62.5 ps
     - 112.9 ps
   * - SLVT, copies, 40 ps
     - 297 to 359 ps
     - 61.7 ps
     - 104.5 ps
   * - SLVT without BUFx4, copies, 40 ps
     - 284 to 340 ps
     - 56.8 ps
     - not read

The last row is the one in use. SLVT gate copies gave a longer tree (380 to
431 ps) than LVT ones, so the copies stay ICGx5 LVT.

Global routing of run 1 added 16,053 buffers on 14,309 nets that pass over
the tiles and memories, against the switching of neighbours, which no limit
asks for. The routing stages now leave that repair out, and global routing
adds under 100 buffers.

Trunk
-----

The estimates before detailed routing misjudged both trees: extraction put the
register tree some 35 ps earlier than the global-route estimate, and the trunk
some 20 ps earlier. Run 1 lined the two up at the tree stage with one delay
cell on the trunk and came out with the tile registers 28 ps late. The trunk
is now lined up after detailed routing, where the delay cells are routed once
more; the last run put two on the register tree. The last level of leaf
buffers was also taken out, which made the trunk about 25 ps shorter.

.. list-table:: Clock at the tiles, SS, extracted
   :header-rows: 1

   * - Reading
     - Run 1
     - Last run
   * - Tile clock pins
     - 242.1 to 250.6 ps
     - 197.1 to 204.8 ps
   * - Mean tile register (pin and the view's mean insertion)
     - 405.8 ps
     - 365.5 ps
   * - Mean top register
     - 377.4 ps
     - 370.0 ps

The arrival at each tile clock pin is in ``build/top/reports/clock_arrival.txt``.

Results
-------

.. list-table:: Last run, by stage, SS and FF in one session
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold WNS
     - Other
   * - Detailed placement
     - +24.4 ps
     - 0
     - +28.0 ps (ideal clocks)
     - routes with no edge over capacity
   * - Clock tree
     - +5.2 ps
     - 0
     - +8.0 ps
     - 937 gate copies, 3,127 hold buffers
   * - Global route
     - +13.5 ps
     - 0
     - +8.3 ps
     - 78 gcell edges over the adjusted capacity, all with free tracks
   * - Detailed route, extracted
     - +12.5 ps
     - 0
     - +9.9 ps
     - 0 router markers, 0 wiring faults

The final top has 61,421 cells and 9,580 um\ :sup:`2` of cell area, 18.7% of
them SLVT. Hold buffers take 6.3% of the top's cell area (7,144 cells), most
of them on scan hops between registers behind different gate copies.

Sign-off of this layout passed slack (worst setup +25.2 ps at SS, worst hold
+9.8 ps at FF), clocks, IR, grid, power, routing, LVS, macros and placement::

    PASS  ir           2 of 2 items passed, 3648 s
    PASS  clocks       10 of 10 items passed, 2678 s
    FAIL  electrical   12 of 13 items passed, 1081 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

.. list-table:: Sign-off, run 1 against the last run
   :header-rows: 1

   * - Item
     - Run 1
     - Last run
   * - IR drop, VDD and VSS
     - 2.53%, 1.76%
     - 1.50%, 1.49%
   * - Clock pin slew at TT
     - 75.5 ps
     - under 60 ps
   * - Worst setup, worst hold
     - +17.3 ps, +9.8 ps
     - +25.2 ps, +9.8 ps

The drop now meets the specification's 1.5% with no margin. Repair had taken
away the buffer that run 1 had on ``rst_n``, so the tree stage now puts a
BUFx6f back at ``rst_n`` as well. That stage, run on the same placement, gave
-2.8 ps on ``rst_n`` to ``ctr_ready`` by the flow's timer and left the rest
as above; it has not been signed yet.

The flow leaves the hold of ``rst_n`` to ``ctr_ready`` to sign-off. The
flow's timer counts the port budgets from another register than sign-off's,
and from its pick the path has no window: hold repair put a 32 ps buffer on
it and lost 38 ps of setup. Sign-off timed the fast path of run 1 with slack
on both sides (setup 17.3 ps, hold 9.8 ps at worst over the whole block).

Not checked
-----------

- Neither whole sign-off run of the top completed: run 1 was stopped during
  drc after 60 of its 244 windows, and the last run's drc ended with its
  process after 93 windows, so neither has a verdict. A run of drc alone on
  the same GDS was started afterwards (``build/signoff/top-drc``). The window
  reports hold markers in rules outside the stock set (GCUT.AUX.1, M4.W.5,
  M2.A.1, V1.M2.EN.2, M5.W.5), all within 0.7 um of a window's edge, where the
  windows are cut. Whether sign-off counts them is not known yet.
- The checks structure, equiv and rtl failed on configuration and on reading
  the RTL. The lockup latches are now listed under ``[[allow]]``, and the
  other two stand in ``tb/pending`` with their reasons.
- The figures rest on the tile's abstract and timing views and on the typical
  SRAM views, so they are estimates. Flat timing across the tiles on this
  layout is in ``flat_timing.rst``.
- Only one placement seed was run.
