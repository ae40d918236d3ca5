Flat timing across the tiles
============================

Sign-off times the top with the tile's Liberty view, so it never sees a path
inside a tile and never times a path from one tile into the next with both
ends in their real netlists. The flat run closes that gap. It links the top
with all eight tiles as their routed netlists, annotates each tile instance
with the tile's parasitics and the top with its own, reads the top's
constraints, and judges every class of path that crosses a tile edge. You run
it with ``make flat-timing``. It needs no other target and takes about 80
seconds.

The run has four sessions: the functional and the shift mode, each at the
slow and the fast corner. Each session reads the kit's cells of its corner and
the memories' views, and sets the mode and the corner for the constraints, so
that ``scan_en`` gets its case analysis and the slow corner gets the droop
derate. Setup is judged at the slow corner, hold at both. A class passes when
it has paths and its worst slack is not negative. A missing netlist,
parasitics file, library or constraints file fails the session, and so does a
loaded net that the parasitics do not cover. Each session prints a table of
hops for every class, then its checks and ``N passed, N failed``, and the make
target ends with the sum over the four.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Taken from
   * - Tile netlist
     - ``build/tile/final.v``
   * - Tile parasitics
     - sign-off's extraction of the corner (``build/signoff/tile/parasitics/SS.spef``, ``FF.spef``) where it is newer than the netlist, else ``build/tile/final.spef``
   * - Top netlist
     - ``build/top/final.v``, else the latest top stage
   * - Top parasitics
     - sign-off's extraction of the corner where it is newer than the netlist, else ``build/top/final.spef``, else an estimate from the stage's placement (marked as an estimate)
   * - Constraints
     - ``constraints/top_func.sdc``, ``constraints/top_shift.sdc``

The layout flow's own tile extraction leaves the loads of 960 nets without a
resistive path to their driver, which sign-off's extraction does not, so you
should run sign-off of the tile before you rely on the flat figures.

Classes
-------

