Top placement closure
=====================

These runs take the top from 589 ps short of the 1.0 ns clock to 19 ps of
slack after detailed placement, at SS with the functional constraints, the
droop derate, 5% OCV, 30 ps of uncertainty, scan flops and clock gates. Clocks
are ideal and wires are estimated from the placement, so every figure is an
estimate. The tile takes part as its placed abstract and slow timing view, one
copy of which was kept for all runs so that every run saw the same tile.

Each run synthesizes the top with ``make synth-top`` and then runs the layout
stages one by one, as the first placement record describes, with the top's own
detailed placement stage ``flow/top_place.tcl`` in place of the shared one from
run 1 on. Slack is read with ``scan_en`` held at 0, as in
``reports/place.rpt``. A run takes about two minutes, most of it in repair.

Run 1: scan chains through the tiles
------------------------------------

Chains 0 to 3 ended in tile 7's lockup latch, which opens on the falling edge,
and went straight to ``scan_out`` under tiles 0 and 1, 560 um away. The
functional mode times that wire against the 400 ps output budget::

    500.00  500.00   clock clk (fall edge)
    149.70  649.70 v u_tile7/east_scan[3] (ras_tile)
    ...
     21.38 1154.54 v output16924/Y (BUFx6f_ASAP7_75t_SL)
                -589.39   slack (VIOLATED)

Repair also gave up early. It judged the clock out of reach on this path and on
``scan_en``, whose 450 ps input delay reached the scan enable of every top flop,
and it left most cells in RVT. A run that only relaxed ``scan_en`` stayed at
-601 ps.

The top scan stitching now starts and ends chains 0 to 3 in the top's own
rising-edge flops. A flop beside ``scan_in`` and a flop and a lockup latch
beside tile 0's west pin lead into the tiles, so that tile 0 sees the sender
its constraints assume. A flop beside tile 7's east pin takes the bit within
the half cycle, and two more carry it to a flop beside ``scan_out``. Chains 4
to 7 split the other top flops into equal bands as before. The top's placement
stage gives ``scan_en`` the shift period, as the later stages already do.

.. list-table:: Run 1, same netlist
   :header-rows: 1

   * - Failing group
     - Before
     - After
   * - ``u_tile7/east_scan`` to ``scan_out`` (4)
     - -589.4 ps
     - met
   * - Decoder widening, ``skid_valid`` to ``spread_q``
     - -367.2 ps
     - -79.1 ps
   * - Decoder, from ``s3_y`` to stage 4
     - -362.8 ps
     - -125.5 ps
   * - Decoder output to the pools' ``wd_in``
     - -347.9 ps
     - -166.6 ps
   * - Reorder to ``pix_data``
     - -202.1 ps
     - -105.1 ps
   * - ``rst_n`` to the packet decoder and status
     - -186.1 ps
     - -59.5 ps
   * - WNS, TNS
     - -589.4 ps, -55,025 ps
     - -166.6 ps, -14,230 ps

Run 2: reorder output, pool write data and tile reset
-----------------------------------------------------

The three entries of the reorder's output queue were read through a one-hot
select of 256 bits each, and the multiplexer then drove the pixel pins under
tiles 2 to 6. The presented beat now has its own register, which loads from the
two spare entries or the landing read, so ``pix_data`` comes from flops. Only
its clock gate, the spares' gates and the count see ``pix_ready``. The count,
hold and skid depth are unchanged.

Each pool's write data was selected by the engine's port reservation, which
waits on the insertion's pool choice, so that choice fanned out to 128 pins of
each pool. The data is now selected by the engine's own write-back, which holds
the port in every cycle without hold. The enables and address still follow the
reservation.

``rst_n`` fed the tile reset copies at the east end of the row from the west
pin. The tiles now take a second copy and leave reset one cycle after the curve
unit, which sends nothing while it clears the bucket table. The packet decoder,
reorder and status keep the pin, as the interface, section Reset, asks.

.. list-table:: Run 2
   :header-rows: 1

   * - Failing group
     - Before
     - After
   * - Decoder output to the pools' ``wd_in``
     - -166.6 ps
     - -33.0 ps
   * - Reorder to ``pix_data``
     - -105.1 ps
     - met
   * - ``rst_n`` paths
     - -59.5 ps
     - met
   * - Decoder, inside
     - -125.5 ps
     - -61.1 ps
   * - WNS, TNS
     - -166.6 ps, -14,230 ps
     - -61.1 ps, -544 ps

