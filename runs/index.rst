Runs
====

Each run that decided something has a record beside this file, and the table
below gives one row for each record, or one for each level where a record
covers two. Setup figures are at SS and hold figures are the worse of SS and FF,
with the project's constraints, 5% OCV and the droop derate. Rows before the
clock tree use ideal clocks and wires estimated from placement, so their
figures are estimates. The sign-off figures of both levels are also kept in
``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 12 7 22 10 9 10 10 10 10

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - ``corner_study``
     - kit
     - FO4 chains at 30 points in the circuit simulator, 7% slow-corner derate
     -
     -
     -
     -
     -
     -
   * - ``synth_first``
     - tile
     - synthesis
     - -76 ps (estimate)
     -
     - not timed
     -
     -
     - 19,362 cells, 3,259 um2
   * - ``synth_first``
     - top
     - synthesis, tile as a black box
     - -1,891 ps (estimate)
     -
     - not timed
     -
     -
     - 49,370 cells
   * - ``place_first``
     - tile
     - detailed placement
     - -349.9 ps
     - -8,975 ps
     - not timed
     - trial route, busiest spot 99%
     - not run
     - 20,578 cells, 3,714.9 um2
   * - ``place_first``
     - top
     - detailed placement
     - -1,502 ps
     - -4,156 ns
     - not timed
     - trial route, busiest spot 122%
     - not run
     - 65,353 cells, 9,536.3 um2
   * - ``tile_place_repair``
     - tile
     - detailed placement with setup repair
     - -11.0 ps
     - -29.4 ps
     - not timed
     - not run
     - not run
     - 21,422 cells, 65.0% of the core
   * - ``own_checks``
     - both
     - scan shift, four-state reset and targets on the routed tile and the
       placed top, all passed but skew and IR (not yet measurable)
     -
     -
     -
     -
     -
     -
   * - ``top_place_close``
     - top
     - detailed placement
     - +19.3 ps
     - 0 ps
     - not timed
     - trial route, busiest spot 100%
     - not run
     - 52,893 cells, 8,596.3 um2
   * - ``verification``
     - both
     - RTL testbench, 12 runs, coverage and mutants over their bars
     -
     -
     -
     -
     -
     -
   * - ``hold_throughput``
     - top
     - RTL unit test and testbench under the raster hold, synthesis
     -
     -
     -
     -
     -
     - 43,685 cells, 15,441 um2 at synthesis
   * - ``curve_throughput``
     - top
     - RTL unit test and testbench, synthesis
     - -173 ps (estimate)
     -
     - not timed
     -
     -
     - 54,442 cells, 17,315 um2 at synthesis
   * - ``tile_route_first``
     - tile
     - GDS and routed views, sign-off failed outside the layout
     - +15.9 ps (flow), +14.3 ps (sign-off)
     - 0 ps
     - +5.1 ps (flow), +7.2 ps (sign-off)
     - 0, busiest spot 92%
     - 0 from the router, 0 beyond stock blocks
     - 22,946 cells, 3,971 um2
   * - ``tile_signoff``
     - tile
     - SIGNOFF PASS
     - +14.3 ps
     - 0 ps
     - +7.2 ps
     - 0
     - 0 beyond stock blocks, 36 of 70 windows
     - 3,971.1 um2
   * - ``top_route_first``
     - top
     - routed and streamed, whole sign-off without its DRC verdict
     - +25.2 ps (sign-off)
     - 0 ps
     - +9.8 ps (sign-off)
     - 78 gcell edges over adjusted capacity, all with free tracks
     - 0 from the router
     - 61,421 cells
   * - ``flat_timing``
     - top and tiles
     - flat timing of the placed top with the eight routed tiles, 70 of 70
     - +38.1 ps (estimate)
     - 0 ps
     - +8.9 ps (estimate)
     -
     -
     -
   * - ``flat_timing``
     - top and tiles
     - flat timing of the first routed top with the eight routed tiles, 70 of
       70, skew 26.6 ps over all tile flops
     - +12.5 ps
     - 0 ps
     - +1.6 ps
     -
     -
     -
   * - ``flat_timing``
     - top and tiles
     - flat timing of the final routed top with the eight routed tiles and
       sign-off parasitics, 70 of 70, skew 22.0 ps over all tile flops
     - +24.7 ps
     - 0 ps
     - +9.2 ps
     -
     -
     -
   * - ``top_signoff``
     - top
     - SIGNOFF PASS
     - 0 ps at the head lockup latches, +20.1 ps between registers
     - 0 ps
     - +10.0 ps
     - 0
     - 0 beyond stock blocks, 244 of 1,220 windows
     - 62,057 cells, 9,703.7 um2
   * - ``flat_timing``
     - top and tiles
     - flat timing of the signed-off top with the eight tiles and sign-off
       parasitics, 70 of 70, skew 25.7 ps over all tile flops
     - +19.4 ps
     - 0 ps
     - +9.4 ps
     -
     -
     -
   * - ``handoff``
     - top and tile
     - hand-off views of the signed-off layouts, each read back alone: GDS,
       LEF and Liberty at three corners, 12 of 12 constraint files with netlist
       and SPEF
     - -7.4 ps in the layout tool's timer, 0 ps in OpenSTA as in sign-off
     - -7.4 ps, 0 ps in OpenSTA
     - -1.6 ps in the layout tool's timer, +10.0 ps in OpenSTA as in sign-off
     -
     - not run
     - 293 cells in the top's GDS, every one with geometry
   * - ``halving_step``
     - top
     - detailed placement
     - -0.0 ps
     - 0 ps
     - not timed
     - trial route, busiest spot 104%
     - not run
     - 60,897 cells, 9,714.5 um2
   * - ``top_ir``
     - top
     - routed with the new supply grid, static drop 0.68% on VDD and 0.72% on
       VSS; sign-off's power, ir, slack, clocks, electrical, grid, routing, lvs
       and drc passed
     - 0 ps at the head lockup latches, +22.2 ps between registers
     - 0 ps
     - +9.6 ps
     - 57 gcell edges over adjusted capacity
     - 0 beyond stock blocks, 244 of 1,220 windows
     - 60,595 cells, 9,482 um2
   * - ``top_cells``
     - top
     - buffers of synthesis and layout by role and origin; placement without
       the placer's own buffers (not adopted)
     - 0 ps (estimate)
     - 0 ps
     - not timed
     -
     -
     - 43,502 cells at synthesis, 55,066 at placement (56,359 in the trial)
   * - ``top_closure_rework``
     - top
     - routed after five runs: a 126-level clock tree (store gates on the
       raster's gated clock), then global routing overflow at the band
       buffers (212%), then routed with the band buffers under tiles 5 and 6
     - -15.4 ps in the flow (``rst_n`` to ``ctr_ready``), sign-off passes
     - -15.4 ps
     - +10.0 ps
     - none in the routed run
     - not run
     - 73,386 cells at placement
   * - ``tile_signoff``
     - tile
     - SIGNOFF PASS again on the final RTL and testbench, recorded
     - +14.3 ps
     - 0 ps
     - +7.2 ps
     - 0
     - 0 beyond stock blocks, 36 of 70 windows
     - 19,432 cells at synthesis, 3,971.1 um2
   * - ``tile_signoff``
     - tile
     - ``--release``: SIGNOFF PASS, 28 passed, record 25 of 25
     - +14.3 ps
     - 0 ps
     - +7.2 ps
     - 0
     - 0 beyond stock blocks, 36 of 70 windows
     - 19,432 cells at synthesis, 3,971.1 um2
   * - ``top_signoff``
     - top
     - SIGNOFF OPEN: 27 passed, size (59,707 cells against 48,000) and the
       uneven goal (8.80 cycles a row) open, recorded
     - 0 ps at the head lockup latches, +13.0 ps on every other path
     - 0 ps
     - +9.9 ps
     - 0
     - 0 beyond stock blocks, 244 of 1,220 windows
     - 59,947 cells at synthesis, 13,040 um2
   * - ``flat_timing``
     - top and tiles
     - flat timing of the top after the rework with the eight tiles and
       sign-off parasitics, 70 of 70, skew 25.4 ps over all tile flops
     - +21.3 ps
     - 0 ps
     - +9.2 ps
     -
     -
     -
   * - ``handoff``
     - top and tile
     - hand-off views of the final layouts, each read back alone
     - -13.9 ps in the layout tool's timer (``rst_n`` to ``ctr_ready``),
       +35.8 ps in sign-off
     - -13.9 ps
     - +0.2 ps in the layout tool's timer at FF, +30.7 ps in sign-off
     -
     - not run
     - 287 cells in the top's GDS, every one with geometry
   * - ``curve_order``
     - top
     - RTL unit test and testbench, synthesis
     - -212 ps (estimate)
     -
     - not timed
     -
     -
     - 58,867 cells, 17,938 um2 at synthesis
   * - ``top_reset_gate``
     - top
     - routed and extracted, sign-off slack and electrical only
     - -14.2 ps
     - -125.9 ps
     - +9.8 ps
     -
     - not run
     - not counted
   * - ``top_reset_gate``, fix
     - top
     - routed and extracted, sign-off slack and electrical only
     - 0 ps at the lockup latches, no failing endpoint
     - 0 ps
     - +9.7 ps
     -
     - not run
     - not counted
   * - ``testbench_survivors``
     - both
     - RTL testbench, 12 runs, three tile mutants and ten top branches
       examined
     -
     -
     -
     -
     -
     -
   * - ``late_write_back``
     - top
     - RTL unit test of the curve unit and testbench
     -
     -
     -
     -
     -
     -
   * - ``tile_signoff``, release bars on the late write-back fix
     - tile
     - routed, whole sign-off with the release bars, SIGNOFF PASS
     - +14.3 ps
     - 0 ps
     - +7.2 ps
     -
     - 0 in 36 of 70 windows
     - 19,432 cells at synthesis, 3,971.1 um2
   * - ``top_signoff``, after the late write-back fix
     - top
     - routed, whole sign-off, SIGNOFF OPEN on size alone
     - 0 ps at the lockup latches
     - 0 ps
     - +9.7 ps
     -
     - 0 in 244 of 1,220 windows
     - 58,837 cells at synthesis, 82,583 placed, 12,944 um2
   * - ``flat_timing``, after the late write-back fix
     - top
     - flat, all tiles as netlists, sign-off parasitics
     - +10.7 ps between registers
     - 0 ps
     - +9.2 ps
     -
     -
     -
   * - ``handoff``, after the late write-back fix
     - both
     - hand-off views written and read back
     - -16.9 ps at the port path in the layout tool's timer
     -
     - -0.3 ps at the same path
     -
     - not run
     - 293 top cells in the GDS, every one with geometry
   * - ``release``
     - both
     - fresh-clone ``make signoff`` at commit e0461b7, tile SIGNOFF PASS, top
       SIGNOFF OPEN on size, own checks and flat timing pass; release bars:
       tile SIGNOFF PASS, top SIGNOFF FAIL on size alone
     - as the rows above
     -
     -
     -
     -
     -
   * - ``top_signoff``, at the planned size
     - top
     - whole run with the size limit of 120,000 on the release 1.0 layout,
       SIGNOFF PASS, 30 passed, record 26 of 26
     - 0 ps at the head lockup latches
     - 0 ps
     - +9.7 ps
     - 0
     - 0 beyond stock blocks, 244 of 1,220 windows
     - 58,837 cells at synthesis, 82,583 placed, 12,944 um2
   * - ``release``, 1.0.1
     - both
     - fresh-clone ``make signoff`` at commit 9ca8da8 in one run, tile and top
       SIGNOFF PASS, own checks and flat timing pass; release bars: tile
       SIGNOFF PASS, top SIGNOFF PASS; hand-off views read back
     - tile +14.3 ps, top 0 ps at the lockup latches
     - 0 ps
     - tile +7.2 ps, top +9.7 ps
     - 0
     - 0 beyond stock blocks
     - as the row above
   * - ``release``, commit 0cf43a6
     - both
     - fresh-clone ``make signoff`` of the paired engines: tile and top
       SIGNOFF PASS, testbench and flat timing pass; release bars: tile
       SIGNOFF PASS, top not run
     - top 0 ps at the lockup latches
     - 0 ps
     - top +9.7 ps
     - 0
     - 0
     - 77,253 cells at synthesis, 109,649 routed
   * - ``paired_engines``
     - top
     - unit tests of the paired engines; top through the flow in the frozen
       outline; six RTL attempts at timing; sign-off's slack and electrical
       checks alone: FAIL on setup before, PASS with the picks ahead of the row
       end and d3 in the store (commit 0cf43a6)
     - 0 ps at the lockup latches (-81.4 ps before the picks ahead of the row
       end, -156.6 ps before the registered travels)
     - 0 ps
     - +9.7 ps
     - 0
     - 0 (router)
     - 77,253 cells at synthesis, 109,649 placed
   * - ``release``, 1.1
     - both
     - fresh-clone ``make signoff`` at commit ed11f19 (RTL of commit 0cf43a6)
       in one run, tile and top SIGNOFF PASS, own checks and flat timing
       pass; release bars: tile SIGNOFF PASS, top SIGNOFF PASS; hand-off views
       read back
     - tile +14.3 ps, top 0 ps at the lockup latches
     - 0 ps
     - tile +7.2 ps, top +9.7 ps
     - 0
     - 0 beyond stock blocks
     - tile 19,432 cells at synthesis; top 77,253 at synthesis, 109,649 routed
   * - ``decoder_rates``
     - top
     - RTL of release 1.1 in a scratch bench: decoder cycles of halved records,
       curves beyond the open band, ``stat_idle`` after reset, streams of
       dropped, split and halved items
     -
     -
     -
     -
     -
     -
   * - ``drc_faults``
     - both
     - routed, grid changed for V7.M7.EN.1 and the M3 gaps at short edges,
       SLVT recovery on the routed top; whole sign-off of both levels SIGNOFF
       PASS, own gap deck on the whole die
     - tile +1.8 ps, top 0 ps at the lockup latches
     - 0 ps
     - tile +7.3 ps, top +8.4 ps
     - 8 tracks at global route (tile 3), 0 router markers
     - 0 beyond stock blocks; M3.S.2 gaps 15,341 before, 0 after
     - top 107,932 routed cells, SLVT 26.5% after the recovery

The WNS and hold of ``flat_timing`` are those of its whole-design class, every
path from a register or memory that does not end at a port. Its port paths are
left to sign-off of the top, since the flat run takes the mean clock arrival
that port delays refer to over the tiles' flops as well. Its worst port figures were -12.1 ps of hold at
FF on the first routed top and, on the signed-off top, -10.7 ps of setup and
-7.6 ps of hold, where sign-off's own port timing passes. The first routed
top's flat row rests on the layout flow's extraction of that top. The negative
figures of ``handoff`` are the path from ``rst_n`` to ``ctr_ready``, which the
layout tool's timer counts from the reference register's late and early arrival
(``handoff.rst``).
