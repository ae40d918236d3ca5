Top IR drop
===========

The top's share of the static drop is 1.5% of each rail, and the signed-off
layout of ``top_signoff.rst`` used nearly all of it (1.49% on both rails). The
RTL is still growing, so the aim was at most 1.35% with the present RTL. These
runs strengthen the top's supply grid where the drop built up, within the same
outline, bumps and tile. Each layout is rebuilt by ``make gds-top`` and judged
by sign-off's ``power`` and ``ir`` checks, which feed VDD at the 280 and VSS at
the 140 points of the bumps in ``signoff/top.toml`` and take the power of the
testbench's workload run at TT.

Where the drop was
------------------

The sign-off run of ``top_signoff.rst`` (117.4 mW) put the worst point of both
rails in the bucket table, and the worst cells in the pool channel::

    PASS  ir           2 of 2 items passed
            drop/VDD: 1.4926 % (at most 1.5), 10.4 mV at u_curves.u_bucket.u_macro (138.1, 22.896)
            drop/VSS: 1.4851 % (at most 1.5), 10.4 mV at u_curves.u_bucket.u_macro (138.1, 22.512)

.. list-table:: Worst points of that run (``ir/NET.voltage.csv``)
   :header-rows: 1

   * - Place
     - VDD
     - VSS
   * - Bucket table (``fakeram7_256x32``)
     - 10.45 mV
     - 10.40 mV
   * - Cells at the east end of the pool channel (98.5, 27.8)
     - 6.51 mV
     - 8.05 mV
   * - Worst tile
     - 4.58 mV (tile 3)
     - 5.15 mV (tile 1)
   * - Worst other memory
     - 3.80 mV (pool 0)
     - 4.38 mV (band buffer 2)

The bucket table draws as much as the large memories (4.85 mW in the analysis,
of which 2 mW from ``macro_mw``) through a quarter of their M4 supply bars. It
is 8.36 um wide, and the M5 straps, one pair every 5.4 um, crossed it with a
single pair (x = 137.2 um). No M7 strap lay over it, since the nearest ones,
every 10.8 um, stood 0.8 and 1.6 um beyond its edges. Its current therefore
ran along one M5 strap, through two-cut M5 to M6 vias and along M6 to M7
outside the memory. The cells at the east end of the pool channel sit on rows that end
5 um past the last M5 strap of each net, and those rows carry leaf clock buffers
and the pools' write-data logic. The drop in the tiles and elsewhere, 3 to 5 mV,
builds up in M6 to M9 between the bumps.

Trials
------

Each trial rebuilt the grid on the routed database of that layout, with the
committed grid script and the trial's straps, and solved both nets with the
layout tool's static analysis, fed at the same bump points and with the
instance powers of the sign-off run. This analysis reads 1.2 to 1.3 times the
sign-off figure on the same grid, so it served to rank the trials only. The
scratch script that ran it is not part of the flow.

.. list-table:: Trial grids, worst drop by the layout tool's analysis
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - As signed off
     - 1.75%
     - 1.87%
   * - M5 pitch 2.7 um
     - 1.08%
     - 1.19%
   * - M5 pitch 2.7 um, width 0.216 um
     - 0.96%
     - 1.06%
   * - M5 pitch 1.8 um
     - 1.01%
     - 1.09%
   * - M7 pitch 5.4 um and M8 pitch 7.2 um, M5 as signed off
     - 1.34%
     - 1.42%
   * - M5 pitch 2.7 um, M8 pitch 7.2 um
     - 0.95%
     - 1.04%
   * - M5 pitch 2.7 um, M7 pitch 5.4 um
     - 0.91%
     - 1.03%
   * - M5 pitch 2.7 um, M7 pitch 5.4 um, M8 pitch 7.2 um (chosen)
     - 0.78%
     - 0.91%
   * - As chosen, M8 pitch 6.0 um at 1.0 um spacing
     - 0.75%
     - 0.85%

With M6, M7 or M8 and M9 made ideal in turn on the M5 trial, the bucket table's
drop fell from 7.6 mV to 2.6, 4.2 and 3.6 mV, so each of these layers carries a
share. Denser M5 straps over the memories alone, as stripes of the memories'
own grid, cut the core's M5 straps back to the memories' halos and left the row
above band buffer 1 without a via to M5, so that trial was dropped. M8 stays at
1.6 um spacing rather than the rule's 1.0 um for a small loss.

The new grid
------------

The top's straps now stand in ``flow/grid_top.tcl``, which the floorplan and
the grid stage both read, so that the pins on M5 and M7 keep between the
straps:

.. list-table:: Top supply straps, each a VDD and VSS pair
   :header-rows: 1

   * - Layer
     - Width
     - Before
     - Now
   * - M5
     - 0.12 um
     - every 5.4 um
     - every 2.7 um
   * - M6
     - 0.288 um
     - every 5.4 um
     - every 5.4 um
   * - M7
     - 0.544 um
     - every 10.8 um
     - every 5.4 um
   * - M8
     - 2.0 um
     - every 10.8 um
     - every 7.2 um
   * - M9
     - 2.0 um
     - every 10.8 um
     - every 10.8 um

