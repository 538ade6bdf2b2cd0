Top sixth pass: north wires kept on M7, no delay cells as repeaters, scan_out buffers
===================================================================================

slice-route-6 routes the top again from placement with three changes that the routed top of release-1
(slice-signoff-6) asked for. Synthesis and the floorplan were not run again: none of the three files that changed
is read before placement, so the run started from release-1's floorplan stage on this machine (its files'
dates were brought forward so that the flow's own makefile took them as current). Placement, the clock tree,
global route with repair, detailed routing on twelve threads and the final report ran as ``make slice-route``
runs them: placement from 04:16 to 04:26 UTC, then the clock tree, global route and detailed routing from 04:52
to 06:15 (the first global route, with the narrower region described below, was stopped).

What changed
------------

- North channels (flow/slice/global_route.tcl). In release-1, 265 of the 1,075 north port nets (82 inputs, 183
  outputs) went down the channels between the north banks on M3 and M5 instead of straight down over the banks on
  M7: every one with its pin within 25 um of a channel, since a channel offers the global router more vertical
  layers. ``req_data[1]`` then had 146 um of M3 (5.2 kOhm, 36 fF). The channels hold no cells and no bank pins
  (the banks' pins all face the spine), so M2 to M6 there now get no global-route capacity from the banks' lower
  edge to their upper edge. A first try with the region ending at the banks' sides left six nets running 145 um on
  M3 or M5 in the routing cells that straddle a bank's side; the region now reaches 1 um over each side. Global
  route then put all 1,075 north nets on M7 above the spine (read from route.guide), with no overflow.
- Delay cells as repeaters (flow/slice/cts_repair.tcl, route_repair.tcl). repair_design had taken HB1 delay cells
  as long-wire repeaters: 167 of them in release-1's top, three in a row behind ``req_data[1]`` costing 180 ps at
  SS. The HB cells are now barred from repair_design and from setup repair in both stages and left to hold
  repair, as the ECO stage already did.
- ``scan_out`` buffers (flow/slice/scan_stitch.tcl). The top's own four chains end at ports that the RTL ties
  low, so buffer_ports gave them no buffer, and their scan-enable AND gates drove the ports (sign-off's port buffer
  check, release-1). Such a port now gets a BUFx4f beside its gate when the chains are stitched ("36 gated, 4
  given a buffer" in the placement log).

Results
-------

.. code-block:: text

                                      release-1 top (slice-signoff-6)       slice-route-6 (partial sign-off)
   north nets on M3/M5 in channels    265                                   0
   global route overflow              0                                     0
   router violations                  0 after five passes                   0 after five passes
   setup WNS at SS, func              -62.0 ps, req_data[1], 81 endpoints   -53.0 ps, ring_in[36], 68 endpoints
   hold WNS at FF                     -2.9 ps, 2 endpoints                  +11.6 ps (+19.9 ps at SS)
   slew misses at SS / TT / FF        104 / 29 / 14, worst 0.508 ns         60 / 0 / 0, worst 0.402 ns
   scan_out port buffers              missing on scan_out[3:0]              pass

The north inputs now meet setup. What is left:

- Setup -53.0 ps on 68 ring inputs. Each ring input carries three HB4 hold cells (377 ps at SS) from the flow's
  hold repair, between the port and its register in ``u_ring_west``, which is clocked 86 ps before the port
  budgets' reference at SS. Without them the path would have about 0.3 ns to spare. This is the skew of the
  ring registers' clock branch (item 1 of the closure work), not the ring's wires.
- 60 slew misses at SS, all at the first cell behind a north input, at the spine end of its 146 um M7 wire, which
  the boundary's BUFx2 drives with no repeater: no rows lie over the north banks or in the channels, so no
  repeater can stand on the wire.

The flow's own final report read setup -50.2 ps (the same ring path) and TNS -0.90 ns.

Sign-off and checks
-------------------

Both recorded runs read the final databases: bank-eco-12 for the bank, slice-route-6 for the top with bank-eco-12's
views and its GDS merged in (``make signoff-bank-record``, ``make signoff-slice-record``, then ``make -k checks``).
A first recorded top run was stopped and its results dropped: a second ``make`` started beside it had begun to
rebuild the bank's ECO in the same folder and removed the bank views that the top's run reads.

.. code-block:: text

   run                          verdict        passed  open
   bank-signoff-12 (--record)   SIGNOFF OPEN   27      routing (1 router violation at an SRAM side)
   slice-signoff-7 (--record)   SIGNOFF OPEN   25      slack, clocks, electrical, levels

- slice-signoff-7: setup -53.0 ps at SS (68 ring inputs), hold +11.6 ps at FF and +19.9 ps at SS; 60 slew misses
  at SS; clock slew 65.5 ps at TT on three sinks of clknet_leaf_54_clk_regs (limit 60; release-1 had 57.6 ps on
  another placement); DRC, LVS, routing, IR drop (0.82%), power (497.2 mW with the banks, SRAMs at 3.5 mW each,
  an estimate) and the rest pass; mutants 30 of 30 and 19 of 20 in control logic.
- bank-signoff-12: setup +33.9 ps in func and +11.4 ps in capture at SS, hold +5.9 ps at FF and +27.3 ps at SS,
  electrical, LVS, DRC, IR drop (0.37%) and power (59.04 mW) pass; routing is open on the one marker.

The project's checks on this pair:

.. code-block:: text

   check                  result
   floorplan and scan     pass
   four-state reset       pass on the RTL and on the netlists
   MBIST on the netlists  pass: 10,501 cycles on the RTL and on the routed top with eight routed banks (zero
                          delay), the planted-fault run too
   scan shift             pass: 4 chains of 567 flops in the bank; 36 chains of 567 to 1,084 flops, 22,479 in all
   SRAM-pin slack         pass: 35.6 ps in the bank alone, 40.7 ps in the top, at g_macro[2] wd_in[43] (limit
                          25 ps; an estimate on the typical-only SRAM view)
   SLVT share             pass: bank 12.6% (2,148 of 17,019 cells), top 21.5% (9,099 of 42,246)
   flat timing            fail: setup -29.1 ps at SS in func, mbist and capture (the same ring inputs); hold
                          passes in all eight sessions (+3.3 ps at FF)
   clock arrivals         fail: 6 of 214 figures (8 before); the bank registers 44.2 ps ahead of the top's mean
                          at SS (80.0 before), the bank pins spread over 17.2 ps, the views and flat timing 16.1
                          to 19.6 ps apart at SS

The top's product moved on to slice-eco-6, the top's ECO stage run on this database (runs/slice-eco.rst), which
clears the ring inputs' setup.
