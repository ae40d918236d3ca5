First synthesis
===============

This run is the first synthesis of both levels at full size, with the tile as a
black box at the top. Its purpose is to count cells by unit against the plan's
estimates, give the first slow-corner slack, and prove the tile netlist equal to
its RTL. You can repeat it from the project root::

    make synth-tile
    make equiv-tile
    make synth-top

Synthesis uses the SS libraries of RVT, LVT and SLVT at 0.63 V and 100 C, the
functional-mode constraints, and the corner study's extra derate. The slack
below is the synthesis estimate of the layout (wires, port buffers, a clock with
zero latency), not a timing of a placed design.

Tile
----

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit in the plan
     - Estimate
     - Instance
     - Cells
     - Registers
   * - Step input and two coverage units
     - 6,000
     - ``g_lane[0].u_coverage``, ``g_lane[1].u_coverage``
     - 3,753
     - 1,128
   * - Pixel accumulators
     - 11,000
     - ``u_accumulators``
     - 10,407
     - 2,625
   * - Row finisher
     - 3,500
     - ``u_finisher``, ``u_carry``
     - 3,948
     - 733
   * - Feedthroughs
     - 1,500
     - ``u_step_input``
     - 509
     - 428
   * - Port inverters and ties
     -
     - top level
     - 745
     - 0
   * - Total
     - 22,000
     -
     - 19,362
     - 4,914

The tile has 3,259 um2 of cells, against the plan's 3,000 um2. SLVT cells are
11.5% of the total, against the limit of 28%. The 16 clock gates came out as a
DLLx1 latch and an AND gate each, because the clock gate wrapper is written as a
latch. No ICG cell was used. The wrapper must instantiate ICGx1_ASAP7_75t_R for
the tree builder and the gating checks to see a clock gate.

The synthesis estimate misses the 1000 ps clock by 76 ps. Every failing path
starts at ``west_cfg_hop`` and ends at ``gain_shadow``. The tile may spend 130
ps between a west pin and a register, and the decode of the hop count, the write
enable of the eight shadow bits and the port buffer take 158 ps. The fix belongs
in the RTL, which should register the configuration chain at the west edge, as
it does the lanes, and decode the registered hop count. Without these paths the
worst slack is +8 ps, on the accumulator bank write
(``u_accumulators/read_select[9]`` to ``g_column[4].area1[23]``). The east
outputs, which leave straight from registers, have 44 ps of slack against their
250 ps.

.. list-table:: Decisions made in this run (same tile RTL)
   :header-rows: 1

   * - Run
     - Cells
     - Worst slack
     - Latest path
   * - RVT and LVT, clock latency estimated
     - 20,008
     - -62 ps
     - ``u_finisher/row_valid[0]`` to ``pix_data[3]``
   * - RVT and LVT, zero clock latency
     - 20,052
     - -111 ps
     - ``west_cfg_hop[1]`` to ``u_finisher/gain_shadow[1]``
   * - RVT, LVT and SLVT, zero clock latency
     - 19,362
     - -76 ps
     - ``west_cfg_hop[2]`` to ``u_finisher/gain_shadow[1]``

With an estimated clock latency, synthesis counted the port delays from the
clock source. It charged 157 ps of tree to every output, so the row output
failed, and credited the same to every input, which hid the configuration path.
The script now sets the clock latency to zero, because the constraints count
every budget from the mean arrival at the registers. Allowing SLVT then gained
35 ps and 690 cells.

The tile netlist is equal to its RTL, with ``scan_en`` held at 0 and the scan
outputs removed. The check ended with exit code 0 and a checked certificate,
with registers matched freely rather than one to one. It compared 691 outputs
over 4,930 registers on each side and took about 10 s on 4 threads. A stricter
job that pairs registers one to one ended with exit 2 (no answer), because some
registers found no partner by name (the first it named was ``east_carry[0]``).
That cause was not pursued.

Top
---

``rtl/files.f`` did not yet list eight modules that the top instantiates
(``ras_curve_insert``, ``ras_raster_sequencer``, ``ras_fd_engine`` and others),
so this run read every file in ``rtl/`` (``make synth-top TOP_RTL="$(ls
rtl/*.sv)"``).

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit in the plan
     - Estimate
     - Instance
     - Cells
     - Registers
   * - Packet decoder
     - 1,500
     - ``u_packet``
     - 659
     - 262
   * - Contour decoder
     - 3,000
     - ``u_decoder``
     - 7,340
     - 1,387
   * - Curve lists
     - 4,500
     - ``u_curves`` without the engines
     - 11,683
     - 2,046
   * - Forward-difference engines (2)
     - 7,000
     - ``u_curves.u_engine0``, ``u_curves.u_engine1``
     - 24,829
     - 6,312
   * - Reorder
     - 4,000
     - ``u_reorder``
     - 2,226
     - 1,057
   * - Passing bus, reset, status
     - 1,500
     - top level, ``u_status``
     - 2,633
     - 535
   * - Total
     - 21,500
     -
     - 49,370
     - 11,599

Buffers and inverters are 13,176 of these cells. The macros are six
fakeram_256x128, one fakeram7_256x32 and eight ``ras_tile`` instances.

The clock is far out of reach. The estimate misses it by 1891 ps, and synthesis
then aims only at what it can reach. The latest path runs from
``u_curves/u_engine0/u_scout/busy_q`` to ``u_curves/u_free0/free_count[8]``,
through a chain of about fourteen full adders. It counts the free entries of a
pool bitmap in one cycle. Because one path misses by nearly 2 ns, synthesis
stops sizing for the clock everywhere else, so the other failing paths of this
run do not count yet. Among them are ``rst_n`` to ``ctr_ready`` (-324 ps, with
``rst_n`` driving 40 loads besides the AND) and ``u_reorder/queue_read`` to
``pix_data`` (-319 ps, through a net of 225 loads). The engines, at 12,400 cells
each, are three and a half times their estimate together, and the contour
decoder more than twice its own.

The log lines behind these figures are kept with the tool notes in
``tools/logs/synth_first.txt``.

Not checked
-----------

- The top netlist was not checked for equivalence.
- Hold is not timed by synthesis, and no layout has been run on these netlists.
- The sign-off command's early run on the synthesized netlists was not part of
  this run.
- The top cell counts rest on a clock that synthesis could not reach, so they will
  move once the free-count and engine paths are pipelined.
