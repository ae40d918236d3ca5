Paired engines
==============

Release 1.0.1 kept four rows of up to 16 steps above 8 cycles as known limits
of the curve unit: new curves of 2, 6, 2 and 6 steps (``pool_steps``, 12
cycles), kept visits of 2, 6, 2 and 6 steps (``kept_lengths``, 10), a lone
kept visit of 8 beside a new curve of 1 (``lone_start``, 9), and a new 1-step
curve beside 7 kept steps of a curve written back at the row end (derived at
9, not run). Each engine stepped only its own pool's new curves and a visit
ran on one engine from its first step to its last, so a row whose visits could
not be split into two sets of 8 steps could not end at cycle 8.

The specification now pairs the engines (section Curve lists and raster,
subsection Paired engines). An engine that has nothing else to take joins the
other engine's visit, and both then advance two steps a cycle by the closed
form of section Step points and send alternate steps. Either engine takes
either pool's new curves through a head register per pool, the store has 18
entries, a curve whose visit reaches the edge in the row-end cycle always goes
on, and a write-back of the cycle before is taken from its staging register.
Two reviews of the change, with no part in it, worked concrete cases through
the draft and the specification before the RTL (design review, rows P1 to
Q17). Both found faults that would have given wrong pixels: a join with two
steps left carried into the next row (P1), a store choice that saw an entry
taken in its own cycle (Q2). Each was fixed in the text first.

Unit test
---------

The known-limit cases became checks of 8 cycles a row, and eight cases were
added from the specification: ``late_seven``, ``visits_556``, ``one_visit``,
``pool_twelve``, ``continuing_ones``, ``late_writes``, ``pair_edges`` and
``random_rows``. Every hand-built case runs under the seven hold patterns,
rows timed in unheld cycles. Each case checks every row that the Throughput
conditions cover, not only its pattern rows, from a replay of the pool rule and
the band budgets. The figures before are from the same cases on the RTL of
release 1.0.1, after are from commits 6975f15 and 22653fc, whose results are byte-identical
(``make unit``, 34 s for every unit test).

.. list-table:: Row times of the pattern rows, cycles (count of rows)
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.0.1 RTL
     - Paired engines
   * - ``pool_steps``
     - 12 (20 of 20)
     - 8 (20 of 20)
   * - ``kept_lengths``
     - 10 (20 of 20)
     - 8 (20 of 20)
   * - ``lone_start``
     - 9 (15 of 15)
     - 8 (15 of 15)
   * - ``late_write``
     - 8 (15 of 15)
     - 8 (15 of 15)
   * - ``late_seven``
     - 9 in the 15 rows of 8 steps, 8 in the 15 rows before them
     - 8 (30 of 30)
   * - ``visits_556``
     - 10 (10), 11 (5, the 6 in the middle entry)
     - 8 (15 of 15)
   * - ``one_visit``
     - 16 (36), 8 (6)
     - 8 (42 of 42)
   * - ``pool_twelve``
     - 12 (15), 16 (5)
     - 8 (20 of 20)
   * - ``continuing_ones``
     - 8 (54 of 54)
     - 8 (54 of 54)
   * - ``late_writes``
     - 8 (10), 9 (10, taken from the staging registers)
     - 8 (20 of 20)
   * - ``pair_edges``
     - 8 (13), 10 to 16 (12)
     - 8 (25 of 25)

``random_rows`` builds 10,240 rows from 10,846 random line, Bezier and B-spline
records: 13,522 new visits, 5,882 kept visits that go on, 5,351 that end and
4,404 last steps, with steps spread evenly from 0 to 16 a row and 22 rows of 20
to 34 steps that spill. 10,183 rows meet the conditions. On the release 1.0.1
RTL 8,817 of them took 8 cycles and the rest 9 to 16. With the paired engines
all 10,183 take 8, with no hold and under random hold bursts. The 55 rows
outside the conditions (more than 16 steps in the row or in one of the three
before it) took 8, 10 or 17 cycles and are reported, not checked. The pixels
are bit-exact in every run.

Each check was seen to fail: the cases above failed on the release 1.0.1 RTL,
and ``late_write`` and ``continuing_ones``, which that RTL meets, failed on a
copy of it whose rows were held to at least 9 cycles. A spill shows
in no row time or lane part, so no case shows that the 18 entries never spill
in a row of the conditions: a store of 14 entries still passes
``continuing_ones``. The locked testbench passes unchanged, 12 of 12 runs, with
``dr1``, ``dr3``, ``dr5``, ``paced`` and ``uneven`` at 8.00 cycles a row.

Synthesis and layout
--------------------

The first netlist of the paired engines missed the clock by 452 ps by the
synthesis estimate, and by 398 ps after placement (-139 ns in all). Its worst
paths ran from an engine's distance and difference registers through the one-,
two- and three-step distance sums, the end checks and the choice of the next
visit into the load select, whose select fans out to about 400 state bits and
to the store's registered choices::

    u_engine/distance[14] -> u_engine/y_first[11]: slack -452.3 ps (estimate)
      adders to 700 ps, choice to 1,014 ps, select fan-out to 1,405 ps

