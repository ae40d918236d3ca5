Releases
========

Corrections after release 1.1
-----------------------------

Commit 4489e8d corrects the DRC faults of release 1.1 that sign-off did not
report (``drc_faults.rst``). Its RTL and constraints are those of release 1.1.
The grid scripts of both levels and the top's finishing stage changed, so both
layouts are new. The commits after it change only records, documents, the
README's picture and comments in three layout scripts. A worktree of commit
d344b81, the last of those, rebuilt both layouts with the same DEF files.
Version 1.1 stays the released version.

Runs on one build
~~~~~~~~~~~~~~~~~

The machine's build cache was empty. ``make gds-top`` built both levels from
the committed files of commit 4489e8d in the working folder, and each run below
took that build, with its own output folder and 4 threads. They were not run in
a fresh clone. The tile's whole run came first, then its run with the release
bars. A first whole run of the top, on its layout before the SLVT recovery, was
stopped when the targets script read 31.0% SLVT cells. The top's whole run
below took the final layout. The testbench, flat timing, scan, four-state and
gap checks ran beside it, and the targets script after it::

    signoff run signoff/tile.toml --record -j 4 --out build/signoff/tile
    PASS  drc          4 of 4 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1292 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile-release
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/top.toml --record -j 4 --out build/signoff/top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 850 s
    PASS  power        3 of 3 items passed, 1879 s
    PASS  gatesim      24 of 24 items passed, 1921 s
    PASS  slack        36 of 36 items passed, 2197 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  clocks       10 of 10 items passed, 4097 s
    PASS  routing      6 of 6 items passed, 5159 s
    PASS  mutants      2 of 2 items passed, 5818 s
    PASS  drc          4 of 4 items passed, 6367 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    12 passed, 0 failed                      (make bench)
    70 passed, 0 failed                      (make flat-timing)
    11 passed, 0 failed                      (make scan-tile)
    19 passed, 0 failed                      (make scan-top)
    8 passed, 0 failed                       (make xprop-tile)
    9 passed, 0 failed                       (make xprop-top)
    11 passed, 0 failed                      (make check-targets)
    gaps: ras_tile passed, no gap below the kit's rules at short edges
    gaps: ras_top passed, no gap below the kit's rules at short edges

The DRC of both levels includes the own deck on the whole GDS
(``own/short_edge_gaps``, 12 rules ran). The DEF files of this build have the
MD5 digests 4b29cacc6b62 (tile) and 0e3ff9e6df0c (top), first 12 digits.

The figures: tile setup +1.8 ps and hold +7.3 ps, 7.69 mW and 0.395% IR drop
(VDD; 0.375% VSS); top setup 0 ps at the head lockup latches (which borrow) and
hold +8.4 ps, 128.4 mW and 0.763% IR drop (VSS; 0.679% VDD), 107,932 routed
cells, a mean clock arrival at the top's registers of 389.9 ps at SS, 289.3 ps
at TT and 236.9 ps at FF with every port register within 14.3 ps of it; top
coverage 100% of 1,500 lines and 98.4% of 678 branches, mutants 28 of 30 and 19
of 20; tile coverage 100% of lines and branches and mutants 28 of 30 and 19 of
20; flat timing +24.2 ps of setup and +9.1 ps of hold between registers (the
port paths, -12.0 ps of setup at SS and -8.0 ps of hold at FF in the flat run,
are judged by sign-off, which passes them); skew over the 39,312 tile flops
25.9 ps; hold buffers 1.39% of the tile's cell area; SLVT 15.2% of the tile's
22,909 cells and 26.5% of the top's 108,011, as the targets script counts them
in the routed netlists.

The top's power rose from 125.0 mW to 128.4 mW, mostly because each tile now
counts with 7.69 mW of its own run (7.36 mW before). The recorded
``runs/signoff.csv`` holds the figures of both levels' whole runs above.

The top's run with the release bars took the same build and the recorded
``runs/signoff.csv``, after the top's whole run::

    signoff run signoff/top.toml --release -j 4 --out build/signoff/top-release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2590 s
    PASS  routing      6 of 6 items passed, 5405 s
    PASS  mutants      2 of 2 items passed, 5849 s
    PASS  drc          4 of 4 items passed, 6210 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels therefore pass the release bars on these layouts. Version 1.1
stays the released version, and this commit is not cut as a release.

Release 1.1
-----------

