Testbench survivors
===================

The last whole sign-off runs of both levels left three tile mutants alive and
ten top branches uncovered. This record gives, for each, the test that now sees
it or the reason no port-level test can. Every mutant below was made by hand in
a scratch copy of the RTL outside the repository, and the design was not
changed. The run count stays at twelve, and the stimulus of every timed window
is unchanged.

You can repeat the checks from the project root::

    make cases
    make bench
    signoff run signoff/tile.toml --only bench,coverage -j 4 --out build/probe_tb_tile
    signoff run signoff/top.toml --only bench,coverage -j 4 --out build/probe_tb_top

A scratch mutant is run by pointing the bench at a copied file list, for example
``BENCH_WORK=build/scratch/m1/bench RTL_LIST=build/scratch/m1/files.f
scripts/bench.sh``.

Gated clock from the inverted clock
-----------------------------------

The tile mutant inverts the clock at the cell of one accumulator bank gate
(``u_accumulators.g_bank[0].g_copy[0].u_bank_gate``). In zero-delay simulation
the gated clock then rises on the falling edge of ``clk``. The bank flops take
the same values half a cycle early, so every pixel stays right and the mutant
survived.

A check bound to every instance of the clock gate cell killed it: it failed
the run if a gated clock rose while ``clk`` was low, and with the bank gate of
copy 0 clocked from ``!clk`` in a scratch copy of ``ras_tile_accumulators.sv``
every run failed in its first cycle:

.. code-block:: text

   workload   FAIL     0.0 s
       ERROR cycle 1: ras_tb.dut.u_tile0.u_accumulators.g_bank[0].g_copy[0].u_bank_gate.u_cell.u_gate_check: gated clock rose with clk low

The sign-off's design check then failed the tile, because the bind reaches
inside the design, which the testbench must not do:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 47 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/ras_tb.sv:782 bind ICGx1_ASAP7_75t_R

The bind was removed, so the mutant survives again and stays listed. From the
ports it cannot be seen in zero-delay simulation: the bank flops take their
values half a cycle early, and the banks are read only in later cycles. The
layout's timing analysis would see the gate on the inverted clock as
half-cycle paths, and the netlist is proved equal to the RTL, but neither is a
test of the RTL, so the weakness is listed as open.

Saturated coverage of 257
-------------------------

The mutant changes the saturated coverage in the finisher from 256 to 257. A
coverage above 256 is reachable, because overlapping shapes give a winding of
two (the hole drawn twice in ``edges``, and random shapes). The mutant that
never saturates is killed by five runs (``ahead``, ``contract``, ``edges``,
``order`` and ``random``), so saturated pixels are reached and checked.

Nothing downstream clamps again, but the dose hides the difference. The dose is
bits 15 to 8 of the coverage times the gain, and for any 8-bit gain g,
257 g = 256 g + g with g < 256, so both values give a dose of exactly g. The
coverage register feeds nothing else. It differs only in the register itself,
which is seen through the scan chains once they are inserted, and not at any
port in functional mode. The mutant is equivalent at the ports. With it in a
scratch copy, all twelve runs pass.

Reset of the row end delay
--------------------------

The mutant removes the reset of ``row_end_delay``, the five-stage delay of the
row end in the tile's step input. The ``reset`` run already asserts reset with
row ends in flight. A probe at its first reset found the delay holding a row
end in six of the eight tiles (tile 0 held ``00010``).