Run 3: decoder pipeline and legalization before repair
------------------------------------------------------

The decoder's arithmetic was built as chains of full adders, 14 to 17 in a row
for a 20-bit sum, which synthesis rated as meeting the clock and which took 50
to 60 ps each once placed::

     64.30   64.30 v u_decoder.s3_y[2][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     58.21  166.89 ^ u_decoder._07160_/CON (FAx1_ASAP7_75t_R)
     ...
     68.69  935.07 ^ u_decoder._07184_/CON (FAx1_ASAP7_75t_R)
               -125.46   slack (VIOLATED)

The decoder now has eight stages in place of six, with no more than one such sum
in each. The entry is registered before any arithmetic, since the skid select
fans out to every bit. The B-spline widening takes three stages: the dividends
v, then 85 h and h + l of the dividend's high and low bytes, then the near point
plus 85 h plus floor((h + l) / 3), which is exactly floor(v / 3). The orient
stage adds the pairs of points, and the check stage the sums of the split, so
the split itself only shifts. The decoder unit test passes all ten cases, at
0.845 items a cycle as before.

The first run of this netlist read -281 ps, because repair had placed the pool
write-data gates in the channel between the pools, which holds no rows, and the
final legalization moved them above the memories. The top's placement stage
now legalizes before repair, so that repair sees cells where they stay.

.. list-table:: Run 3
   :header-rows: 1

   * - Failing group
     - Before
     - Legalized after repair
     - Legalized before repair
   * - Decoder output to the pools' ``wd_in``
     - -33.0 ps
     - -281.0 ps
     - met
   * - Decoder, inside
     - -61.1 ps
     - -31.0 ps
     - -24.2 ps
   * - ``rst_n`` to ``ctr_ready``
     - met
     - -5.4 ps
     - -9.8 ps
   * - WNS, TNS
     - -61.1 ps, -544 ps
     - -281.0 ps, -7,155 ps
     - -24.2 ps, -194 ps

Run 4: decoder stall control and rows beside the pool pins
----------------------------------------------------------

The decoder's stall control ran from the curve unit's ``dec_ready``, which the
insertion decides late in the cycle, back through all eight stages to the load
enables of the widening (-4.4 ps). A spare register beside the output now takes
a beat while ``out_ready`` is low, so the earlier stages move on registered
state and ``out_ready`` reaches only the output register. The reach compares of
the widening moved to its second stage, and the middle sum of the split to the
split stage.

With these, the write data path to the pools came back at -72 ps. Its gates sat
above the pools and drove the pins through up to 84 um of the 16 um channel,
which holds no rows. The floorplan now widens the pools' channel to 20 um, so
that rows of 16 um survive between the halos and the insertion's last gates and
the write-data multiplexers sit at the pins. The band buffers keep 16 um.

.. list-table:: Run 4
   :header-rows: 1

   * - Failing group
     - Before
     - Stall control and sums
     - 20 um pool channel
   * - Decoder output to the pools' ``wd_in``
     - met
     - -71.8 ps
     - met
   * - Decoder, inside
     - -24.2 ps
     - -56.4 ps
     - met
   * - Engines and free maps
     - met
     - -48.1 ps
     - met
   * - ``rst_n`` to ``ctr_ready``
     - -9.8 ps
     - -11.8 ps
     - -1.6 ps
   * - WNS, TNS
     - -24.2 ps, -194 ps
     - -71.8 ps, -1,566 ps
     - -1.6 ps, -1.6 ps

The middle column shows how far one netlist change moves the placement. Its
decoder path ran from the winding flag through the swap of the outer pairs.

Run 5: reset-to-ready path and repair effort
--------------------------------------------

``rst_n`` reaches ``ctr_ready`` through one AND gate in the 120 ps that the
port budgets leave, and the two port buffers took about 50 ps of it. The top's
placement stage takes these two buffers off after buffering the ports. Repair
also weighs slack against cell area for the whole die. The top's cells are a
seventh of its placed area, so it now spends area more freely, closes every end
within reach, and aims 20 ps past the clock for the tree and routes to come.
Repair takes 50 s in place of 13 s, and cell area grew by 5 um\ :sup:`2`.

.. list-table:: Run 5
   :header-rows: 1

   * - Failing group
     - Before
     - Port buffers off
     - Repair effort
   * - ``rst_n`` to ``ctr_ready``
     - -1.6 ps
     - +37.3 ps
     - +34.3 ps
   * - Decoder output to the pools' ``wd_in``
     - met
     - -15.8 ps
     - met
   * - WNS, TNS
     - -1.6 ps, -1.6 ps
     - -15.8 ps, -50 ps
     - +15.3 ps, 0 ps

Results
-------

The last run is the netlist of ``make synth-top`` with every change above.

.. list-table:: Top after detailed placement, SS
   :header-rows: 1

   * - Reading
     - First placement
     - Last run
   * - WNS, scan_en at 0
     - -589.4 ps
     - +19.3 ps
   * - TNS
     - -55,025 ps
     - 0 ps
   * - Cells, cell area
     - 54,292, 8,582.8 um\ :sup:`2`
     - 52,893, 8,596.3 um\ :sup:`2`
   * - SLVT, LVT, RVT
     - 12.4%, 25.0%, 62.6%
     - 13.1%, 16.7%, 70.2%
   * - Trial global route
     - routable, busiest spot 103%
     - routable, busiest spot 100%

The closest paths left are ``rst_n`` to ``ctr_ready`` (+19.3 ps), the first
stage of the decoder's widening (+27.3 ps), the pool write data (+28.6 ps) and
the engines' inverse dividers (+46.4 ps).

.. list-table:: Top cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - Top level
     - 3,152
     - 2,846
     - 524
     - 525
   * - ``u_curves``
     - 25,450
     - 25,587
     - 8,310
     - 8,310
   * - ``u_decoder``
     - 8,574
     - 9,720
     - 1,435
     - 2,251
   * - ``u_packet``
     - 683
     - 719
     - 262
     - 262
   * - ``u_reorder``
     - 2,219
     - 2,982
     - 1,057
     - 1,053
   * - ``u_status``
     - 40
     - 41
     - 11
     - 11
   * - Total
     - 40,118
     - 41,895
     - 11,599
     - 12,412

The decoder's 816 new registers are mostly the entry register (130), the
widening's two new stages, the spare output beat (163) and the sums of the
split. The reorder's 763 new cells are mostly the buffers of the two selects
into the presented beat.

The same layout stages on the first netlist give -0.6 ps and -1.2 ps of TNS, so
the stages alone nearly close the top and the RTL changes give the 20 ps of
margin.

The scan hops were read in both modes on the last run. In the functional mode
the lockup latch reaches tile 0 with at least 347.0 ps of setup slack, the bit
from tile 7 reaches its first top flop with at least 181.2 ps, and the flops
beside the scan pins meet the port budgets with 379.2 ps and 432.0 ps. Hold on
these hops is at least 29.3 ps, at the flop behind ``scan_in``. In shift mode
every hop has over 4.6 ns of setup slack. The scan shift simulation of the
placed top with the placed tile netlist passed all eight chains (9,830 to 9,838
flops through the tiles, 3,097 in the top), and the floorplan check passed its
eight checks.

The testbench passed all 12 runs on the final RTL, with the same figures as
before: 8.00 cycles a row in ``dr1``, 8.56 in ``dr3``, 9.00 for DR5, and 65,536
pixels in 2,048 cycles in ``workload``. The decoder, reorder and curve unit
tests passed.

Adder cells in synthesis
------------------------

Most late paths above were chains of the kit's full-adder cell. A synthesis of
the run 2 RTL with the full-adder and half-adder cells left out of use gave
-44.9 ps and -285 ps of TNS in place of -61.1 ps and -544 ps, for 2,666 more
cells (6.5%) and 283 um\ :sup:`2`. The synthesis script was left as it is, and
the runs above use it.

Not checked
-----------

- No clock tree, hold repair or routing was run. The clock gate of the
  presented beat takes ``pix_ready``, and its enable path (+238 ps at placement)
  loses the gate's own insertion delay once the tree is built.
- Hold was read with ideal clocks only. The head latches and tail flops add
  hold paths between top flops and tiles that the tree must keep.
- The figures rest on the placed tile's abstract and the typical SRAM views, so
  they are estimates.
- Placement noise between netlists was up to 40 ps on the pool write data, and
  only one placement seed was run.