With one path that far out, synthesis relaxed every other path toward it, so
the decoder's halving step and the reset tree missed too at placement. The
engines now keep the distances after 0 to 3 steps in registers (section Step
points), the store's choices are one-hot registers with their own copies for
the fields that feed the distance sums, and every load source brings its four
distances. Row times and lane parts are identical in every unit-test case (the
result files of the harness compare byte for byte). The estimate went to
-165 ps, the figure that the release 1.0.1 netlist had before its layout met
timing.

.. list-table:: Top through the flow in the frozen outline
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Release 1.0.1
     - First paired netlist
     - Registered distances
     - Registered travels
   * - Synthesis, cells
     - 58,837
     - 69,340
     - 75,323
     - 76,188
   * - Synthesis estimate
     - about -170 ps
     - -452 ps
     - -165 ps
     - -274 ps
   * - Placement, setup WNS and TNS
     -
     - -398 ps, -139 ns
     - -465 ps, -29.9 ns
     - -355 ps, -24.9 ns
   * - Clock tree
     -
     -
     - -112 ps, -8.1 ns
     - -99 ps, -9.2 ns
   * - Global route
     -
     -
     - -187 ps, -21.9 ns, 550 endpoints
     - -136 ps, -29.0 ns
   * - Detailed route, extracted
     - met
     -
     - -167 ps, -10.8 ns, hold -0.3 ps, 0 DRC
     - -92.2 ps, -7.4 ns, hold +5.9 ps, 0 DRC
   * - Routed cells without fill, taps and macros
     - 82,583
     -
     - 102,406
     - 110,340

The placement figures are set by ``rst_n`` paths with ideal clocks, which the
clock tree brings to about -100 ps. With the registered distances, the worst
path after global routing was again an engine's own step: ``y_second`` through
the four- and five-step distance sums (d4 = d3 - (D1 + 3 D2 + 3 D3), d5 = d3 -
(2 D1 + 7 D2 + 9 D3)) and the stride select into the distance registers, 1,187
ps for a 1,000 ps period. Sign-off's slack check on that layout gave -156.6 ps
on the same path, 191 of 42,766 endpoints and -9.378 ns in all, with hold at
+0.012 ps and the electrical limits passing.

The y move of step j + k is the first difference k steps on, so registers for
the first differences three and four steps ahead (F3, F4) turn d4 and d5 into
sums of two and three registers (section Step points). Row times and lane
parts stayed byte-identical in every unit-test case. The synthesis estimate
read worse (-274 ps, and two rewrites of the same logic gave -317 and -320 ps),
because it does not rank such changes while the clock is out of its reach, so
the change was judged at global routing, where it gained 51 ps of WNS, and
kept after detailed routing gave -92.2 ps against -167.4 ps. Its worst path
after global routing runs from engine 1's queue pointer through the choice of
the next visit into the store's registered choice (``kept_select1``), 1,136 ps.

Sign-off of timing
------------------

The routed top with the registered travels was judged for timing and
electrical limits alone, on a build of the same RTL in a separate folder::

    signoff run signoff/top.toml --only slack,electrical -j 4 --out build/signoff/top-timing-fstep

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed, 886 s
           fail setup/func/SS: -0.081363 ns (at least 0), u_curves.g_engine[1].u_engine.queue_read[0]$_SDFFE_PP0P_/QN to u_curves.u_store.kept_shared$_SDFFE_PP0P_/D; 168 of 42989 endpoints miss, by 5.516 ns in all
   figures: period_ns=1 setup_slack_ns=-0.081363 hold_slack_ns=0.005793

Setup misses by 81.4 ps on 168 endpoints, -5.516 ns in all (against -156.6 ps,
191 endpoints and -9.378 ns with the registered distances alone), on engine
1's queue pointer into the store's registered choice. Hold passes at +5.8 ps
and the electrical limits pass. The top is therefore not given to a whole sign-off run on this
RTL, and release 1.0.1 stays the signed-off release. The paths that remain are
the choice of the next visit and the store's registered choice behind it, which
the next attempt has to shorten and judge at global routing.

That layout was not given to the whole sign-off of either level, flat timing,
the scan and four-state checks, the hand-off views or the picture.

Picks ahead of the row end
--------------------------

The routed top with the registered travels was read with sign-off's own
parasitics and propagated clocks in the router's timer, which gave sign-off's
figures exactly (-81.6 ps, 168 endpoints). Its failing endpoints fell into
classes by cause:

- 104 endpoints of the store's choice registers (``kept_select``,
  ``kept_index``, ``kept_shared``, to -81.6 ps): engine 1's queue pointer sets
  the pool's work flag, both engines' work flags give the row end, the row end
  selects each engine's sources, engine 0's pick goes to engine 1's, and the
  takes go through the store's choice of the next entries. The picks took
  about 360 ps of the path and the store's choice about 310 ps.
