Hand-off views
==============

``make handoff`` at commit f36ab4c wrote the views of both levels from the
signed-off layouts (``top_signoff.rst``, ``tile_signoff.rst``) and read each
one back in a fresh session. Every route stage and the GDS of both levels were
unchanged, so the run built only the views. It took 1 min 30 s from an empty
``build/handoff``, about 50 s for the views and 40 s for the read-back, and
about 65 s when the views were already built.

Before this run the hand-off folder held the constraint files as committed,
which source the sign-off tool's helper and pick the port budgets' reference
register only when a layout is loaded, the top's GDS with empty SRAM cells, and
abstracts with obstructions on the threshold-voltage layers and a blanket over
the top's M9 supply pins.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - How it is written
     - Read-back
   * - GDS
     - The routed GDS of the level. At the top each empty SRAM cell takes the
       outline, pins and labels of its LEF, since the kit has no SRAM layout.
     - ``scripts/check_gds.py``: tile 186 cells placed 330,154 times, shapes on
       38 layers; top 293 cells placed 4,617,463 times, shapes on 49 layers;
       every cell has geometry
   * - LEF
     - The abstract with the routing layers blocked, without the
       threshold-voltage layers and, at the top, with M9 blocked around its
       111 supply straps (334 rectangles) instead of under a blanket
     - Probe below, pins by edge and layer as in the table
   * - Liberty
     - The routed views of each corner, one corner loaded in each session,
       from the functional constraints without driving cells (unchanged)
     - Probe below, at SS, TT and FF
   * - Netlist
     - From the final database, with and without taps and fill
     - Linked with the constraints below
   * - SPEF
     - The flow's extraction, one file for each corner
     - Read with the constraints below
   * - SDC
     - One session for each mode and corner, which reads the extracted wires,
       then the sign-off constraints, and writes them resolved
     - Read alone with the netlist and SPEF of the corner, 12 sessions

The abstracts' pins, counted by the probe:

.. list-table::
   :header-rows: 1

   * - Level
     - West
     - East
     - South
     - Supply
   * - tile (66.096 x 91.530 um)
     - 181 on M4, 257 on M6
     - 181 on M4, 257 on M6
     - 128 on M3, 133 on M5
     - 2 on M6
   * - top (601.344 x 190.890 um)
     - 133 on M4, 257 on M6
     - 257 on M6
     - 159 on M5, 128 on M7
     - 2 on M9

Every ``cmap_out_data`` bit of the top's abstract lies at the height of the same
``cmap_in_data`` bit, both on M6.

Probe around the abstract
-------------------------

``flow/handoff_probe.tcl`` reads the kit's cells of one corner, the level's LEF
and its Liberty view of that corner, and links a netlist with the block between
launch and capture flops. It fails when the LEF and the Liberty view differ in
their pins, when a pin lies away from the edge, and when no path passes a
probed pin::

    path through u_block/cmap_in_data[0]: setup slack 1037.1 ps at slow
    path through u_block/ctr_data[0]: setup slack 971.0 ps at slow
    path through u_block/cmap_out_data[0]: setup slack 500.5 ps at slow
    path through u_block/pix_data[0]: setup slack 462.6 ps at slow

It also reads the insertion delay at ``clk`` from the view, the earliest and
latest rising edge at a 20 ps clock slew:

.. list-table:: Insertion delay in the Liberty views (changes with the final layout)
   :header-rows: 1

   * - Corner
     - Tile
     - Top
   * - SS
     - 148.3 and 176.5 ps
     - 276.2 and 363.4 ps
   * - TT
     - 110.9 and 133.0 ps
     - 214.8 and 287.2 ps
   * - FF
     - 89.0 and 108.0 ps
     - 180.5 and 245.0 ps

The top's sign-off report of this layout gives the mean clock arrival at its
registers as 355.4 ps at SS, 267.8 ps at TT and 221.0 ps at FF, a clock skew of
59.3 ps, every port register within 27.1 ps of the mean, and a passing-bus
latency of 10 cycles at least and at most. The tile's report
gives 2.7 mV of IR drop for its 0.38%.

Constraints read alone
----------------------