Version 1.1 is cut from commit ed11f19. Its RTL, constraints and layout
scripts are those of commit 0cf43a6 (the paired engines, run record Paired
engines); the commits between change only records, documents, the README's
picture, the project's own rows of ``tb/pending`` and ``runs/signoff.csv``. Both levels are signed off.

Fresh-clone make signoff
~~~~~~~~~~~~~~~~~~~~~~~~

The machine's build cache was empty. The repository was cloned at commit
ed11f19 into an empty folder beside a copy of the locked limits, with an empty
build folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` ran
there once, end to end, from 20:52. It synthesized and laid out both levels,
ran the whole sign-off of each with its figures recorded, then the testbench,
flat timing and the project's own checks. The console lines of the run, in
order::

    signoff run signoff/tile.toml --record -j 4 --out build/signoff/tile
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/top.toml --record -j 4 --out build/signoff/top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  design       14 of 14 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  crossings    2 of 2 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 789 s
    PASS  electrical   13 of 13 items passed, 1952 s
    PASS  parasitics   3 of 3 items passed, 1952 s
    PASS  slack        36 of 36 items passed, 1956 s
    PASS  corners      11 of 11 items passed, 1956 s
    PASS  power        3 of 3 items passed, 2000 s
    PASS  grid         7 of 7 items passed, 2151 s
    PASS  gatesim      24 of 24 items passed, 2179 s
    PASS  rtl          7 of 7 items passed, 2981 s
    PASS  exceptions   3 of 3 items passed, 4064 s
    PASS  clocks       10 of 10 items passed, 4066 s
    PASS  constrained  19 of 19 items passed, 4066 s
    PASS  sdc          20 of 20 items passed, 4067 s
    PASS  macros       15 of 15 items passed, 4177 s
    PASS  ir           2 of 2 items passed, 4530 s
    PASS  routing      6 of 6 items passed, 5690 s
    PASS  mutants      2 of 2 items passed, 6148 s
    PASS  drc          3 of 3 items passed, 6377 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                      (make bench)
    func_slow: 23 passed, 0 failed
    shift_slow: 23 passed, 0 failed
    func_fast: 12 passed, 0 failed
    shift_fast: 12 passed, 0 failed
    70 passed, 0 failed                      (make flat-timing)
    11 passed, 0 failed                      (make scan-tile)
    19 passed, 0 failed                      (make scan-top)
    8 passed, 0 failed                       (make xprop-tile)
    9 passed, 0 failed                       (make xprop-top)
    11 passed, 0 failed                      (make check-targets)
    real    159m14.951s
    make signoff rc=0

The run took longer than release 1.0.1's 132 minutes because both runs with
the release bars below shared the machine with it. With ``--record`` the
record check writes the figures and is not applicable, so each level counts one
check less than in a run without it.

The recorded ``runs/signoff.csv`` came out byte for byte equal to the committed
file, so nothing was committed from it. The DEF files of both levels equal
those of the first fresh clone of the paired engines (MD5 ae5e80fc65a7 for the
tile, the tile of release 1.0.1, and fa167ddbe8dc for the top, first 12
digits).

The figures: tile setup +14.3 ps and hold +7.2 ps, 7.36 mW and 0.380% IR drop
(as release 1.0.1); top setup 0 ps at the head lockup latches (which borrow)
and hold +9.7 ps, 125.05 mW and 0.742% IR drop (VSS; 0.675% VDD), 109,649
routed cells; top coverage 100% of 1,500 lines and 98.4% of 678 branches,
mutants 28 of 30 and 19 of 20 (survivors: the store's pending-flag parity for
engine 1's staging register, the ``since_fire`` constant, ``rst_n`` stuck at 1
in entry 10's clock-gate enable; ``testbench_survivors.rst``); flat timing +19.4 ps of setup and +9.2 ps of hold between registers (the port
paths, -14.5 ps of setup at SS and -9.9 ps of hold at FF in the flat run, are
judged by sign-off, which passes them; ``flat_timing.rst`` gives the reason); skew over
the 39,312 tile flops 24.7 ps; hold buffers 1.34% of the tile's cell area; SLVT
13.6% of the tile's 22,946 cells and 27.4% of the top's 109,728, as the
targets script counts them in the routed netlists.

The top's scan check traced and shifted its eight chains through the routed
netlists of both levels (``make scan-top``, 955 s in the simulator)::

    PASS trace chain 0: 9828 flops from scan_in[0] to scan_out[0], not inverting
    PASS trace chain 1: 9836 flops from scan_in[1] to scan_out[1], not inverting
    PASS trace chain 4: 4727 flops from scan_in[4] to scan_out[4], inverting
    PASS trace chain 5: 4728 flops from scan_in[5] to scan_out[5], not inverting
    PASS every scan flop on a chain: 58239 scan flops, 0 off the chains
    PASS shift chain 4: 15073 bits out after 4727 cycles, inverted, 0 wrong
    PASS shift chain 7: 15072 bits out after 4728 cycles, true, 0 wrong
    19 passed, 0 failed

Chains 2 and 3 match chains 0 and 1, and chains 6 and 7 match chain 5.

Release bars
~~~~~~~~~~~~

Both runs took the clone's layouts and its recorded ``runs/signoff.csv``, each
with its own output folder and 4 threads. The tile's ran beside the top's
layout, the top's beside the testbench, flat timing and own checks of the run
above, never beside another whole run of the top::

    signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile-release
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    real    18m15.280s

    signoff run signoff/top.toml --release -j 4 --out build/signoff/top-release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 2053 s
    PASS  routing      6 of 6 items passed, 5564 s
    PASS  mutants      2 of 2 items passed, 6321 s
    PASS  drc          3 of 3 items passed, 6590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real    110m9.777s

Both levels therefore pass the release bars, and nothing is open in either.

Hand-off views
~~~~~~~~~~~~~~

``make handoff image`` in the same clone, after the runs above, wrote every view
of both levels and read each back (``read-back: every view read back``, 2 min
35 s). The figures of the top's views are in ``handoff.rst``, section Release
1.1, and the integration notes now give them. The picture of the merged GDS has
the same pixels as the one in the README.

Paired engines at commit 0cf43a6, first fresh clone
----------------------------------------------------

Commit 0cf43a6 carries the paired engines, which take every row of up to 16
steps under the Throughput conditions in 8 cycles, with the picks formed ahead
of the row end and the distance d3 kept in the store (run record Paired
engines). Both levels passed their whole sign-off in a fresh clone of it. The
top's run with the release bars could not be made in that session, so this
clone did not release it; release 1.1 above repeats the whole sequence on a
later commit with the same RTL.

Fresh-clone make signoff
~~~~~~~~~~~~~~~~~~~~~~~~

The repository was cloned at commit 0cf43a6 into an empty folder, with an empty
build folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` was
started there at 17:33. It synthesized and laid out both levels, and both
whole runs ended in SIGNOFF PASS; the testbench, flat timing and the scan check
of the tile followed. The console lines, in order::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/top.toml --record -j 4 --out build/signoff/top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  crossings    2 of 2 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  placement    4 of 4 items passed, 1313 s
    PASS  grid         7 of 7 items passed, 1921 s
    PASS  power        3 of 3 items passed, 2216 s
    PASS  electrical   13 of 13 items passed, 2260 s
    PASS  parasitics   3 of 3 items passed, 2262 s
    PASS  slack        36 of 36 items passed, 2267 s
    PASS  corners      11 of 11 items passed, 2272 s
    PASS  gatesim      24 of 24 items passed, 2332 s
    PASS  rtl          7 of 7 items passed, 2893 s
    PASS  exceptions   3 of 3 items passed, 4326 s
    PASS  constrained  19 of 19 items passed, 4327 s
    PASS  clocks       10 of 10 items passed, 4327 s
    PASS  sdc          20 of 20 items passed, 4328 s
    PASS  ir           2 of 2 items passed, 4348 s
    PASS  macros       15 of 15 items passed, 4355 s
    PASS  routing      6 of 6 items passed, 5523 s
    PASS  mutants      2 of 2 items passed, 6564 s
    PASS  drc          3 of 3 items passed, 6882 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                      (make bench)
    func_slow: 23 passed, 0 failed
    shift_slow: 23 passed, 0 failed
    func_fast: 12 passed, 0 failed
    shift_fast: 12 passed, 0 failed
    70 passed, 0 failed                      (make flat-timing)
    11 passed, 0 failed                      (make scan-tile)