- 37 endpoints of the engines' distance and travel registers (to -68.6 ps): a
  store read through the sum of eight terms for d3 (d0 minus 3 D1 + 3 D2 + D3,
  with the edge and the position shifted by k), about 650 ps of adders behind
  the read.
- Single paths of the decoder, the insertion stage word and the divider, which
  the flow's repair leaves while the worst endpoints are out of its reach.

Five RTL changes were laid out, each judged at the clock tree, global routing
or detailed routing, not by the synthesis estimate. Every one left row times
and lane parts byte-identical in every unit-test case (``make unit``), and the
locked testbench passed 12 of 12 with the five row-cycle goals at 8.00.

.. list-table:: Attempts on the store's choice and the engines' picks, top layout of each
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Change
     - Cells at synthesis
     - Clock tree
     - Global route
     - Detailed route
     - Kept
   * - Ranked store choice (the six lowest and highest due entries of each
       parity ranked before the takes), engine 1 picking for each source of
       engine 0, and d0 to d3 and both travels kept in each store entry (347
       bits)
     - 79,193
     - -178.6 ps, -39.2 ns
     - not run
     - not run
     - no: wire length +21% (HPWL 1.226 m against 1.016 m), every class worse
   * - The same without the kept distances and travels
     - 79,554
     - -105.6 ps, -22.4 ns
     - -889 ps; 22,802 gcell edges over capacity (5,286 before), at the
       reorder by the die's lower edge
     - -179.6 ps, -34.2 ns, 700 endpoints
     - no: the choice registers stayed at -106 ps, congestion
   * - Store choice worked out for all 16 patterns of takes
     - 86,115
     - not run: -341 ps at placement on the ranking behind the patterns
     -
     -
     - no
   * - Ranked store choice with the picks formed ahead of the row end
     - 80,371
     - global routing stopped: 6% of the die over capacity near (483, 83) um
     -
     -
     - no
   * - Picks formed ahead of the row end (inside the row and at a row end,
       engine 1 for each source of engine 0), store unchanged
     - 78,620
     - -198.7 ps, -12.6 ns
     - -90.2 ps, -2.2 ns
     - -73.9 ps, -0.56 ns; hold +4.4 ps
     - in part: the choice registers passed; the store reads into d3 stayed
       (-73.9 ps)
   * - The same, and d3 kept in each store entry and staging register (222
       bits)
     - 77,253
     - -80.9 ps, -2.1 ns
     - -132.9 ps, -1.5 ns; 2,091 gcell edges over capacity
     - -11.6 ps, -11.6 ps (``rst_n`` to ``ctr_ready`` only); hold +10.1 ps
     - yes (commit 0cf43a6)

The row end is among the latest signals of a cycle, and each engine's pick is a
short priority over its sources once the row end is known. Forming the picks for
both values of the row end, and engine 1's also for each source that engine 0
can take, puts the row end and engine 0's choice a select or two from the
takes, which removed most of the first class. A store entry holds the state of
a curve written back by an engine that already had its distances to the next
row's edge, rebased, so keeping d3 in the entry costs 25 bits an entry and no
adder. The ranked store choice cost wire and cells more than it gained, and
was dropped.

The kept RTL routed with 109,649 cells (16,529.9 um2 of cells, hold buffers
4.40% of it, SLVT 27.5% of the cells against the limit of 28%) and 0 router
DRC markers. The flow's last figure, -11.6 ps, is the path from ``rst_n`` to
``ctr_ready``, whose port budgets the router's timer counts from another
register than sign-off (run record Top reset gate). The router's timer with
``rst_n`` and ``scan_en`` set aside gave +10.6 ps at the worst register.

The store's choice logic of the first two attempts was compared with the
committed store in a lockstep simulation of both, 400,000 cycles of random
inputs in each of three mixes, with every output compared each cycle: no
difference. The same comparison found a copy with three ranks in place of six
(3,201 cycles differ) and a copy that ignored one staging take (82,688). The
comparison was a scratch check and is not part of the repository; that design
was not kept.

Sign-off of timing with the picks ahead of the row end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of commit 0cf43a6 (built in a separate folder from the same
files; the main build's stage stamps matched it and only the GDS was merged
again)::

    signoff run signoff/top.toml --only slack,electrical -j 4 --out build/signoff/top-timing-v7

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1089 s
   PASS  slack        36 of 36 items passed, 1090 s
   figures: period_ns=1 setup_slack_ns=0 hold_slack_ns=0.00974

Setup and hold pass in every mode and corner, and the electrical limits pass.

Both levels' whole sign-off
---------------------------

The layouts of commit 0cf43a6 passed both levels' whole sign-off in a fresh
clone of that commit, and again, with every own check, flat timing and both
runs with the release bars, in the fresh clone of release 1.1 (commit ed11f19,
the same RTL and layout scripts, the same DEF files). The run record Releases,
section Release 1.1, gives the console lines and figures.