The mutant is equivalent within the reset contract. Reset lasts at least 16
cycles, the tile's ``east_row_end`` is reset in its first cycle, and every
clock gate is open during reset, so the delay fills with zeros within five
cycles. A row end that leaves the delay during reset reaches only registers
that reset has priority over (the bank select, read selects, drain select,
active gain and the carry's row flag). With the mutant, all twelve runs pass.

A shorter reset was also tried in a scratch copy of the ``reset`` case, with
the second reset moved out of the way so that the rows after the first one are
checked. At 3 and 4 cycles the mutant gives more errors than the real RTL, but
the real RTL also fails at 2 to 6 cycles, so no run inside the contract can
tell the two apart.

.. list-table::
   :header-rows: 1

   * - First reset
     - Real RTL
     - Mutant
   * - 2 cycles
     - 12 errors
     - 12 errors
   * - 3 and 4 cycles
     - 4 errors
     - 12 errors
   * - 6 cycles
     - 4 errors
     - 4 errors
   * - 16 cycles (the case)
     - pass
     - pass

A full state store
------------------

The runs already fill the state store. A probe of the held flags over every
run found all 16 entries held in ``contract``, ``dr3``, ``edges``, ``random``
and ``stalls``. Curves spill in ``contract`` (611), ``edges`` (350) and
``random`` (14), and ``dr3`` holds 16 entries in timed rows without a spill.
The ladder of band 5 in ``edges`` takes the bar sides of one pool to 16 and
then 20 continuing curves, first in one pool and then in the other.

Five hand mutants of the held flags and the free-entry choice were all killed:

.. list-table::
   :header-rows: 1

   * - Mutant in ``ras_fd_store.sv``
     - Failing runs
   * - Engine 1 sees a second free entry when only one is free
     - contract, edges, random (pixels)
   * - Engine 0 sees a free entry when none is free
     - contract, edges, random (pixels)
   * - Free entries taken from ``held`` of the cycle before
     - 8 runs
   * - Held flags never cleared
     - dr3 and workload (below one beat a cycle)
   * - Entry 15 never held
     - 10 runs

No rows were added for this item, since they would repeat what these runs
already check. Note that a spill changes only timing, because a spilled curve
is stepped again from step 0 and gives the same parts. A row that stays within
the spill-free bound of 15 is therefore seen only through the timed windows,
which ``dr3`` provides.

Top branches
------------

Ten top branches were uncovered (branches 98.4%). Two are reached by new
stimulus, and the other eight cannot be reached in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Branch
     - Stimulus
     - Result
   * - ``ras_fd_engine.sv:294``, a saturated count when an engine reads the
       next row's list as the last new curve arrives
     - In ``edges``, a dot in row 79 above the saturated row 80, so that each
       engine reads row 80's list as the dot's curve arrives
     - covered
   * - ``ras_fd_engine.sv:303``, a saturated count when an engine starts a row
     - Row 80 reached this branch before the dot was added. A second
       saturated row under empty rows, in a new band 6 of ``edges``, keeps it
       covered
     - covered
   * - ``ras_decoder_halve.sv:303``, a finished piece waiting while stage 7
       is full
     - In ``ahead``, a dot in band 9's last row waits under wait rule a, and
       an 18 px Bezier edge right behind it is halved while the decoder's later
       stages fill. The halving step then waits 2,026 cycles.
     - covered
   * - The held arm of ``if (run)`` in ``ras_fd_engine.sv`` (lines 258, 324,
       370, 669, 752), ``ras_fd_store.sv`` (60, 203) and
       ``ras_raster_sequencer.sv`` (145)
     - None. These registers are clocked by the raster gate, whose enable is
       ``!hold || !rst_n``, so with ``scan_en`` at 0 the clock stops in every
       cycle where ``run`` is low. The arm is taken only with ``scan_en``
       high, which is shift mode, where the inserted scan chain replaces the
       data path.
     - unreachable in functional mode

The dot in row 79 took some tuning. An engine reads the next row's list early
only if that row's bucket word has arrived and its queue has room, and a
single curve in row 79, or curves that continue into it, left the queue full.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Top branches (``probe_tb_top``)
     - 98.4%, 10 uncovered
     - 98.7%, 8 uncovered
   * - Top and tile lines, tile branches
     - 100%
     - 100%
   * - Tile and top bench probes
     - pass
     - pass, 15 of 15 items each
   * - ``make bench``, 12 runs
     - 17.1 s (build 14 s, runs 2.1 s)
     - 19.1 s (build 16 s, runs 2.6 s)
   * - ``edges`` input entries, output beats
     - 938, 1,536
     - 1,197, 1,792
   * - ``ahead`` input entries
     - 544
     - 550

The figures of the timed windows are unchanged: ``dr1_row_cycles`` 8.00,
``uneven_row_cycles`` 8.80, ``dr3_row_cycles`` 8.00, ``dr5_row_cycles`` 8.00,
``paced_row_cycles`` 8.00, ``cmap_latency_cycles`` 10 and the workload's 2,048
cycles for 65,536 pixels.

The mutant scores were not measured again, because no whole sign-off run was
made. The top's surviving mutant in the raster sequencer's ``since_fire``
limit was not part of this work. It is covered by the proof that the limit is
free above 8 (``make proof``).

Survivors of the whole runs at commit e0461b7
---------------------------------------------

The whole runs of both levels in the fresh-clone ``make signoff``
(``release.rst``) passed their mutant checks with these survivors. The tile
kept its three, which are described above. The top, at 96.7% of all mutants and
90% of control mutants, left three:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - What sees it
   * - ``since_fire < 4'(ROW_CYCLES)`` with bit 1 of the constant inverted
       (``ras_raster_sequencer.sv`` line 149)
     - Nothing at a port. The proof that the limit is free above 8 (``make
       proof``) shows the mutant equal to the design.
   * - ``any[LONG] && any[LAST]`` stuck at 0 in ``row_several``
       (``ras_fd_store.sv`` line 198)
     - The state store's unit test (``make unit-store``), which fails on it
       with ``FAIL one long and one last-step entry are not offered as a single
       entry``. In the whole block the mutant offers such a pair to both
       engines as one entry, so engine 1 waits a cycle for its last step. No
       testbench run has a row whose time that cycle lengthens, so the
       testbench does not see it.
   * - ``rst_n`` stuck at 1 in the enable of entry 10's clock gate
       (``ras_fd_store.sv`` line 270)
     - The state store's unit test, which reads every entry inside the store
       after reset and fails with ``FAIL every entry known after reset``. An
       entry that was never written reaches no port of the store or the block,
       so no port-level test can see the mutant.

The unit test also fails when the store never reports a row-end write-back as
pending (``FAIL a row-end write-back is pending in the row's first cycle``).
Each of these three mutants was made by hand in a scratch copy of the store
outside the repository and run through ``tests/unit/store/store_bench.sv``,
which passed 11 of 11 on the design. The testbench was not changed, so the
sign-off's mutant figures stand as above.

Survivors of the whole runs of release 1.1
------------------------------------------

The top's whole run in the fresh-clone ``make signoff`` of release 1.1
(``release.rst``) caught 28 of 30 mutants over all modules and 19 of 20 in
control logic (29 and 18 in the runs of commit e0461b7 above; the draw follows
the RTL, and the paired engines changed the curve unit). Three survived:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - What sees it
   * - ``staged_parity1 == out_parity`` inverted in ``kept_pending``
       (``ras_fd_store.sv`` line 114)
     - The state store's unit test, which fails with ``FAIL a write-back for
       the next row is not pending in the output row``. The mutant inverts which
       of engine 1's staged write-backs count as pending in the output row.
       No testbench run fails with it; which rows of the runs stage such a
       write-back was not traced.
   * - ``since_fire < 4'(ROW_CYCLES)`` with bit 1 of the constant inverted
       (``ras_raster_sequencer.sv`` line 149)
     - As above: nothing at a port, and ``make proof`` shows the mutant equal
       to the design.
   * - ``rst_n`` stuck at 1 in the enable of entry 10's clock gate
       (``ras_fd_store.sv`` line 285)
     - As above: the state store's unit test fails with ``FAIL every entry
       known after reset, since the entry gates open during reset``.

The first and third were made by hand in scratch copies of
``ras_fd_store.sv`` outside the repository (the third in entry 10 alone) and
run through ``tests/unit/store/store_bench.sv`` with the four-state simulator,
seed 1: the unchanged store passed 25 of 25 and each mutant failed one check
(24 of 25). The testbench is locked and was not changed, so the sign-off's
mutant figures stand as above.