The scan check of the top, the four-state reset checks and the targets script
were still running when these records were written, so their results on this
commit are not recorded here. The clone's ``runs/signoff.csv`` is committed as
recorded; its tile rows differ from release 1.0.1's only in the testbench's
start, end and cycle figures (1 ns and 1 cycle later), which come from the
paired engines' RTL, not from the tile.

The DEF files of both levels equal those of the working build folder (MD5
ae5e80fc65a7 for the tile, the tile of release 1.0.1, and fa167ddbe8dc for the
top, first 12 digits). The clone's parent folder had no copy of the locked
limits while the tile ran, so the tile's lock check was not applicable there
(26 checks, against 27 at release 1.0.1); the folder was added before the top
started, and the top's lock check ran. ``signoff lock`` on the main line and
the tile's run with the release bars below both pass the lock check.

Release bars
~~~~~~~~~~~~

The tile's run with the release bars, on the working build folder, whose tile
layout is the clone's::

    signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile-release
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    real    17m52s

The top's run with the release bars was started on the working build folder
beside the fresh clone and was ended by the machine running out of memory
after 39 minutes, when every check it had finished had passed (lock,
placement, size, structure, design, LVS, grid, equivalence, crossings,
routing, power, electrical, parasitics, slack, corners and the gate-level
simulation). Two whole runs of the top do not fit beside each other in 47 GB.
It was not repeated: with its DRC of about 90 minutes it could not end within
the session. It was the one step left before release 1.1, with the hand-off
views and the README's release section.

