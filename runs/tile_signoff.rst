Tile sign-off
=============

The whole sign-off of the routed tile ran with ``make signoff-tile`` (``signoff
run signoff/tile.toml -j 4 --record``) on the layout of ``tile_route_first.rst``
and the RTL of commit 857ead0, and gave the first SIGNOFF PASS of the project.
It took 25 minutes. The figures went to ``runs/signoff.csv``.

An earlier whole run on the same layout failed on three things outside the
layout: a testbench run that the bench had dropped while the run was under way,
the four scan lockup latches, which the configuration did not yet allow, and
the missing record. The latches are now listed under ``[[allow]]`` with their
reason, and the record is committed.

Lines from the report::

    PASS  slack        30 of 30 items passed, 342 s
    PASS  clocks       10 of 10 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 1264 s
            note: the deck ran on 36 of the die's 70 windows; --seed draws others
            note: 16241 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1458 s
    PASS  mutants      2 of 2 items passed, 1485 s
    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +14.3 ps
   * - Hold slack, worst mode and corner
     - +7.2 ps
   * - Cells at synthesis
     - 19,432
   * - Die, core and cell area
     - 6,049.8, 5,787.3 and 3,971.1 um2
   * - Power on the workload run
     - 7.36 mW
   * - Wire length
     - 149,190 um

The whole run was repeated on the same layout after the top's RTL changes of
``top_signoff.rst`` and the steady-band check of ``dr3``, and passed again with
the same figures (26 passed). Its mutant draw caught 28 of 30 and 19 of 20.

Repeat on the halving decoder and the reworked curve unit
--------------------------------------------------------

The tile's RTL and layout did not change, but its bench runs the whole block, so
the whole run was made again on the final RTL and testbench of the top's
closure (``top_closure_rework.rst``), with the updated limits that add the
outline goal, and recorded into ``signoff.csv`` (18 min at 4 jobs)::

    PASS  slack        30 of 30 items passed, 246 s
    PASS  bench        15 of 15 items passed, 484 s
    PASS  drc          3 of 3 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Slack, areas and cells are those of the table above. The bench figures moved
with the testbench and the curve unit (dr3 8.00 cycles a row, paced 8.00,
uneven 8.80), and power on the workload run is 7.36 mW.

Release bars
------------

``signoff run signoff/tile.toml --release -j 6`` on the same layout, RTL and
testbench, with its own output folder, took 13 minutes and gave the same checks
and a record check against ``signoff.csv`` that passes::

    PASS  mutants      2 of 2 items passed, 770 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run was not made, since its whole run is open on size and
one goal (``top_signoff.rst``).

Not covered by this run: the DRC deck checks 36 of the die's 70 windows (the
others can be drawn with ``--seed``), ASAP7 has no antenna rules and no device
extraction for LVS, and the tile's timing inside the top is judged by the
project's flat timing (``flat_timing.rst``), not here.

Run on the kept-entry order
---------------------------

The tile's whole run was repeated with ``--record`` on the same layout after
the curve unit's kept-entry order and the testbench's later stimulus, from a
clean build folder (about 20 minutes). The first attempt failed its design
check, because a clock-gate check bound into the testbench reached inside the
design::

    FAIL  design       13 of 14 items passed, 47 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/ras_tb.sv:782 bind ICGx1_ASAP7_75t_R

With the bind removed (``testbench_survivors.rst``) the run passed::

    PASS  slack        30 of 30 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 955 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... bench_uneven_row_cycles=8 ... setup_slack_ns=0.014318 hold_slack_ns=0.007225

The uneven rows now read 8 cycles, and ``signoff.csv`` holds the new figures.

Release run on the late write-back fix
--------------------------------------

After the curve unit's late write-back fix and the reorder's registered gather
gate reset (``late_write_back.rst``, ``top_reset_gate.rst``), the tile's layout
was rebuilt from a clean build folder on a new machine and judged with the
release bars, with no recording run first, since the tile's RTL and flow did not
change::

    signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile

It took 16.8 minutes. Every figure lies within the record, so the layout is
the one the record was written from::

    PASS  slack        30 of 30 items passed, 279 s
    PASS  power        3 of 3 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 1006 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... bench_dr3_row_cycles=8 bench_paced_row_cycles=8 bench_uneven_row_cycles=8 ... power_mw=7.3592 setup_slack_ns=0.014318 hold_slack_ns=0.007225
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The exclusions of the earlier release run stand.