A class is found by the tile pins that its paths cross. The tile-to-tile
classes have seven hops each, from tile k's east pins into tile k+1.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins crossed
     - Paths
   * - carry
     - ``east_carry``
     - 224
   * - lanes
     - ``east_lane_*``
     - 1,022
   * - row end and apply
     - ``east_row_end``, ``east_row_apply``
     - 14
   * - passing bus
     - ``east_cmap_*``
     - 1,799
   * - configuration chain
     - ``east_cfg_*``
     - 91
   * - scan hops (lockup latch to the next tile's first scan flop)
     - ``east_scan``
     - 28
   * - top into tile 0 (entry registers)
     - tile 0's ``west_*``
     - 422
   * - tile 7 into top (exit registers)
     - tile 7's ``east_*``
     - 261
   * - rows into top
     - every tile's ``pix_*``
     - 2,248
   * - hold and reset
     - every tile's ``hold`` and ``rst_n``
     - 4,688
   * - whole design
     - every path that starts at a register or memory and does not end at a port
     -

Port paths are printed as a note and not judged. The constraints refer port
delays to the register nearest the mean clock arrival, which in the flat run is
taken over the tiles' flops as well, so sign-off's run of the top, which sees
only the top's registers, is the one that judges them.

The slow functional session also writes the late rising clock arrival of every
tile flop to ``build/checks/flat/clock_arrival_all.txt``. The skew target of
``scripts/check_targets.py`` reads that file where it exists, and takes the
spread over all flops of all eight tiles. Where the top has no clock tree
the file is not written, so an ideal clock can never pass the target.

Results
-------

The first run took the placed top, with estimated wires and ideal clocks,
because it has no tree. The second took the routed top with the flow's
extraction, since sign-off of the top had not yet run. Both passed every
check, 70 of 70. On the routed top, shift-mode hold equals functional hold in
every class, and shift-mode setup has over 4.7 ns of slack everywhere.

.. list-table:: Worst slack in ps, placed top (estimate) and routed top
   :header-rows: 1

   * - Class
     - Setup SS, placed
     - Setup SS, routed
     - Hold SS, placed
     - Hold SS, routed
     - Hold FF, placed
     - Hold FF, routed
   * - carry
     - 354.4
     - 308.7
     - 129.7
     - 79.8
     - 62.1
     - 35.0
   * - lanes
     - 715.6
     - 676.1
     - 97.1
     - 52.2
     - 51.0
     - 22.3
   * - row end and apply
     - 797.1
     - 754.2
     - 107.1
     - 64.6
     - 60.9
     - 32.6
   * - passing bus
     - 734.2
     - 690.1
     - 87.2
     - 43.1
     - 46.8
     - 18.4
   * - configuration chain
     - 725.1
     - 686.2
     - 100.6
     - 56.9
     - 52.3
     - 25.8
   * - scan hops
     - 275.2
     - 223.6
     - 608.4
     - 573.9
     - 550.4
     - 527.6
   * - top into tile 0
     - 275.8
     - 263.7
     - 108.9
     - 46.3
     - 50.4
     - 1.6
   * - tile 7 into top
     - 260.4
     - 207.1
     - 66.1
     - 95.6
     - 36.4
     - 52.4
   * - rows into top
     - 141.3
     - 144.4
     - 150.9
     - 141.8
     - 78.9
     - 90.2
   * - hold and reset
     - 223.9
     - 397.1
     - 178.5
     - 79.6
     - 90.4
     - 16.9
   * - whole design
     - 38.1
     - 12.5
     - 26.7
     - 19.8
     - 8.9
     - 1.6
   * - ports (not judged)
     - 48.4
     - 2.4
     - 29.4
     - -5.3
     - 6.8
     - -12.1

The carry is the longest tile-to-tile path and keeps 309 ps at SS. In every
tile-to-tile class the hop from tile 3 to tile 4 has the least setup slack,
13 to 15 ps below the best hop, and it shares the least hold slack with the hop
from tile 1 to tile 2. Hold into a tile from a top register is the tight case,
because the tile's flops are clocked after the top's. The worst is a
configuration chain bit into tile 0 at FF, whose capturing flop is clocked
68 ps after the launching one::

    182.5 ^ u_curves.u_settings.cfg_hop[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    264.1 v u_tile0/u_step_input.cfg_hop[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
    250.7 ^ u_tile0/u_step_input.cfg_hop[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      1.6   slack (MET)

Hold at the pixel outputs is 12.1 ps short at FF in the flat run (``pix_data``
from the reorder's output register), with the reference register taken over
all flops. Sign-off of the top judges these ports with its own reference.

The tile flops' clock arrivals spread over 26.6 ps (379.2 ps in tile 7 to
405.9 ps in tile 2), against the limit of 100 ps. Before this run the skew
target was not measurable.

Runs that must fail
-------------------

Three runs checked that a bad input fails the check.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``FLAT_TILE_SPEF=build/tile/missing.spef``
     - every session stops at the input check, 0 passed, 4 failed, make fails
   * - functional clock at 650 ps (``FLAT_SDC_DIR`` with a changed copy of the constraints)
     - carry -41.3 ps, top into tile 0 -86.3 ps, rows into top -205.6 ps, whole design -337.5 ps, 66 passed, 4 failed
   * - placed tile netlist with the routed tile's parasitics (one session)
     - 1,544 loaded drivers without parasitics, and 10 classes fail, 13 passed, 10 failed

Not checked
-----------

The top's parasitics are the layout flow's extraction. Sign-off's own
extraction of the top will take their place once sign-off of the top has run,
and the figures must then be read again. The memories have typical views only,
so whole-design paths through them are estimates. The typical corner is not
run, and coupling capacitance is counted to ground.

Final routed top
----------------

``make flat-timing`` on the routed top of ``top_route_first.rst``, with the
parasitics that the whole sign-off runs of both levels extracted (SS and FF
SPEF of each), gave 70 passed and 0 failed. The whole design, between
registers, has +24.7 ps of setup at SS and +9.2 ps of hold at FF. Tile 0's
inputs from the top hold by +17.6 ps at FF, the passing bus by +18.7 ps and
the carry by +35.2 ps. Skew over the 39,312 flops of the eight tiles is
22.0 ps (latest 401.5 ps in tile 0, earliest 379.5 ps in tile 7).

Top after the curve unit's rework
---------------------------------

``make flat-timing`` on the routed top of ``top_closure_rework.rst`` (run 5)
and the unchanged tile, with the SS and FF parasitics of both levels' whole
sign-off runs, gave 70 passed and 0 failed in 58 s::

    func_slow: 23 passed, 0 failed
    shift_slow: 23 passed, 0 failed
    func_fast: 12 passed, 0 failed
    shift_fast: 12 passed, 0 failed
    70 passed, 0 failed

The whole design, between registers, has +21.3 ps of setup at SS and +9.2 ps
of hold at FF. At FF, tile 0's inputs from the top hold by +15.8 ps, the
passing bus by +12.6 ps and the carry by +29.0 ps. Port paths read -20.3 ps of
setup at SS and -4.1 ps of hold at FF here, because this run counts the port
budgets from the mean arrival over the tiles' flops as well. Sign-off judges
those paths from the top's own registers and passes them. Skew over the tile
flops is read by ``make check-targets`` (``own_checks.rst``).

Top after the late write-back fix
---------------------------------

``make flat-timing`` on the layouts of commit e0461b7, in the fresh clone of
the release run (``release.rst``) and with the SS and FF parasitics of both
levels' whole sign-off runs, gave 70 passed and 0 failed in about a minute::

    PASS setup, whole design: worst 10.7 ps between registers, 0 endpoints failing
    PASS hold, whole design: worst 9.2 ps between registers, 0 endpoints failing
    70 passed, 0 failed

Setup between registers fell from +21.3 ps to +10.7 ps at SS, and hold stays
at +9.2 ps at FF. The port paths read -17.7 ps of setup at SS and -7.9 ps of
hold at FF here, for the reason given in the section before, and sign-off
passes them. Skew over the 39,312 tile flops is 19.8 ps
(``own_checks.rst``).

Release 1.1
-----------

``make flat-timing`` on the layouts of commit ed11f19 (the paired engines' top,
the tile of release 1.0.1), in the fresh clone of the release run
(``release.rst``, section Release 1.1) and with the SS and FF parasitics of
both levels' whole sign-off runs, gave 70 passed and 0 failed::

    PASS setup, whole design: worst 19.4 ps between registers, 0 endpoints failing
    PASS hold, whole design: worst 24.6 ps between registers, 0 endpoints failing
    PASS hold, whole design: worst 9.2 ps between registers, 0 endpoints failing
    70 passed, 0 failed

The first two lines come from the functional session at SS and the third from
the functional session at FF. Setup between registers is +19.4 ps at SS (+10.7 ps
at release 1.0.1) and hold +9.2 ps at FF. The port paths read -14.5 ps of setup
at SS and -9.9 ps of hold at FF here, for the reason given in section Classes,
and sign-off passes them (its worst port path, ``rst_n`` to ``ctr_ready``,
has +43.7 ps of setup at SS and +26.3 ps of hold at FF). Skew over the 39,312 tile flops is
24.7 ps (``make check-targets`` in the same run).
