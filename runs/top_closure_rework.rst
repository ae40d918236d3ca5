Top closure after the curve unit's rework
=========================================

These runs take the top with the halving decoder, the reworked curve unit and
the denser supply grid from synthesis to a routed layout. Each run is
``make gds-top`` on the committed flow, from the stage whose inputs changed.
Synthesis gives 59,264 cells and 16,675 registers (``make synth-top``, 19 s),
against 43,502 and 12,700 before, and 59,947 cells once the store's gates take
the free clock (run 2 on). Flow figures are the layout tool's own
reads at SS with the functional constraints. Sign-off figures come from
``signoff run signoff/top.toml --only ...`` on the routed layout.

Run 1: a clock tree 126 levels deep
-----------------------------------

The clock tree stage ended with 3.05 ns of skew and the design 2.7 ns short::

    [INFO CTS-0017]     Max level of the clock tree: 126.
    [INFO CTS-0901]  Latency 564.9 - 3616.6 ps, skew 3051.7 ps, largest slew at a register 1233.8 ps
    [WARNING CTS-0915] 330 clock net(s) may not reach the rails within a pulse ...
      The worst is at u_curves.u_gate_raster.u_cell_copy27_gclk: slews of 8211 and 8203 ps
    8_cts: setup wns -2696.1 ps, tns -2229455.5 ps, hold wns -3058.0 ps

The shared store's 18 clock gates took their clock from the raster's gated
clock. The clock tree stage gives every gate a copy for each group of 16 nearby
registers, so each copy of the raster gate drove the copies of the store's
gates near it, up to 304 clock pins on one net that the tree builder left
unbuffered. Their enables already hold ``run``, so the store's gates now take
the free clock, and the tree has 7 levels, 54 ps of skew at the tree stage and
272 to 327 ps of latency. The RTL change is a clock connection only, and the
curve unit's unit test passes 24 of 24 cases.

Runs 2 and 3: global routing overflows at the band buffers
----------------------------------------------------------

Both runs failed at global routing, run 3 with the new supply grid::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
      up to 212% near (391.0, 66.1) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lay over the east band buffer. The curve unit grew by 40% and no
longer fitted west of the band buffers, which stood under tile 4 (x = 285 to
394 um). Placement put 2,962 of its cells east of them, next to the reorder,
and its wires to the rest of the unit crossed the four memories, whose
blockages leave only M6 and M7 above them. Cells in 12 um bins of the logic
strip, counted from the clock tree stage's DEF, show the split:

.. list-table:: Curve unit cells by x in the logic strip
   :header-rows: 1

   * - x (um)
     - Run 3
     - Run 5
   * - 264 to 276, west of the band buffers in run 3
     - 2,764
     - 2,765
   * - 288 to 324, the band buffers' place in run 3
     - 151
     - 4,868
   * - 408 to 444, east of the band buffers in run 3, under them in run 5
     - 2,962
     - 0

The band buffers now stand under the joint of tiles 5 and 6, and the pixel
pins under tiles 3 to 7, so the curve unit and the decoders keep one strip west
of the memories.

Run 4: routed, one port path short
----------------------------------

Run 4 placed 73,386 cells (61.6% of the core) and routed with no overflow.
Sign-off's timing checks on it::

    PASS  electrical   13 of 13 items passed, 786 s
    FAIL  slack        35 of 36 items passed, 787 s
            fail output_setup/func/SS: -0.003989 ns (at least 0), rst_n to ctr_ready

The path ran from ``rst_n``'s port buffer through the reset fanout buffer and
two inverters to the gate ahead of ``ctr_ready``. Repair had rebuilt the gate's
input with an inverter pair, and the step that puts the gate back onto the port
buffer followed buffers only. It now follows buffers and inverter pairs.

Run 5
-----

The mend put the gate back (``rst_n: remap48447 back on the port buffer``).
The flow's read of ``rst_n`` to ``ctr_ready`` rose from -55.3 to -15.4 ps; the
flow times port paths from another reference register than sign-off, and its
read of this path has been lower than sign-off's in every run.

.. list-table:: Flow figures by run (setup WNS and hold WNS)
   :header-rows: 1

   * - Run
     - Clock tree
     - Global route
     - Routed
   * - 1
     - -2696.1 ps, -3058.0 ps
     - failed
     -
   * - 2
     - -194.0 ps, +3.0 ps
     - failed, overflow
     -
   * - 3
     - -25.4 ps, +5.6 ps
     - failed, 212% at the band buffers
     -
   * - 4
     - -88.7 ps, +1.8 ps
     - -62.6 ps, +8.1 ps
     - -55.3 ps, +10.0 ps
   * - 5
     - -91.6 ps, +1.8 ps
     - -21.1 ps, +8.1 ps
     - -15.4 ps, +10.0 ps
