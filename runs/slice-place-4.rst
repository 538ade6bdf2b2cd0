Top placement by data flow
==========================

slice-place-4 works from the synthesized netlist of slice-route-3 (same RTL, same bank views of bank-route-2) and
judges each change by a trial global route of a placed database without a clock tree (flow/slice/trial_route.tcl:
20 congestion iterations, M2 to M7 at the flow's 0.25 adjustment, clk routed as one net). The same trial route of
the placed database of slice-route-3 gives the figures before. The changes:

- The ring pins sit level with the spine, centred on its height, instead of over the south row just below it.
- Every net that reaches the inputs of two or more banks gets one buffer at each bank column, which drives only
  the column's two bank pins (571 nets, 2,284 buffers, flow/slice/spine.tcl before global placement).
- Fences for the units along the spine were tried and dropped, because global placement diverged with them.

Where the overflow was
----------------------

Every overflow of the top's global route was at the ring pins, none in the spine. The final congestion report of
slice-route-3 holds 42 markers, 31 naming ``ring_in`` and 11 ``ring_out`` nets, all within 3 um of the west or
east edge beside the south row. The trial route of its placed database ends the same way:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1461559        512918           35.09%             0 /  0 /  0
   M3             1806344        565521           31.31%             0 /  2 /  8
   M4             1378617        482045           34.97%             0 /  0 /  0
   M5             1324704        556742           42.03%             0 /  2 /  5
   M6             2027885        224410           11.07%             2 /  0 / 20
   M7             3246016        320112            9.86%             0 /  1 /  6
   Total         11245125       2661748           23.67%             2 /  5 / 39
   Congestion markers: 36
     bank row, west or east end      36
   Nets named in the markers:
     ring_in                         27
     ring_out                         9

Beside the south row a ring pin can only leave the die edge on M6 and M7, since the bank blocks M1 to M5 under it,
and the supply stacks from M5 to M8 take part of the M6 tracks there. 288 pins at one every third M6 track need
all of what is left. In the spine the same pins have every layer from M2 up.

Ring pins level with the spine
------------------------------

The pins were moved on the placed database of slice-route-3 by the new pin script alone, and the trial route was
run again. Nothing else changed, and every overflow is gone:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1806344        549236           30.41%             0 /  0 /  0
   M5             1324704        536659           40.51%             0 /  0 /  0
   M6             2027885        221383           10.92%             0 /  0 /  0
   M7             3246016        285673            8.80%             0 /  0 /  0
   Total         11245125       2577001           22.92%             0 /  0 /  0
   Congestion markers: 1
     spine, column 1                  1

The report file still marks one gcell (capacity 18, usage 19) at x = 180.7 um, y = 226.3 um, in the spine under the
north pins, which the final count does not hold.

The wires to the ring stages are now short, since the stages sit in their fences at the spine's ends, level with
the pins. On the same cells, with placement parasitics and ideal clocks at SS (so before any hold delay cell), the
worst ring input gains 57 ps, although the input buffers still stand where the old pins put them:

.. code-block:: text

   pins                      worst ring input    port wire            slack
   over the south row        ring_in[71]         20.0 fF, 93.2 ps     226.2 ps
   level with the spine      ring_in[217]         6.5 fF, 26.8 ps     282.9 ps

Fences along the spine
----------------------

The first form fenced each column's repeaters and return merge into a middle band of the spine (25.4 um high, at
their column), and the maintenance unit, configuration and MBIST into a south band under the two middle columns
(226 x 30.2 um). The placer's own timing repair about doubled the control units' area inside their fence, and its
target density there rose to 0.90:

.. code-block:: text

   [INFO GPL-0059] Movable instances area:       6129.572 um^2 (+0.31%)
   [INFO GPL-0063] New Target Density:             0.8954

With that fence widened to the whole south band, the routability loop ran 41 rounds (the stock top takes about ten)
and then stopped:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 6390.77 (+144.80%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
   Elapsed time: 50:11.93

So the committed flow keeps only the ring fences and places the other units, the column repeaters among them, by
their connections. The column repeaters have two bank pins and one trunk pin each, so their own wires pull them to
their column.

Column repeaters
----------------

The top was placed again from its synthesized netlist with the pins level with the spine and the column repeaters,
on three threads. Global placement had not finished when this record was written, and the run was stopped: its
routability loop had run 20 rounds in 26 minutes, with the weighted congestion estimate between 1.019 and 1.024 over
the last four, where the placement of slice-route-3 stopped after ten rounds at 1.088 in 12.6 minutes. So no placed
database with the repeaters was routed or timed, and whether they hold the broadcast's slew, and what they cost in
placement time, is open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (trial global route, no clock tree)
     - Placement of slice-route-3
     - Same cells, ring pins level with the spine
   * - Total overflow after 20 iterations
     - 39 (M6 20, M3 8, M7 6, M5 5)
     - 0
   * - Congestion markers in the report
     - 36, all at the ring pins beside the south row
     - 1, in the spine under the north pins
   * - Total wirelength
     - 1,607,818 um
     - 1,557,952 um
   * - Worst ring input at placement (SS, ideal clocks)
     - 226.2 ps
     - 282.9 ps
   * - Nets across the spine at x = 233.7 um (middle)
     - 1,986
     - 1,986

Not done
--------

- The full placement with the column repeaters, its trial route and its timing (above).
- Clock tree, the flow's global route and detailed route. The trial route shows no overflow, but the router's 94
  violations of slice-route-3 lay in the spine between x = 120 and 320 um, where global routing is not congested,
  and only a detailed route can tell whether they remain.
- Timing of the ring inputs after the tree and hold repair, where slice-route-3 lost 302 ps to an HB4 delay cell.