M9 keeps its straps under the bumps' feed points, and M8 and M9 stay at the
kit's largest width, 2 um. Each memory now has three or more M5 pairs across
its supply bars and an M7 pair over it, every row ends within 2.7 um of a
strap, and twice as many M7 straps land on the tiles' M6 pins. The cut pitches
of the M6 to M7 and M8 to M9 vias are those of the signed-off grid.

.. list-table:: Supply via arrays in the routed DEF
   :header-rows: 1

   * - Vias
     - Signed-off layout
     - Run 2
   * - M4 to M5 (rail stacks and memory bars)
     - 34,267
     - 68,631
   * - M5 to M6
     - 4,214
     - 8,431
   * - M6 to M7, on the tiles' pins
     - 1,632
     - 3,264
   * - M6 to M7, elsewhere
     - 2,150
     - 4,250
   * - M7 to M8
     - 1,968
     - 5,796
   * - M8 to M9
     - 1,943
     - 2,886

Runs
----

**Run 1** took the new grid through the unchanged flow. The router left no
marker, and sign-off's checks gave::

    PASS  power        3 of 3 items passed, 415 s
    PASS  ir           2 of 2 items passed, 948 s
            drop/VDD: 0.68014 % (at most 1.5), 4.76 mV at u_curves.u_bucket.u_macro (138.1, 22.896)
            drop/VSS: 0.72314 % (at most 1.5), 5.06 mV at u_curves.u_bucket.u_macro (138.1, 22.512)

The layout flow ended with -51.9 ps at ``ctr_ready``. Repair at the tree
stage had rebuilt the gate ahead of ``ctr_ready`` and taken its reset input
from behind the reset fanout buffer, two buffers later (``top_cells.rst``).
Timed with the propagated clock on the routed wires, the path between the two
ports had -1.6 ps against +43.5 ps on the signed-off layout.

**Run 2** adds ``mend_reset_gate``, which puts the gate back on the port buffer
after each repair before routing. This is the committed flow. The router again
left no marker, and the global route report listed 57 gcell edges over their
adjusted capacity (90 on the signed-off layout). Sign-off's checks of the
layout, run in two parts, all passed::

    PASS  grid         7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.67929 % (at most 1.5), 4.75 mV at u_curves.u_bucket.u_macro (138.1, 22.896)
            drop/VSS: 0.72229 % (at most 1.5), 5.06 mV at u_curves.u_bucket.u_macro (138.1, 22.512)
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 4166 s
            note: the deck ran on 244 of the die's 1220 windows; --seed draws others
            note: 388222 markers lie in 15 rules that stock blocks break too, and are not judged

The markers that are not judged doubled from 187,290, nearly all in the rules
that hold a via to the width of its metal (V7.M8.AUX.2 from 74,020 to 212,394,
V4.M5.AUX.2 from 28,251 to 53,545, V6.M7.AUX.2 from 22,886 to 45,441), which
the grid's vias break as before, now with more vias.

.. list-table:: Before and after (sign-off, workload run at TT)
   :header-rows: 1

   * - Figure
     - Signed-off layout
     - Run 2
   * - Power
     - 117.4 mW
     - 116.7 mW
   * - Drop on VDD
     - 1.49% (10.45 mV)
     - 0.68% (4.75 mV)
   * - Drop on VSS
     - 1.49% (10.40 mV)
     - 0.72% (5.06 mV)
   * - Bucket table, VDD and VSS
     - 10.45, 10.40 mV
     - 4.75, 5.06 mV
   * - Worst cells, VDD and VSS
     - 6.51, 8.05 mV (pool channel)
     - 3.49, 4.07 mV (row ends west of band buffer 0)
   * - Worst tile, VDD and VSS
     - 4.58, 5.15 mV
     - 2.62, 3.31 mV (tile 6)
   * - Setup, worst (SS)
     - 0 ps at the head lockup latches
     - 0 ps at the head lockup latches
   * - Setup between registers (func, SS)
     - +20.1 ps
     - +22.2 ps
   * - ``rst_n`` to ``ctr_ready``, setup (SS) and hold (FF)
     - +43.7, +26.0 ps
     - +41.5, +28.0 ps
   * - Hold, worst (FF)
     - +10.0 ps
     - +9.6 ps
   * - Clock slew at the flops (TT), port skew (SS)
     - 43.8 ps, 27.1 ps
     - 46.2 ps, 24.6 ps
   * - Cells, wire length
     - 62,057, 770,921 um
     - 60,595, 756,094 um

The worst point of both rails is still the bucket table, now at 0.68% and 0.72%
of the rail against the top's share of 1.5%. That leaves 0.78% of the rail for
the growth of the RTL, more than the whole present drop.

Not run
-------

The DRC deck checked 244 of the die's 1,220 windows, as in the whole runs. The
other checks of a whole sign-off (``rtl``, ``equiv``, ``mutants``, ``levels``,
``placement``, ``macros``, ``antenna``, ``sdc`` and the rest) were not run on
these layouts, so the top is not signed off on them. Run 1 was judged by the
``power`` and ``ir`` checks alone. The grid was judged with the power of
today's RTL only, and the memories' power remains the Liberty figure plus
``macro_mw``. The trial analysis above is the layout tool's and stands outside
the flow.
