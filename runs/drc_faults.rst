DRC faults outside sign-off's view
==================================

The layouts of release 1.1 (commit fb70e17 rebuilds them, tile DEF md5
ae5e80fc65a7, top fa167ddbe8dc) held two kinds of faults that sign-off's DRC
did not report. Sign-off runs the kit's deck on 244 of the top's 1,220 windows
of 10 um, and a run with ``--only drc --seed 61`` draws windows that cover the
first fault. The second lies in rules that the deck does not measure.

V7 enclosure by M7 between tiles 5 and 6
----------------------------------------

The kit's rule V7.M7.EN.1 asks 11 nm of M7 around a V7 cut on two opposite
sides. At (445.072, 188.195) um, in the channel between tiles 5 and 6, a VDD
M7 strap 32 nm wide ran from y = 180.573 um to the core's edge at 188.220 um.
Its V7 cuts to the M8 strap at the die's north edge were as wide as the strap,
and the top cut ended 9 nm below the strap's end.

The power grid generator had reported the cause::

    [WARNING PDN-0178] Remaining channel (444.9040, 148.1730) - (445.4480, 164.6610) on M6 for nets: VDD

The tiles' halos of 2 um left a strip 0.752 um wide in each channel for the
core grid. In the channel between tiles 5 and 6 the generator found no way to
join VDD in that strip and filled it with M7 straps 160 and 32 nm wide on M6
patches. Over the channel between tiles 0 and 1 it had added an M7 strap of
full width in the same way.

The top's grid script now gives each tile its own grid, whose halo reaches
across the channel to the neighbouring tile on each side that has one
(``flow/power_grid_top.tcl``). The core grid then stays out of the channels,
which hold no cells, and the tiles' M7 straps cross them as before.

M3 gaps at the ends of the straps' via bars
-------------------------------------------

The ASAP7 PDK Design Rule Manual sets an M1, M2 or M3 gap by the lengths of the
two facing edges (section 3.12, Table 3.12.1): 25 nm from an edge of 36 nm or
less to a longer one (tip to side), and 27 or 31 nm between two such edges
(tip to tip). The kit's deck, which sign-off runs, keeps a marker of these
rules only where the marker touches no edge longer than the rule's limit. A
gap at a wire's end always touches the wire's own long sides, so the deck
reports none. A test layout with a 24 nm tip-to-side gap and a 30 nm
tip-to-tip gap on M2 gave the deck no marker.

The own deck ``rules/short_edge_gaps.drc`` classes each edge by its whole
length and measures these four rules on M1 to M3. Sign-off runs it on the whole
GDS of each level as an own deck (``own/short_edge_gaps``), ``make gaps`` runs
it with a count and the smallest gap of each rule, and ``make unit-gaps`` holds
it to a test layout with each rule's case 1 nm short and at its limit. It is
listed in ``tb/pending`` as a fault of the sign-off command, with the own deck
standing in.

On the layouts of release 1.1 the deck found M3.S.2 gaps only, all of 21.0 nm
(``make gaps`` on a worktree of commit fb70e17)::

    gaps: ras_tile ...  M3.S.2      796 markers, smallest gap 21.0 nm at (38.909, 72.090) um
    gaps: ras_top  ...  M3.S.2    15341 markers, smallest gap 21.0 nm at (573.509, 176.298) um

Each lies at a via stack from the M2 rails to a VSS M5 strap. The stack's M3
bar is 90 nm long and 34 nm high, across three M3 tracks, and its west end lay
21 nm from the wire on the next free track. The technology LEF's end-of-line
rule covers ends narrower than 25 nm only, so the router kept the plain 18 nm
from the bar's 34 nm end. With
the straps' offset of 0.300 um from the core's edge, the VSS bars' west ends
fell 21 nm from a wire, and the VDD bars' ends 33 nm and 3 nm.

The M5 straps now start 0.276 um from the core's edge in the tile and the top
(``flow/settings.tcl``, ``flow/grid_top.tcl``). Every bar end then lies either
9 nm or less from a wire on the nearest M3 track, which the router therefore
leaves empty, or 27 nm or more from it. The straps' edges stay on the kit's
24 nm grid for M5.

SLVT share of the changed top
-----------------------------

