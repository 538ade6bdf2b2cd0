Top placement by data flow
==========================

slice-place-4 places the top from the synthesized netlist of slice-route-3 (same RTL, same bank views of
bank-route-2) with three changes, and judges it by a trial global route of the placed database without a clock
tree (flow/slice/trial_route.tcl, 20 congestion iterations, M2 to M7 at the flow's 0.25 adjustment). The same trial
route was run on the placed database of slice-route-3 for the figures before. Both ran on the machine's own
OpenROAD with 3 and 4 threads.

- The ring pins sit level with the spine, centred on its height, instead of over the south row just below it.
- Every net that reaches the inputs of two or more banks gets one buffer at each bank column, placed between the
  column's two bank pins (571 nets, 2,284 buffers).
- Global placement fences each column's repeaters and return merge into a middle band of the spine at their column,
  and the maintenance unit, configuration and MBIST into a south band. The north band is left to the port
  registers and steering under the north pins.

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
