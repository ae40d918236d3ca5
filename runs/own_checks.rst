Project checks
==============

Sign-off does not trace scan chains, does not look for unknown values after
reset, and does not measure several of the specification's targets. Three
short checks of the project's own cover them. You run them with ``make
checks``, or one at a time with ``make scan-tile``, ``scan-top``,
``xprop-tile``, ``xprop-top`` and ``check-targets``. Each prints a line for
every check as it runs and ends with ``N passed, N failed``. It exits non-zero
when anything fails, and an input that is missing or cannot be read counts
as a failure. Work files go to ``build/checks/``.

Scan shift
----------

``tests/scan/scan_shift.py`` reads the stitched netlist and traces each chain
from its scan input bit through buffers, inverters, scan flops, lockup latches
and, at the top, the tile instances, to a scan output bit. The traced length
and the inversion parity set what the simulation expects. Every scan flop of
ASAP7 has only ``QN``, so each flop inverts. A chain must end on the output of
the same index, and every scan flop of the netlist must lie on some chain.

The cell models are written at run time from the kit's SS Liberty files (RVT,
LVT and SLVT) into ``build/checks/cells.v`` by the synthesis tool's model
writer, which gives each cell its function without delays. That writer skips
the integrated clock gates, so the test writes their model from the function
(``GCLK`` is ``CLK`` ANDed with ``ENA | SE``, latched while ``CLK`` is low) for
every clock gate master that has no model. Pinless physical cells (taps,
fillers, decaps) get empty modules. The kit's own Verilog was not used,
because it holds only the RVT cells. Nothing derived from the kit is kept in
the repository.

The generated bench holds ``scan_en`` at 1, runs a 10 ns clock with zero
delay in the four-state simulator, drives every other input with random bits
each cycle, and feeds each chain a 64-bit preamble (alternating bits, then
pairs) followed by random bits, for twice the longest chain plus 128 cycles.
Every register starts unknown. Each chain's output is compared, bit by bit,
with its input delayed by exactly the traced length and inverted by the traced
parity, for more bits than the chain holds. On a mismatch the script also
reports which delay and parity, within 64 cycles of the traced length, would
have matched.

.. list-table:: Scan shift results
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops
     - Cycles
     - Result
   * - tile, routed (``build/tile/final.v``)
     - 1228, 1229, 1228, 1229, the odd ones inverting
     - 4914
     - 2586
     - 11 passed, 0 failed, in 2 s
   * - top, placed, with the routed tile
     - 9824, 9832, 9824, 9832 (chains 0 to 3, through eight tiles) and
       2899, 2900, 2900, 2900 (chains 4 to 7), only chain 4 inverting
     - 50911
     - 19792
     - 19 passed, 0 failed, in 443 to 656 s of simulation

The top's placed netlist (``build/top/7_detail_place.v``) did not exist yet,
so the top run used a netlist written from the top's placed database into
``build/checks/top_trial/`` (``make scan-top
SCAN_TOP_NETLIST=build/checks/top_trial/7_detail_place.v``). Without that
setting, ``make scan-top`` takes the top's ``final.v`` or
``7_detail_place.v``.

Four-state reset
----------------

``tests/xprop/xprop_tile_tb.sv`` and ``xprop_top_tb.sv`` run the RTL in the
four-state simulator, with every register and SRAM word starting unknown. The
bench first checks that the control outputs really are unknown before reset,
or the run would prove nothing. It then holds ``rst_n`` low for 16 cycles,
runs traffic, resets again in mid-traffic, and runs traffic once more. Data
inputs are unknown whenever their valid is low and random otherwise, and
valids, ``hold`` and ``pix_ready`` are random but known. The tile gets
in-contract lane beats, row ends 8 to 12 unheld cycles apart and a hold in
one cycle of ten. The block gets the records of ``tests/cases/random`` in
order with random gaps.

.. list-table:: Four-state reset results
   :header-rows: 1

   * - Level
     - Outputs watched after reset
     - Traffic
     - Result
   * - tile
     - ``pix_valid``, ``east_cmap_valid``, ``east_lane_valid``,
       ``east_row_end``, ``east_row_apply`` (beside ``east_row_end``),
       ``east_cfg_valid``, 800 cycles
     - 76 rows, 1056 lane beats out
     - 8 passed, 0 failed
   * - block
     - ``ctr_ready``, ``pix_valid``, ``cmap_out_valid``, ``stat_contract``,
       ``stat_overflow``, ``stat_dropped``, ``stat_idle``, 3000 cycles
     - 981 records in, 1076 pixel beats and 1491 passing-bus beats out
     - 9 passed, 0 failed

Targets
-------

``scripts/check_targets.py`` takes the targets as arguments (``channels``,
``pins``, ``shape``, ``slvt``, ``hold``, ``skew``, ``latency``, ``ir``, or
none for all) and prints the measured value against the limit.

.. list-table:: Targets on the current build
   :header-rows: 1

   * - Target
     - Measured
     - Limit
     - Source
   * - Channels between tiles
     - 4.752 um, one row of eight
     - 10 um
     - top placed DEF, tile LEF
   * - West pin to neighbour's east pin
     - 0.00 tracks over 438 pins at 7 boundaries
     - 1 track (M4 0.048 um, M6 0.064 um)
     - same
   * - Tile shape
     - 1.385 (66.096 x 91.530 um)
     - 1.4 +- 0.05
     - tile floorplan DEF
   * - Starting utilization
     - 56.1% (3244 of 5787 um2)
     - 56 +- 2
     - tile floorplan DEF, kit LEF
   * - SLVT share
     - tile 13.0% of 22908 cells, top 8.3% of 65353
     - 28%
     - tile ``final.v``, top placed DEF
   * - Hold buffers, tile
     - 1.33% of cell area (718 cells)
     - under 8%
     - tile ``final.def``
   * - Skew across all tile flops
     - not measurable
     - 100 ps
     - arrival reports, not written yet
   * - Passing-bus latency
     - 10 cycles
     - 11
     - ``build/bench/logs/passing.log``
   * - IR drop, tile and top
     - not measurable
     - 0.5% and 1.5%
     - no sign-off report yet

