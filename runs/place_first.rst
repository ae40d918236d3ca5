First placement
===============

This run takes the first synthesized netlists of both levels through
floorplan, taps, power grid, scan flop swap, timing-driven global placement,
scan stitching and detailed placement. The tile comes first. Its placed
database then gives the abstract and the slow-corner timing view that the top
places as a macro. Timing is read at SS with the functional-mode constraints
and estimated wires, with ideal clocks, so every figure here is an estimate.

Each stage is one script in ``flow/`` that reads the previous stage's database
and saves its own as ``.odb`` and ``.def`` in the results folder. The layout
tool runs it with its inputs in the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Tile
     - Top
   * - ``FLOW_LEVEL``
     - level
     - ``tile``
     - ``top``
   * - ``FLOW_RESULTS``
     - results folder
     - ``build/tile``
     - ``build/top``
   * - ``FLOW_NETLIST``
     - synthesized netlist
     - ``build/synth/tile/ras_tile.v``
     - ``build/synth/top/ras_top.v``
   * - ``FLOW_SDC``
     - constraints
     - ``constraints/tile_func.sdc``
     - ``constraints/top_func.sdc``
   * - ``FLOW_TILE_LEF``, ``FLOW_TILE_LIB``
     - tile views
     -
     - ``build/tile/views/ras_tile.lef``, ``ras_tile_slow.lib``

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile script
     - Top script
     - Database
   * - Floorplan, pins
     - ``floorplan_tile.tcl``
     - ``floorplan_top.tcl``
     - ``1_floorplan``
   * - Taps
     - ``taps.tcl``
     - ``taps.tcl``
     - ``2_taps``
   * - Power grid
     - ``power_grid_tile.tcl``
     - ``power_grid_top.tcl``
     - ``3_power_grid``
   * - Scan flop swap
     - ``scan_swap.tcl``
     - ``scan_swap.tcl``
     - ``4_scan_swap``
   * - Global placement
     - ``global_place.tcl``
     - ``global_place.tcl``
     - ``5_global_place``
   * - Scan stitching
     - ``scan_stitch_tile.tcl``
     - ``scan_stitch_top.tcl``
     - ``6_scan_stitch``
   * - Detailed placement
     - ``detail_place.tcl``
     - ``detail_place.tcl``
     - ``7_detail_place``
   * - Report
     - ``report_place.tcl``
     - ``report_place.tcl``
     - ``reports/place.rpt``
   * - Views
     - ``abstract_tile.tcl``
     -
     - ``views/``

Taps run before the grid, because the grid generator refuses a macro halo that
still covers rows, and only the tap step cuts the rows around the macros. Each
stage takes a few seconds on the tile and under half a minute on the top, with
four threads and placement seed 1. Two runs from the same netlists gave the same
figures.

Sizes
-----

The tile netlist holds 3,258.8 um2 of cells. At 56% the core needs 5,819 um2,
and at a height of 1.4 times the width that is 64.5 um wide. The die width is
rounded to a step of 0.432 um, so that the tile pitch at the top can keep the
top's tracks and sites, and the core height to whole rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Die
     - 66.096 x 92.070 um
     - 601.344 x 191.430 um
   * - Core margin
     - 0.864 um, 0.810 um
     - 1.728 um, 1.620 um
   * - Utilization at the floorplan
     - 56.0%
     -
   * - Height over width
     - 1.393
     -
   * - Cells after placement
     - 20,578 (3,714.9 um2)
     - 65,353 (9,536.3 um2)
   * - Utilization after placement
     - 63.8%
     - 59.5% with the macros

The top places the tiles at a pitch of 70.848 um, the smallest multiple of
1.728 um that leaves a channel of at least 4 um, so the channels are 4.752 um.
The die width is the 20 um west column, eight tiles, seven channels, the 15 um
east column and the margins. Its height is the 84 um SRAMs, a 12 um strip for
the gather under the tiles, and the tile. The architecture's 560 by 185 um
assumed a tile of 62 by 87 um.

Tile
----

The floorplan puts the passing bus on M6 between the supply straps and the
other edge ports on M4, west and east pins on the same tracks. Each scan chain's
pins sit at the middle of its quarter of the core. The row output runs along
the south edge on M5 and M3, with the five control pins in the middle. The scan
swap turned all 4,914 flops into SDFH flops of the same drive, and stitching cut
them into four chains of 1,228 and 1,229, each ending in a DLLx1 lockup latch
beside its east pin.

.. list-table:: Tile after detailed placement, SS
   :header-rows: 1

   * - Reading
     - Worst slack
     - Total negative slack
   * - scan_en held at 0
     - -349.9 ps
     - -8,974.9 ps
   * - scan_en held at 0, without the four scan outputs
     - -118.4 ps
     - -7,575.7 ps
   * - scan_en free, as the flow reads the constraints
     - -349.9 ps
     - -44,915.6 ps