Hand-off views
~~~~~~~~~~~~~~

``make handoff image`` on the working build folder wrote every view of both
levels from these layouts and read each back (``read-back: every view read
back``, 3 min 1 s). The picture in the README is the new ``top_gds.png``.

Release 1.0.1
-------------

Version 1.0.1 is cut from commit 9ca8da8. Its RTL, constraints and layout
scripts are those of release 1.0, and both levels build the same layouts. The
specification's size limit for the top is now 120,000 cells, twice the plan of
60,000 cells of top logic (specification, section Units), so the top's size
check has nothing to fail under, and both levels are signed off.

Fresh-clone make signoff
~~~~~~~~~~~~~~~~~~~~~~~~

The repository was cloned at commit 9ca8da8 into an empty folder, with an empty
build folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` ran
there once, end to end. It synthesized and laid out both levels, ran the whole
sign-off of each with its figures recorded, then the testbench, flat timing and
the project's own checks. The console lines of the run, in order::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                      (make bench)
    func_slow: 23 passed, 0 failed
    shift_slow: 23 passed, 0 failed
    func_fast: 12 passed, 0 failed
    shift_fast: 12 passed, 0 failed
    70 passed, 0 failed                      (make flat-timing)
    11 passed, 0 failed                      (make scan-tile)
    19 passed, 0 failed                      (make scan-top)
    8 passed, 0 failed                       (make xprop-tile)
    9 passed, 0 failed                       (make xprop-top)
    11 passed, 0 failed                      (make check-targets)
    real    131m49.567s
    exit 0

With ``--record`` the record check writes the figures and is not applicable,
so each level counts one check less than in a run without it (28 and 30). The
recorded ``runs/signoff.csv`` came out byte for byte equal to the committed
file, and the DEF files of both levels equal those of the working build folder
and of release 1.0 (MD5 ae5e80fc65a7 for the tile and 1002cadad366 for the
top, first 12 digits).

The figures are those of release 1.0: tile setup +14.3 ps and hold +7.2 ps,
7.36 mW and 0.380% IR drop; top setup 0 ps at the head lockup latches (which
borrow) and hold +9.7 ps, 120.94 mW and 0.735% IR drop; flat timing +10.7 ps of
setup and +9.2 ps of hold between registers; skew over the 39,312 tile flops 19.8 ps; SLVT 13.6% of
the tile's and 25.1% of the top's 82,583 cells.

A whole run of the top on the working build folder with the new limits,
before the fresh clone, ended in SIGNOFF PASS with 30 checks passed
(``top_signoff.rst``, section Whole run at the planned size).

Release bars
~~~~~~~~~~~~

Both runs took the clone's layouts and its recorded ``runs/signoff.csv``, each
with its own output folder and 4 threads::

    signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile-release
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    real    17m45.969s

    signoff run signoff/top.toml --release -j 4 --out build/signoff/top-release
    PASS  size         2 of 2 items passed, 53 s
    PASS  drc          3 of 3 items passed, 5398 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    real    90m10.230s

Both levels therefore pass the release bars, and nothing is open in either.

Hand-off views
~~~~~~~~~~~~~~

``make handoff image`` in the same clone wrote every view of both levels and
read each back (``read-back: every view read back``, 2 min 41 s). The probe
logs of the read-back equal those of release 1.0 line for line once run times
are left out, so the figures of ``handoff.rst`` and of the integration notes
stand for release 1.0.1. The picture of the merged GDS has the same pixels as
the one in the README.

Release 1.0
-----------

Version 1.0 is cut from the layouts that commit e0461b7 builds. The tile is
signed off. The top ends its whole run in SIGNOFF OPEN, with the size check as
its one open item, so the top is released with that item listed and is not
signed off.

Fresh-clone make signoff of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repository was cloned at commit e0461b7 into an empty folder on a machine
whose build cache was empty, and ``make signoff SIGNOFF_FLAGS=--record`` was
started there. It synthesized and laid out both levels, ran the whole sign-off
of each with its figures recorded, then the testbench, and stopped at the
targets script::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                      (make bench)
    19 passed, 0 failed                      (make scan-top; scan-tile 11 of 11)
    9 passed, 0 failed                       (make xprop-top; xprop-tile 8 of 8)
    8 passed, 3 failed                       (make check-targets)
    real    121m47.831s

The three failures were targets the script could not measure, since ``make
signoff`` ran the checks before flat timing and the script read an abstract
that only the placement flow writes (``own_checks.rst``). Both faults were
fixed in the make rules and the script (commits 4c69b32 and ce3a3f1), and the
rest of the run was taken in the same clone with the fixes pulled, on the same
layouts::

    make flat-timing check-targets
    70 passed, 0 failed                      (make flat-timing)
    11 passed, 0 failed                      (make check-targets)
    real    1m4.994s

The clone's layouts match those of the working build folder: the DEF files of
both levels are identical byte for byte. The clone's ``runs/signoff.csv`` was
committed as the record of both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Tile
     - Top
     - Time
   * - Synthesis to GDS and views
     - 19,432 cells at synthesis
     - 58,837 cells at synthesis, 82,583 placed
     - about 20 minutes for both
   * - Whole sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF OPEN, 28 passed, size open
     - 17 and 87 minutes
   * - Setup and hold
     - +14.3 ps, +7.2 ps
     - 0 ps (lockup latches), +9.7 ps
     -
   * - Power on the workload run, IR drop
     - 7.36 mW, 0.38%
     - 120.9 mW, 0.68% VDD and 0.74% VSS
     -
   * - Project checks and flat timing
     - scan 11 of 11, reset 8 of 8
     - scan 19 of 19, reset 9 of 9, flat 70 of 70, targets 11 of 11
     - about 15 minutes

Compared with the README before this run, the top's figures moved with the RTL
(cells 59,947 to 58,837, IR on VSS 0.78% to 0.74%, uneven rows 8.8 to 8 cycles,
flat setup between registers +21.3 to +10.7 ps, skew over the tile flops 25.4
to 19.8 ps), and the README now gives the figures of this run.

Release bars of 1.0
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tile.toml --release -j 4`` on the tile's layout of the
same RTL ran before the record (``tile_signoff.rst``), and its record check
passed against the figures then committed, which this run left unchanged::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/top.toml --release -j 4`` on the top's layout of commit
e0461b7, with its own output folder and after the record was committed, took
84 minutes. Every check but the size check passes, the record check among
them, and the open size item fails under the release bars::

    FAIL  size         1 of 2 items passed, 40 s
            fail cells: 58682 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  drc          3 of 3 items passed, 5031 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL top (not signed off): 29 passed; failed: size; not applicable: frozen, antenna, rebuilt, faults

The release verdict of the top is therefore SIGNOFF FAIL, and the one item it
names is ``top:size:cells`` of ``tb/pending``.

New-user check of 1.0
~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit b256891 ran ``bash .ci/run`` with an empty HOME and
``CI=true`` in 14 min 34 s, exit 0. In that clone, again with an empty HOME,
``make help`` listed the targets that the README names, and the README's
commands outside sign-off ran as written: ``make bench`` (12 of 12, 11 s),
``make unit`` (every unit test, 39 s) and ``make proof`` (the ``since_fire``
limit, 19 s). ``make signoff`` and ``make handoff`` are the runs above and in
``handoff.rst``.