The changed grid moved the tile's and the top's placement, and the top came
out of detailed routing with 33,461 of its 107,932 cells in SLVT (31.0%,
``make check-targets``), over the 28% that the requirements allow (27.5% on
the layout of release 1.1). Repair reaches for SLVT wherever a path falls
short, and keeps it once the path has slack again. The top's finishing stage
(``flow/finish_top.tcl``) now extracts the routed wires and swaps SLVT cells
off the clock tree for their LVT twins, from the most setup slack down. A swap
is kept where the cell's worst slack stays at 20 ps or more, and the swaps end
once 26.5% of the cells are SLVT. A twin has the same footprint and pins, so
the routing does not change (the DEF's NETS and SPECIALNETS sections are byte
for byte those of the layout before the swaps)::

    10_detail_route, before SLVT recovery: setup wns -10.9 ps, tns -10.9 ps, hold wns 8.9 ps, tns 0.0 ps
    SLVT recovery: 33461 of 107932 cells SLVT, 31136 off the clock tree, 4860 taken to LVT, 0 kept for their slack, aim 28601
    10_detail_route, after SLVT recovery: setup wns -10.9 ps, tns -10.9 ps, hold wns 8.9 ps, tns 0.0 ps

The -10.9 ps is the port path from ``rst_n`` to ``ctr_ready``, which the
layout tool's timer reads from another reference register than sign-off
(``handoff.rst``).

Results
-------

The whole flow was run again on the changed scripts (``make gds-top``), and
judged as below. The figures of release 1.1 come from its records and from a
worktree of commit fb70e17, which rebuilt its layouts. Sign-off's DRC with the
windows of ``--seed 61`` failed on the layout of release 1.1 and passes on the
changed one (its metal is that of the final layout, before the SLVT swaps)::

    signoff run signoff/top.toml --only drc --seed 61 -j 4          (release 1.1)
    FAIL  drc          3 of 4 items passed, 3949 s
            fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (445.07, 188.19) in ras_top; stock blocks have none

    signoff run signoff/top.toml --only drc --seed 61 -j 4          (commit dc2e0b0)
    PASS  drc          4 of 4 items passed, 3907 s

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (fb70e17)
     - Commit 4489e8d
   * - M7 straps narrower than 0.544 um, top
     - 4 (3 of 160 nm, 1 of 32 nm)
     - 0
   * - PDN-0178 warnings, top
     - 1
     - 0
   * - V7.M7.EN.1, whole top (scratch run of the deck's M4 to V9 rules)
     - 1, at (445.072, 188.195) um
     - 0
   * - M3.S.2 gaps, ``make gaps``, tile
     - 796 (21.0 nm)
     - 0
   * - M3.S.2 gaps, ``make gaps``, top
     - 15,341 (21.0 nm)
     - 0
   * - Other M1 to M3 short-edge rules, both levels
     - 0
     - 0
   * - Tile setup and hold, sign-off
     - +14.3 ps, +7.2 ps
     - +1.8 ps, +7.3 ps
   * - Top setup and hold, sign-off
     - 0 ps at the lockup latches, +9.7 ps
     - 0 ps at the lockup latches, +8.4 ps
   * - SLVT share, top (targets script)
     - 27.4%
     - 26.5% (31.0% before the recovery)
   * - Whole sign-off, tile and top
     - SIGNOFF PASS, 27 and 29 checks
     - SIGNOFF PASS, 27 and 29 checks (``release.rst``)

The scratch run of the kit deck's rules for M4 to V9 on the whole top is not
part of the repository. Besides the one V7.M7.EN.1 marker, it found markers
only in rules that stock blocks break too (M4.S.3, M4.S.4, M4.S.5, M5.S.5 and
the V4 to V7 AUX.2 rules), in similar numbers before and after.

Not checked
-----------

The own deck measures the gaps of M1 to M3 only. The kit's deck was read for
the other gap rules at short edges: its M8 and M9 rules flag every gap under
46 nm between edges shorter than 80 nm, which covers the manual's 43 and 46 nm.
Its rule for the least parallel run of two M6 or M7 wires on adjacent tracks
(44 nm) looks for gaps under 25 nm, which wires on those tracks (32 nm apart)
never have, so that rule is not measured by either deck.
