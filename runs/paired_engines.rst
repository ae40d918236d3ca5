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
release 1.0.1, after are from commit 6975f15 (``make unit``, 34 s for every
unit test).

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
   :widths: 34 22 22 22

   * - Stage
     - Release 1.0.1
     - First paired netlist
     - Registered distances
   * - Synthesis, cells
     - 58,837
     - 69,340
     - 75,323
   * - Synthesis estimate
     - about -170 ps
     - -452 ps
     - -165 ps
   * - Placement, setup WNS and TNS
     -
     - -398 ps, -139 ns
     - -465 ps, -29.9 ns
   * - Clock tree
     -
     -
     - -112 ps, -8.1 ns
   * - Global route
     -
     -
     - -187 ps, -21.9 ns, 550 endpoints
   * - Detailed route, extracted
     - met
     -
     - -167 ps, -10.8 ns, hold -0.3 ps, 0 DRC
   * - Routed cells without fill, taps and macros
     - 82,583
     -
     - 102,406

The placement figure is set by ``rst_n`` paths with ideal clocks, which the
clock tree brings to -112 ps. After global routing the worst path is again an
engine's own step: ``y_second`` through the four- and five-step distance sums
(d4 = d3 - (D1 + 3 D2 + 3 D3), d5 = d3 - (2 D1 + 7 D2 + 9 D3)) and the stride
select into the distance registers, 1,187 ps for a 1,000 ps period. The
router's timer gives -167 ps after detailed routing. The layout is not closed,
so neither level was given to sign-off as a whole run on this RTL.

Sign-off of timing
------------------

The routed top was judged for timing and electrical limits alone::

    signoff run signoff/top.toml --only slack,electrical -j 4 --out build/signoff/top-timing-pair

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 976 s
   FAIL  slack        35 of 36 items passed, 977 s
           fail setup/func/SS: -0.15659 ns (at least 0), u_curves.g_engine[0].u_engine.y_second[0]$_DFFE_PP_/QN to u_curves.g_engine[0].u_engine.distance[99]$_DFFE_PP_/D; 191 of 42766 endpoints miss, by 9.378 ns in all
   figures: period_ns=1 setup_slack_ns=-0.15659 hold_slack_ns=1.2e-05

Hold passes at +0.012 ps, the electrical limits pass, and setup misses by
156.6 ps on the same engine path that the router's timer gives. The top is
therefore not given to a whole sign-off run on this RTL, and release 1.0.1
stays the signed-off release.

One way to take the four- and five-step sums off the distance update was tried
and not kept. The y move of step j + k is the first difference k steps on, so
registers for the first differences three and four steps ahead turn d4 and d5
into sums of two and three registers. Row times and lane parts stayed identical
in every unit-test case, but the synthesis estimate went from -165 ps to -274
ps (76,188 cells), with the worst paths moving to the store's choice and the
kept word's distance sums, and two rewrites of the same logic gave -317 and
-320 ps. The estimate does not rank such changes while the clock is out of its
reach, so the next attempt has to be judged at global routing.

Not run on this RTL: the whole sign-off of either level, flat timing, the scan
and four-state checks, the hand-off views and ``make equiv-placed-tile`` beyond
the landing checks (the tile is unchanged).