Hold buffers are the cells named ``hold<N>``, which is how the router's hold
repair names what it inserts (seen in a small trial). Cell area leaves out
taps, fillers and decaps. The SLVT share counts every kit cell except those.

Clock skew needs two reports that the flow does not write yet. Each lists one
pin per line with its late rising clock arrival in ps at the slow corner, from
the routed database with extracted parasitics and propagated clocks:
``build/tile/reports/clock_arrival.txt`` for every register clock pin of the
tile, and ``build/top/reports/clock_arrival.txt`` with at least the eight
``u_tileN/clk`` pins. Because every tile is the same layout, the arrival at a
tile flop is the top's arrival at that tile's ``clk`` pin plus the tile's own
arrival at the flop, and the skew is the latest top arrival plus the latest
tile arrival, less the earliest of each.

Checks seen to fail
-------------------

Each check was run once on a deliberately bad input, kept under
``build/checks/bad/`` and removed afterwards.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Report
   * - scan-tile
     - one flop of chain 2 with ``SE`` tied low
     - ``FAIL shift chain 2: 1358 bits out after 1228 cycles, true, 1358
       wrong, first in cycle 1228; no delay within the window matches``
   * - scan-tile
     - one ``SI`` of chain 2 tied low
     - ``FAIL trace chain 2: ends at net _2279_ after 845 flops`` and
       ``FAIL every scan flop on a chain: 4914 scan flops, 383 off the chains``
   * - scan-tile
     - a netlist path that does not exist
     - ``FAIL inputs: cannot read build/checks/bad/missing.v``
   * - xprop-top
     - reset held 4 cycles (``+reset_cycles=4``), below the 10 that the
       passing bus needs
     - ``FAIL cmap_out_valid: unknown in 5 of 3000 cycles after reset, first
       in cycle 1``
   * - xprop-top
     - a case file that does not exist
     - ``FAIL case: no records read``, then a fatal stop
   * - check-targets
     - top DEF with ``u_tile3`` moved 6 um east and 0.1 um north
     - ``FAIL channels: widest 10.752 um, narrowest -1.248 um between 8 tiles
       in 2 row(s)`` and ``FAIL edge pins: ... worst 2.08 tracks``

Not checked
-----------

The skew and IR-drop targets fail as not measurable until the arrival reports
and the sign-off runs of both levels exist. The top scan run used a placed
netlist, and must be repeated on the routed top. The scan bench shifts only,
so capture through the functional paths is not covered.

Final layout after the curve unit's rework
------------------------------------------

The project's checks ran on the layouts of commit fb5ae22 (the top of
``top_closure_rework.rst``, run 5, and the unchanged tile), after both levels'
whole sign-off runs had written their parasitics and reports.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-top`` (11 min 40 s)
     - 19 passed, 0 failed. Chains 0 to 3 shift 9,828 and 9,836 flops through
       the eight tiles, chains 4 to 7 shift 4,164 and 4,165 of the top's own
       flops, chains 0 to 4 come out true and 5 to 7 inverted, 0 wrong bits
   * - ``make xprop-top``
     - 9 passed, 0 failed, 1,007 records in, 1,067 pixel beats and 1,485
       passing-bus beats out after reset from unknown values
   * - ``make flat-timing`` (58 s)
     - 70 passed, 0 failed (``flat_timing.rst``)
   * - ``make check-targets``
     - 11 passed, 0 failed: channels 4.752 um, pins 0.00 tracks, tile shape
       1.385 and 56.1%, SLVT 13.6% (tile) and 22.8% (top), hold buffers
       1.34%, skew 25.4 ps over 39,312 tile flops, passing bus 10 cycles, IR
       0.380% (tile) and 0.781% (top)

The tile's scan check was not run again, because the tile's netlist did not
change.

Layout after the late write-back fix
------------------------------------

The fresh-clone ``make signoff`` of the release run (``release.rst``) ran the
checks on the layouts of commit e0461b7, after both levels' whole sign-off
runs. ``make scan-tile`` passed 11 of 11 and ``make scan-top`` 19 of 19 (chains
0 to 3 of 9,828 and 9,836 flops, chains 4 to 7 of 4,165 and 4,166, 0 wrong
bits, 575 s in the simulator). ``make xprop-tile`` passed 8 of 8 and ``make
xprop-top`` 9 of 9, with 1,055 records in and 1,099 pixel beats out after the
reset.

``make check-targets`` first failed 3 of 11 as not measurable, because
``make signoff`` ran the checks before flat timing and the targets script read
the placed tile abstract, which ``make signoff`` never builds::

    FAIL channels: not measurable: build/tile/views/ras_tile.lef is missing
    FAIL skew: not measurable: build/tile/reports/clock_arrival.txt is missing

The script now takes the routed abstract where it is built, and ``make
signoff`` runs flat timing first. Run again in the same clone, the targets
passed 11 of 11: channels 4.752 um, pins 0.00 tracks, tile shape 1.385 and
56.1%, SLVT 13.6% (tile) and 25.1% (top), hold buffers 1.34%, skew 19.8 ps
over 39,312 tile flops, passing bus 10 cycles, IR 0.380% (tile) and 0.735%
(top).