.. list-table:: Failing endpoints with scan_en at 0
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
     - Cause
   * - ``east_scan``
     - 4
     - -349.9 ps
     - lockup latch opens on the falling edge, 720 ps output delay
   * - ``u_carry.east_carry``
     - 12
     - -118.4 ps
     - ``west_carry`` through the 16-bit add, ten levels in 330 ps
   * - ``u_finisher.gain_shadow``
     - 8
     - -115.2 ps
     - ``west_cfg_hop`` decoded before its first register
   * - ``u_step_input.east_lane_x0``, ``x1``, ``east_cfg_hop``
     - 22
     - -72.4 ps
     - subtraction and decrement ahead of the register, 130 ps budget
   * - ``g_lane`` coverage units
     - 45
     - -63.6 ps
     - logic depth
   * - ``u_accumulators``
     - 190
     - -50.4 ps
     - bank write adders

The first row is a constraint question. The latch's output only serves shift
mode, where the next tile's first flop has half a period, so the functional
mode should not hold it to the east-pin budget. The next three rows start at
west pins and need registers at the west edge, as the synthesis record found.
A trial global route finds the tile routable, with its busiest spot at 99% of
the easily routed demand.

The picture shows the cells spread evenly over the core, with a few small gaps.

.. image:: ../doc/images/tile_placed.png

Fence for the step input
~~~~~~~~~~~~~~~~~~~~~~~~

On the first netlist (20,053 cells) the placer left the 428 step-input
registers at the east edge (x of 59 to 64 um), and the passing-bus inputs missed
their 130 ps by 51 ps. An exclusive 4.32 um region along the west edge for
``u_step_input`` brought those inputs to +74 ps. On the current netlist the
registers no longer fail, and the region costs more elsewhere:

.. list-table:: Current netlist, scan_en at 0
   :header-rows: 1

   * - Run
     - Worst slack without ``east_scan``
     - Total negative slack
   * - No region
     - -118.4 ps
     - -8,974.9 ps
   * - West region for ``u_step_input``
     - -155.3 ps
     - -19,285.5 ps

The region was dropped, and the placer works from the pins alone.

Top
---

The eight tiles stand unmirrored along the north edge, each on the top's M3 to
M6 tracks. Placement blockages fill the channels between them. The
curve pools face each other across a 16 um channel under the joint of tiles 0
and 1, with the bucket table east of them. The band buffers stand as two such
pairs under tiles 3 to 5. The passing bus pins sit at the heights of tile 0's
west and tile 7's east pins, the contour input on the west edge below the tiles
with ``rst_n`` two tracks from ``ctr_ready``, and the pixel output along the
south edge under tiles 2 to 6. The M7 straps land on the tiles' M6 supply pins,
and the M5 straps reach the SRAMs' M4 bars. Chains 0 to 3 run from
``scan_in`` through the eight tiles to ``scan_out``. Chains 4 to 7 cut the 11,599
top flops into four bands from west to east. Each runs east through the south
half of its band and back through the north half.

The first placement did not route. Timing repair had buffered the 3,066 wires
between neighbouring tiles, and with no room in the channels it put the buffers
under the tiles, so each wire ran down its channel and back up. Marking those
wires don't-touch in the floorplan cleared it:

.. list-table:: Trial global route of the top
   :header-rows: 1

   * - Run
     - Placement density
     - Estimated violations
     - Busiest spot
     - Routable
   * - Wires between tiles free
     - 0.70
     - 20,935
     - 201%
     - no
   * - Wires between tiles free
     - 0.50
     - 21,316
     - 200%
     - no
   * - Wires between tiles kept
     - 0.50
     - 1,557
     - 122%
     - yes

The busiest spot is now over band buffer 3, where pixel outputs cross on M5 and
M7 to the south pins. The top
misses the clock by 1,502 ps (total -4,156 ns) with scan_en at 0. The failing
paths are those of the synthesis record, from the free-entry bitmaps to the pool
addresses, the insertion words and the decoder's widening. The hops between
tiles meet their budget with the placed tile's view, with 361 ps to spare on
the carry and 704 ps on the passing bus.

.. image:: ../doc/images/top_placed.png

Checks
------

``scripts/check_floorplan.py`` passed on both placed databases (10 checks on the
tile, 8 on the top). On a copy of the tile's DEF with one east pin moved by one
M6 track and the first link of chain 2 cut, it reported 3 failures and exited
with 1::

    FAIL edge pins: 1 faults, first ['west_cmap_data[7] and east_cmap_data[7] differ in height or layer']
    FAIL edge order: west and east orders differ
    FAIL scan chains: ['west_scan[2] stops at net west_scan[2] after 0 flops', '1228 scan flops on no chain']
    7 passed, 3 failed

The sign-off command's early run on ``build/tile/7_detail_place.def`` passed
the tap rule and the constraint coverage, and failed its port checks, because the
tile's limits have no port table yet.

Not checked
-----------

- No clock tree, hold repair or routing was run. Congestion is the trial global
  route's estimate.
- The tile views come from the placed database with ideal clocks, so the top's
  tile timing is an estimate. The SRAM views are typical only.
- The early sign-off run on the top was not made.
- The 16 clock gates of the tile are latches with an AND gate, so the placer
  times them as gating checks, not as ICG cells.
