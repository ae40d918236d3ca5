First routed tile
=================

This run takes the placed tile through the clock tree, global routing,
detailed routing and finishing to a GDS, writes its views for the top, and runs
the whole sign-off of the tile once. Each stage is one script in ``flow/`` that
reads the previous stage's database and saves its own. You run them with
``make route-tile``, ``make gds-tile`` and ``make views-routed-tile`` from
``tools/route.mk``. Steps for which the layout tool has a command of its own
(the tree's skew bound, clock gates as leaves, repair on routed wires) are hooks
in ``tools/layout_hooks.tcl``, which the make include names in ``FLOW_HOOKS``.
The slow and fast corners are loaded together in every stage, so hold is
repaired at both. The whole back end takes under two minutes with four threads,
and two runs from the same netlist gave the same DEF.

.. list-table:: Stages and their timing, worst of SS and FF, scan_en free
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Detailed placement (ideal clock, SS)
     - ``detail_place.tcl``
     - ``7_detail_place``
     - -13.2 ps
     - -20.2 ps
     -
   * - Clock tree
     - ``cts.tcl``
     - ``8_cts``
     - +11.2 ps
     - 0
     - +8.0 ps
   * - Global routing
     - ``global_route.tcl``
     - ``9_global_route``
     - +11.8 ps
     - 0
     - +8.0 ps
   * - Detailed routing
     - ``detail_route.tcl``
     - ``10_detail_route``
     - +15.9 ps
     - 0
     - +5.1 ps
   * - Fill, final database
     - ``finish.tcl``
     - ``11_finish``, ``final``
     - +15.9 ps
     - 0
     - +5.1 ps
   * - GDS
     - ``scripts/gds_merge.py``
     - ``final.gds``
     -
     -
     -
   * - Views, one session a corner
     - ``views_tile.tcl``
     - ``views_routed/``
     -
     -
     -

Outside sign-off the flow gives ``scan_en`` ten cycles for setup, since it
only switches in shift mode at 100 MHz. It still times its hold, so that hold
repair covers the shift paths. The placement stage now buffers every port,
because sign-off wants a buffer between each port and the logic.

Global routing ended without overflow after three extra iterations, with 36%
of the derated tracks in use and the busiest spot at 92%. Detailed routing of M2 to M6 reached 0 violations in six
iterations, and the repair rounds after it left none.

Clock gates
-----------

The tile has 16 clock gates, and up to 564 flops sit behind one gate. The
first tree placed each gate near the root, 100 to 160 ps ahead of its flops,
so the gates' enables, which come from ``rst_n`` and ``hold`` with 300 ps of
the cycle, missed setup::

    tree built: setup wns -72.7 ps, tns -8539.0 ps, hold wns -4.2 ps
    The worst path runs from rst_n to g_lane\[0\].u_coverage.u_hold_gate.u_cell/ENA, with slack -72.061.

The tree stage now gives each gate one copy for every 16 nearby flops, cut by
halving the group across its longer side, and the tree builder takes the
copies as leaves, so each copy drives its flops with no buffer between. The
289 copies see the clock 40 to 60 ps ahead of their flops, which is the gate's
own delay. The flops that no gate drives are the passing-bus and
configuration-chain registers at the west pins.

.. list-table:: Tree trials, final figures by the flow's own extraction
   :header-rows: 1

   * - Trial
     - After the tree
     - Routed setup
     - Routed hold
   * - 16 gates, tree buffers behind them
     - -72.1 ps
     -
     -
   * - 130 copies of 32 flops, ICGx4 leaves
     - -8.2 ps, 155 ps clock slew at a flop
     -
     -
   * - 289 copies of 16 flops, ICGx5 RVT leaves
     - -0.7 ps
     - +4.6 ps
     - +7.8 ps
   * - Same, with the clock port driven and the new netlist
     - -12.2 ps
     - -8.8 ps
     - +8.2 ps
   * - One more clock buffer ahead of the ungated flops
     - -10.8 ps
     - -4.5 ps
     - -0.4 ps
   * - Scan flops free to be sized after stitching
     - -13.5 ps
     - -3.0 ps
     - +6.0 ps
   * - Clock gates in LVT (ICGx5_ASAP7_75t_L)
     - +11.2 ps
     - +15.9 ps
     - +5.1 ps

The third trial was signed off at +2.5 ps of setup at SS. The constraints
then gained a driver on the clock port and the netlist changed, and the
passing-bus input ``west_cfg_valid`` missed by 8.8 ps. Its path is the input
buffer, the reset AND and the flop's setup, and the placement's list of
unused cells kept every scan flop at the size that the scan swap gave it. The
back-end stages now allow the scan flops to be sized. A buffer ahead of the
ungated flops made them later than the gated ones, and the input hold repair
then took back the setup that it gave, so it was dropped. Gates in LVT have a
14 ps shorter enable setup than RVT gates and a faster clock edge, which closed
the enables of ``hold``. A skew bound of 10 ps in place of 20 ps changed
nothing, and evening out the routed tree gained 0.7 ps, so neither was kept.

Sign-off
--------

The whole sign-off ran on ``build/tile/final.def`` and ``final.gds`` in 24
minutes with four jobs::

    PASS  routing      6 of 6 items passed, 618 s
    PASS  electrical   13 of 13 items passed, 650 s
    PASS  slack        30 of 30 items passed, 651 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  clocks       10 of 10 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1434 s
            note: 16241 markers lie in 9 rules that stock blocks break too, and are not judged
    FAIL  structure    5 of 6 items passed, 31 s
            fail latch: 4 latches not listed under [[allow]] what = "latch": scan0_lockup, scan1_lockup, scan2_lockup, scan3_lockup
    SIGNOFF FAIL tile (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, structure, record

.. list-table:: Targets against the signed-off figures
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Setup, SS, both modes
     - 0 ps
     - +14.3 ps (func), +1,454 ps (shift)
   * - Hold, SS and FF, both modes
     - 0 ps
     - +7.2 ps at FF, +9.9 ps at SS
   * - Clock skew across the tile's flops
     - 30 ps
     - 13.2 ps
   * - Port registers from the mean arrival
     - 50 ps
     - 7.8 ps
   * - Clock slew at the flops, TT
     - 60 ps
     - 41.5 ps
   * - Hold buffers in cell area
     - 8%
     - 1.34% (53.3 of 3,971 um2)
   * - SLVT cells
     - 28%
     - 13.6%
   * - Routing layers
     - M1 to M6
     - M2 to M6, supply pins on M6
   * - Static IR drop, each rail
     - 0.5%
     - 0.38% at 7.36 mW
   * - DRC beyond stock blocks, LVS
     - 0
     - 0 and 0

The tree's latency is 172 ps at SS. Power on the bench's workload is 7.36 mW,
1.88 mW of it in the clock. The tile holds 22,946 cells and 3,971 um2, 69% of
the core, against 21,928 cells after placement.

Views
-----

``views_tile.tcl`` writes ``views_routed/ras_tile.lef`` and one Liberty view
for each corner (``ras_tile_slow.lib``, ``ras_tile_typical.lib``,
``ras_tile_fast.lib``). Each corner runs in a session of its own with only its
own libraries, from a copy of the constraints without the
``set_driving_cell`` lines and with the extracted wires of ``final.spef``. The
largest clock slew at a flop is 62.9 ps at SS, 43.3 ps at TT and 34.9 ps at FF.

Failed or not checked
---------------------

- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the testbench's
  passing-bus test, which stops at its watchdog in cycle 1 on the RTL and
  expects 1,071,374,973 beats on both netlists. The other 13 runs pass.
- ``structure`` fails until the configuration lists the four lockup latches
  as allowed.
- ``record`` fails until ``runs/signoff.csv`` has the tile's row.
- The kit has no antenna rules, so the antenna repair in ``finish.tcl`` found
  nothing to do.
- The GDS was written again with its dates left out after the sign-off run.
  A run of ``lvs`` alone held it to the same database.
- Flat timing with the top, and the views against the top's tree, are not
  checked here.
