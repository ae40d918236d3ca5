Corner study
============

The slow library is characterised at SS, 0.63 V and 100 C, and carries no
allowance for supply droop. The IR-drop limit of the specification allows 2% on
each rail, so with both rails at their limit a cell sees

    0.63 V - 2 x 0.02 x 0.63 V = 0.605 V.

The kit has no cold slow library either, and at low supply the cold corner can be
the slower one (see the reference notes "Temperature Inversion" and "Operating
Conditions"). This study measures both effects on the kit's transistor models
and turns them into one extra setup derate for the slow corner.

Setup
-----

``scripts/corner_study.py`` writes one ngspice deck for each point and runs four
at a time. Each deck is a chain of five inverters (3 fins, as INVx1) on the kit's
``7nm_SS`` model card. Every stage drives the next one and three dummy copies, so
each stage sees a fan-out of four. The delay of the third stage, the mean of its
rising and falling output, is the stage delay. The first two stages shape the
input edge.

The points are every combination of:

- flavour: LVT, RVT and SLVT,
- supply: 0.63 V and 0.605 V,
- temperature: -40, 0, 25, 60 and 100 C.

Run it from the project root::

    python3 scripts/corner_study.py --out build/corner

It prints each point as it finishes, then the table below, and exits with 1 if any
simulation fails or its measurement is missing. The 30 decks take about 25 s.

Results
-------

Stage delay in ps, and its ratio to the same flavour at 0.63 V and 100 C:

.. list-table::
   :header-rows: 1

   * - Flavour
     - Supply
     - -40 C
     - 0 C
     - 25 C
     - 60 C
     - 100 C
   * - LVT
     - 0.630 V
     - 9.32 (0.870)
     - 9.81 (0.916)
     - 10.08 (0.941)
     - 10.41 (0.971)
     - 10.72 (1.000)
   * - LVT
     - 0.605 V
     - 9.84 (0.918)
     - 10.34 (0.965)
     - 10.61 (0.990)
     - 10.92 (1.019)
     - 11.22 (1.047)
   * - RVT
     - 0.630 V
     - 12.14 (0.882)
     - 12.76 (0.928)
     - 13.08 (0.951)
     - 13.44 (0.977)
     - 13.76 (1.000)
   * - RVT
     - 0.605 V
     - 13.16 (0.957)
     - 13.78 (1.002)
     - 14.08 (1.024)
     - 14.41 (1.048)
     - 14.68 (1.067)
   * - SLVT
     - 0.630 V
     - 7.75 (0.860)
     - 8.17 (0.907)
     - 8.41 (0.933)
     - 8.71 (0.966)
     - 9.01 (1.000)
   * - SLVT
     - 0.605 V
     - 8.04 (0.892)
     - 8.47 (0.940)
     - 8.70 (0.966)
     - 9.00 (0.999)
     - 9.30 (1.033)

The script ends with::

    worst ratio 1.067 (rvt, 0.605 V, 100 C)
    extra slow-corner setup derate 7%

At both supplies every flavour is slowest at 100 C, and -40 C is 9 to 14% faster.
The kit's models do show temperature inversion, but only at lower supply. With
``--volts 0.50 0.55 0.60`` the RVT chain is slower cold than hot at 0.50 V
(1.604 against 1.548) and faster cold at 0.55 V, so its crossover lies between
0.50 and 0.55 V. LVT and SLVT cross below 0.50 V. The drooped supply of 0.605 V
is well above the crossover, so a cold slow corner is not needed for setup, and
the whole extra derate is droop.

The worst point is RVT at 0.605 V and 100 C, 6.7% slower than the library's own
condition. Rounded up, the slow corner carries an extra late derate of 7% on
data-path cell delays. It stacks on the 5% on-chip variation by product, so the
late data cell derate at SS is 1.05 x 1.07 = 1.1235. The other derates stay at
their 5% for these reasons:

- Clock-path cells keep 1.05, because a droop that slows the launch branch slows
  the capture branch in the same way.
- Nets keep 1.05, because wire resistance and capacitance do not depend on the
  supply, and the slower drive is already in the cell delay.
- Early derates are unchanged. A hold check uses no late data path, so hold at
  SS does not change.

The constraints apply the extra derate only when the corner's role is slow, or
when no role is given (synthesis and the layout flow, which time at SS).

Not covered
-----------

- Only the inverter chain is part of the script. A chain of NAND2 and NOR2 stages
  in RVT, run once by hand, gave 1.069 at 0.605 V and 100 C, so two-high stacks
  fit within the 7%. Deeper stacks (AOI and OAI with three inputs) were not
  simulated.
- Setup times of flip-flops are not derated. Clock-to-output is a data-path cell
  delay, so it carries the derate.
- The SRAM macros have a typical view only. They take their own 10% derate, and
  their timing at SS is an estimate.
- Dynamic droop is not studied. The figure rests on the static limit of 2% a
  rail.
- Wire-dominated paths are less sensitive to supply than an inverter chain, so the
  derate is pessimistic there.
- Hold at FF is not part of this study.
