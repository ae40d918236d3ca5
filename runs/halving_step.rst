Halving step without a stack
============================

The first halving step kept a stack of up to nine right halves, each of four
points on two axes at 35 fractional bits. It took 11,135 cells and 2,741
registers, and it brought the top to 57,719 cells counted as the size check
counts them (every cell but buffers and ties, inverters included), against a
limit of 48,000. The top had 43,368 before halving was added.

The rebuilt step holds one piece at a time. Every move between pieces is an
exact sum of the current piece's four points (section Contour decoder of the
specification), so it walks the same pieces in the same order as the stack
did, and the model is unchanged. Two banks hold the piece's x and y and swap
every cycle, and one adder set moves the bank in front, so a move takes two
cycles. The move and the output are decided a cycle ahead from the judged
piece, so that the adders start from registers.

Each row below synthesizes the top with the project's synthesis script at two
threads, counts cells by unit from the netlist, and then runs the layout stages
to detailed placement with the same tile views. Slack is read with ideal clocks
and wires estimated from the placement, so placed figures are estimates, and
synthesized slack comes before any repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - No halving (ebe46ba)
     - Stack (885670c)
     - One piece
   * - Top, cells without buffers and ties
     - 43,368
     - 57,719
     - 48,518
   * - Top, registers
     - 12,700
     - 15,820
     - 13,475
   * - Decoder, cells (without buffers and ties)
     - 9,949 (9,929)
     - 23,942 (23,885)
     - 15,547 (15,509)
   * - Decoder, registers
     - 2,251
     - 5,371
     - 3,026
   * - Halving step, cells (without buffers and ties)
     -
     - 11,135 (11,114)
     - 2,984 (2,966)
   * - Halving step, registers and clock gates
     -
     - 2,741, none
     - 396, 8
   * - Decoder, worst synthesized slack
     - -94.5 ps
     - -283.3 ps
     - -252.2 ps
   * - Halving step, worst synthesized slack
     -
     - -34.1 ps
     - -150.4 ps
   * - Top, placed WNS and TNS
     - -0.0 ps, 0 ps
     - -0.0 ps, 0 ps
     - -0.0 ps, 0 ps
   * - Decoder and halving step, worst placed slack
     - +35.4 ps
     - +37.4 ps, +46.6 ps
     - +33.4 ps, +34.1 ps
   * - Trial route, busiest spot
     - 106%
     - 132%
     - 104%

The decoder's worst synthesized paths are the output register under
``out_ready`` in the stack's run and the pair sums of stage 7 behind the piece
select in this one. Both place with positive slack. Netlists of equal function
differ from run to run by a few hundred cells in units the change does not
touch, so the top's count carries about that much noise. Four netlists of this
step in slightly different forms gave the top 48,518 to 49,331 cells.

A first version gave all 368 bank flops one clock gate. Placement pulled them
together around it and left 17 decoder paths short of the clock, by up to
59 ps, in stages 5 and 8, the widening and the step's own sums::

    u_decoder.s8_y_right[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  927.01  986.03  -59.02 (VIOLATED)
    u_decoder.u_halve.back[1][45]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  928.06  936.41   -8.35 (VIOLATED)

One gate for each point of each bank placed with no negative slack. The down
and grow registers were also copied for each group of sums, which took the
step's synthesized worst slack from -269 ps to -150 ps.

Rate
----

A record of n pieces whose last piece has depth d keeps the step busy for
8 n - 6 - 2 d cycles and takes 8 n - 5 - 2 d cycles of the decoder's input,
against 6 n - 3 and 6 n - 2 with the stack. A testbench of the step alone
matched the busy count on 400 random halved records of up to 27 pieces. The
decoder took a record of 2 pieces every 9.02 cycles and one of 22 pieces every
161.02 cycles over 500 copies each. In the unit test, the large records take
288,506 cycles against 244,155, the mixed stream 85,725 against 83,712, and
ordinary records still go at one a cycle.

Checks
------

The decoder's unit test passes all 16 cases against the model. It fails 11 of
them on each of three broken copies of the step: a shift and grow sum that
takes 4 B3 instead of 8 B3, a carry constant of 1 instead of 3 in the same sum,
and a bank clock gate that misses the take. The testbench gives the same
results as at 885670c, 10 runs passing and ``contract`` and ``reset`` failing
with the same pixels, whose expected images predate the halving contract.

Not run: the clock tree, routing, sign-off, the equivalence check of the top,
the model's own checks (the model is unchanged) and the other units' tests.
The reworked curve unit is not in this tree, so the top's count above leaves it
out.
