Tile placement with setup repair
================================

The first placement (``place_first.rst``) left the tile at -350 ps at SS. Three
causes were read off its paths, and each got its own fix before this run.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack before
     - Cause
     - Fix
   * - lockup latch to ``east_scan``
     - -349.9 ps
     - the scan hop was held to the 720 ps output budget of the data ports,
       although the latch only opens on the falling edge
     - the scan ports get their own budget over the second half of the cycle
       (``constraints/tile_ports.sdc``)
   * - ``west_carry`` through the add to ``east_carry``
     - -118.4 ps
     - a 16-bit add and its input wiring take about 430 ps at SS with the
       droop derate, against a receiving share of 330 ps
     - the carry hop gets 550 ps on the receiving side, 820 ps of the 970 ps
   * - ``west_cfg_hop`` to the gain shadow, lane x rebase
     - -115 ps, -72 ps
     - logic between the west pins and the first registers, against a 130 ps
       share
     - the chain and the lane x are registered as they arrive, the rebase and
       the hop decrement move behind the registers (``ras_tile_step_input``)

Detailed placement now also runs ``repair_timing -setup`` after
``repair_design``. The run is ``make equiv-placed-tile``, which synthesizes,
places and proves the placed netlist equal to the RTL.

.. list-table:: Tile after detailed placement, SS, ideal clocks
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Cells
     - Utilization
   * - ``place_first``
     - -349.9 ps
     - -8,975 ps
     - 20,578
     - 63.8%
   * - budgets and input registers, no setup repair
     - -168.9 ps
     - -23,692 ps
     - 20,617
     - 64.0%
   * - with setup repair
     - -11.0 ps
     - -29.4 ps
     - 21,422
     - 65.0%

The worst remaining path runs inside one accumulator column
(``u_accumulators.g_column[23].area0``). SLVT cells are 12.2% of the placed
netlist. The placed netlist is equal to the RTL with ``scan_en`` at 0 (1,001
scan, tap and repair cells set aside by the checker). The floorplan check
passes 10 of 10 after its chain trace learned to follow the inverter pairs that
repair puts on chain nets.

Not checked in this run: clock tree, hold, routing and extracted parasitics.