``flow/handoff_sdc_check.tcl`` refuses a file with a ``source`` line, a path
under ``/opt``, a variable or an ``expr``, then reads it alone with the hand-off
netlist and SPEF of its corner (and the tile's hand-off views at the top), and
fails unless the timer's setup check is clean. All 12 sessions passed:

.. list-table:: Worst slack in the layout tool's timer, ps
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile, func
     - +15.0
     - +9.8
     - +8.1
     - +6.7
   * - tile, shift
     - +1,455.0
     - +9.8
     - +8.1
     - +6.7
   * - top, func
     - -7.4
     - +1.0
     - -1.1
     - -1.6
   * - top, shift
     - +288.6
     - +1.0
     - -1.1
     - -1.6

Every negative figure at the top is the one path between two ports, ``rst_n``
to ``ctr_ready``. Both its ends count from the reference register's clock pin.
The layout tool takes that register's late arrival for the input and its early
arrival for the output, some 51 ps apart at SS (380.6 and 329.7 ps), and
removes no common-path pessimism between them::

             23.2    0.3  380.6 ^ u_curves.u_engine0.u_inverse.shift_q[5][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             12.8    0.7  907.1 v ctr_ready (out)
             20.2    0.3 1329.7 ^ u_curves.u_engine0.u_inverse.shift_q[5][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           -7.4   slack (VIOLATED)

The same script, run once by hand in OpenSTA (``openroad -exit
flow/handoff_sdc_check.tcl``, the top's functional files at SS and FF), takes
the late arrival on both sides, as sign-off does, and reproduces sign-off's
figures:

.. list-table:: Top, functional mode, ps
   :header-rows: 1

   * - Figure
     - Layout tool
     - OpenSTA
     - Sign-off
   * - Worst setup, SS
     - -7.4
     - 0.0 (head lockup latches)
     - 0 (head lockup latches)
   * - ``rst_n`` to ``ctr_ready``, setup SS
     - -7.4
     - +43.5
     - +43.7
   * - Worst hold, FF
     - -1.6
     - +10.0
     - +10.0
   * - ``rst_n`` to ``ctr_ready``, hold FF
     - -1.6
     - +26.1
     - +26.0

The reference register itself differs from sign-off's
(``u_curves.u_engine0.carry_q[4][38]`` at SS), because the mean arrival is
taken on the flow's extraction rather than sign-off's. The difference in slack
is under 0.2 ps. On the flow's extraction the tile's figures differ from its
sign-off (+14.3 ps setup, +7.2 ps hold) by under 1 ps.

Scan chains
-----------

The integration notes give the chains as traced and shifted in the routed
netlists of this layout (``make scan-top``, 22 minutes, 1,307 s of it in the
simulator)::

    PASS trace chain 0: 9828 flops from scan_in[0] to scan_out[0], not inverting
    PASS trace chain 1: 9836 flops from scan_in[1] to scan_out[1], not inverting
    PASS trace chain 4: 3171 flops from scan_in[4] to scan_out[4], inverting
    PASS every scan flop on a chain: 52012 scan flops, 0 off the chains
    PASS shift chain 3: 9964 bits out after 9836 cycles, true, 0 wrong
    PASS shift chain 7: 16629 bits out after 3171 cycles, inverted, 0 wrong
    19 passed, 0 failed

Chains 2 and 3 match chains 0 and 1, and chains 5 to 7 match chain 4.

Final layout after the curve unit's rework
------------------------------------------

``make handoff`` ran again on the layouts of commit fb5ae22 (the top of
``top_closure_rework.rst``, run 5, and the unchanged tile), from the built
layouts in 1 min 41 s. Every view was written and read back. The GDS check
found geometry in every one of 186 cells of the tile and 287 of the top. The
top's abstract keeps its 936 pins on the same edges and layers. The probe paths
through the top's pins have setup slack of 335.1 ps (``pix_data[0]``) and more
at SS, and the top's timing view gives a clock insertion of 298.2 to 362.9 ps
at SS, 231.0 to 287.3 ps at TT and 193.7 to 247.8 ps at FF at 20 ps slew. In all 12
constraint sessions the setup check is clean (every register clocked, every
endpoint and input constrained). The top's functional session at SS reads the
known port path short::

      read-back: top func constraints at slow
      worst setup slack -13.9 ps, worst hold slack 11.9 ps, setup tns -13.9 ps
      rst_n to ctr_ready, setup: slack -13.9 ps

As before, the layout tool's timer counts this path from another reference
register than sign-off, which passes it (``top_signoff.rst``). The same path
reads +24.7 ps at TT and +44.2 ps at FF, with hold +3.9 and +0.2 ps.

Layout after the late write-back fix
------------------------------------

``make handoff image`` ran on the layouts of commit e0461b7 (the curve unit's
late write-back fix and the registered gather gate reset, ``late_write_back.rst``
and ``top_reset_gate.rst``, tile unchanged), built from a clean build folder on
a new machine. With the layouts built it took 1 min 40 s. Every view was
written and read back. The GDS check found geometry in every one of 186 cells
of the tile (placed 330,154 times) and 293 of the top (placed 4,930,833 times).
Both abstracts keep their pins on the same edges and layers as in the table
above. The probe gives at SS::

    path through u_block/cmap_in_data[0]: setup slack 1000.3 ps at slow
    path through u_block/ctr_data[0]: setup slack 970.4 ps at slow
    path through u_block/cmap_out_data[0]: setup slack 484.1 ps at slow
    path through u_block/pix_data[0]: setup slack 374.2 ps at slow

.. list-table:: Insertion delay in the Liberty views of this layout, at 20 ps clock slew
   :header-rows: 1

   * - Corner
     - Tile
     - Top
   * - SS
     - 148.3 and 176.5 ps
     - 280.6 and 360.2 ps
   * - TT
     - 110.9 and 133.0 ps
     - 219.3 and 288.8 ps
   * - FF
     - 89.0 and 108.0 ps
     - 185.6 and 249.6 ps

In all 12 constraint sessions the setup check is clean. The tile's figures are
those of the earlier table. The top's functional session reads the known port
path from ``rst_n`` to ``ctr_ready`` at -16.9 ps of setup at SS and -0.3 ps of
hold at FF, for the reason given above. Sign-off passes it. The worst hold
figure of every top session (+5.5, +2.5 and -0.3 ps at SS, TT and FF) is on that
path, and the worst setup at TT and FF is the 0 ps of the head lockup latches,
which borrow. The picture of the merged
GDS in the README (``doc/images/top_gds.png``) was drawn from this top's
hand-off GDS by ``make image``.

Runs that must fail
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the top's routed GDS before hand-off (``build/top/final.gds``)
     - ``empty cell fakeram7_256x32``, ``empty cell fakeram_256x128``, exit 1
   * - the tile's committed ``tile_func.sdc`` as hand-off SDC
     - ``FAIL unresolved line: source [file join [file dirname [info script]] clock.sdc]``, exit 1
   * - hand-off SDC without the input delay of ``west_carry[3]``
     - ``There is 1 input port missing set_input_delay``, ``FAIL the timer's setup check is not clean``, exit 1
   * - an empty tile LEF
     - ``missing or empty view``, exit 1
   * - tile LEF without ``west_carry[3]``
     - ``FAIL pins differ: abstract only , timing view only {west_carry[3]}``, exit 1

Not checked
-----------

The SPEF is the flow's extraction, not sign-off's, which is not a make
target. The three corner files are one extraction, because the kit has one set
of extraction rules. The SRAMs' timing in every view rests on their typical
models, and their GDS cells are abstracts. The GDS was read and counted but
not run through DRC or LVS here. The OpenSTA read-back is not part of
``make handoff``, and it was run for the top's functional files at SS and FF
only.

Release 1.0.1
-------------

``make handoff image`` ran again in the fresh clone of commit 9ca8da8 after
its ``make signoff`` (``release.rst``), on the same layouts as above (equal
DEF files), and took 2 min 41 s. Every view was written and read back, and the
GDS check again found geometry in every one of 186 tile cells and 293 top
cells. The probe and SDC logs of the read-back equal those above line for line
once run times are left out, so the figures of this record and of the
integration notes stand for release 1.0.1.

Release 1.1
-----------

``make handoff image`` ran in the fresh clone of commit ed11f19 after its
``make signoff`` and both runs with the release bars (``release.rst``, section
Release 1.1), and took 2 min 35 s with the layouts built. Every view was written
and read back (``read-back: every view read back``). The tile's layout is that
of release 1.0.1, and its probe, insertion and constraint figures equal those
above. The GDS check found geometry in every one of 186 cells of the tile
(placed 330,154 times) and 298 of the top (placed 5,149,520 times). The top's
abstract keeps its 936 pins on the same edges and layers. The probe gives at
SS::

    path through u_block/cmap_in_data[0]: setup slack 977.8 ps at slow
    path through u_block/ctr_data[0]: setup slack 953.6 ps at slow
    path through u_block/cmap_out_data[0]: setup slack 436.2 ps at slow
    path through u_block/pix_data[0]: setup slack 403.2 ps at slow

.. list-table:: Insertion delay in the top's Liberty views of release 1.1, at 20 ps clock slew
   :header-rows: 1

   * - Corner
     - Top
   * - SS
     - 308.9 and 390.2 ps
   * - TT
     - 242.8 and 308.1 ps
   * - FF
     - 205.3 and 267.1 ps

In all 12 constraint sessions the setup check is clean (every register
clocked, every endpoint and input constrained). The top's functional session at
SS reads the known port path short::

      read-back: top func constraints at slow
      worst setup slack -14.3 ps, worst hold slack -5.1 ps, setup tns -14.3 ps
      rst_n to ctr_ready, setup: slack -14.3 ps
      rst_n to ctr_ready, hold: slack -5.1 ps

The same path reads +26.6 ps of setup at TT and +46.8 ps at FF, and its hold
reads -6.4 ps at TT and -7.3 ps at FF; it is the worst hold figure of every top
session. The worst setup at TT and FF is the 0 ps of the head lockup latches,
which borrow. As before, the layout tool's timer counts the path from the
reference register's late arrival for the input and its early arrival for the
output; sign-off passes it with +43.7 ps of setup at SS and +26.3 ps of hold
at FF. The picture made by ``make image`` from this hand-off GDS has the same
pixels as ``doc/images/top_gds.png`` (its decoded image data compared equal).

Corrections after release 1.1
-----------------------------

``make handoff image`` ran on the build of commit 4489e8d after both levels'
whole sign-off (``release.rst``, section Corrections after release 1.1). Every
view was written and read back (``read-back: every view read back``). The GDS
check found geometry in every one of 187 cells of the tile (placed 325,906
times) and 301 of the top (placed 5,028,506 times). The top's abstract keeps
its 936 pins, 934 of them signal pins, on the same edges and layers. The
probes give at SS::

    path through u_block/west_cmap_data[0]: setup slack 1006.0 ps at slow     (tile)
    path through u_block/west_carry[0]: setup slack 588.6 ps at slow          (tile)
    path through u_block/cmap_in_data[0]: setup slack 1004.3 ps at slow       (top)
    path through u_block/ctr_data[0]: setup slack 984.2 ps at slow            (top)
    path through u_block/cmap_out_data[0]: setup slack 483.3 ps at slow       (top)
    path through u_block/pix_data[0]: setup slack 398.0 ps at slow            (top)

.. list-table:: Insertion delay in the Liberty views of commit 4489e8d, at 20 ps clock slew
   :header-rows: 1

   * - Corner
     - Tile
     - Top
   * - SS
     - 145.8 and 171.5 ps
     - 295.6 and 364.0 ps
   * - TT
     - 109.8 and 129.3 ps
     - 229.7 and 292.3 ps
   * - FF
     - 87.5 and 105.3 ps
     - 192.2 and 253.1 ps

In all 12 constraint sessions the setup check is clean. The tile's worst
setup slack is +2.5 ps (functional, SS) and its worst hold slack +5.5 ps. The
top's functional session at SS reads the known port path short::

      read-back: top func constraints at slow
      worst setup slack -6.9 ps, worst hold slack 2.9 ps, setup tns -6.9 ps
      rst_n to ctr_ready, setup: slack -6.9 ps
      rst_n to ctr_ready, hold: slack 2.9 ps

The same path reads +30.4 ps of setup at TT and +49.8 ps at FF, and its hold
reads -2.3 ps at TT and -4.1 ps at FF, the worst hold figures of the top's
sessions. The layout tool's timer counts the path as before, and sign-off
passes it with +43.4 ps of setup at SS and +26.4 ps of hold at FF
(``release.rst``). The picture made by ``make image`` from this
hand-off GDS replaces ``doc/images/top_gds.png``, since the routing changed.
