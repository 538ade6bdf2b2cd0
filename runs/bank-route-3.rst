Bank third pass
===============

bank-route-3 builds the bank again from its global placement with four changes, inside the same abstract (the
LEF of the routed bank is identical to bank-route-2's apart from its date), so one abstract still serves the
top. The RTL is the frozen one.

- Port buffers are BUFx4f. ``buffer_ports`` takes the smallest buffer that the flow may use, and the DONT_USE
  list leaves the HB delay cells to hold repair, so all 1,172 port buffers of bank-route-2 were HB3xp67 delay
  cells. That is the "hold cell" of 405 ps at a bank's broadcast input that flat-timing-3 showed, and the output
  buffer on the worst setup path of bank-route-2. It was never a hold fix.
- The scan flops SDFHx2 to SDFHx4 are freed for repair (the DONT_USE list bars SDF*, which kept ``rd_q`` on
  SDFHx1 driving its loads at 251 ps of slew). Repair upsized 17 of them.
- Slew is repaired at the tree stage with a 35% margin (20% before).
- Setup and hold are repaired on global route, before the SRAM clock nets get their own routes. Run after those
  routes, ``repair_timing`` stopped with EST-0104, twice; run before them, it mended setup to its 20 ps margin and
  hold to 15 ps on the global routes.

.. code-block:: text

                                     bank-route-2                  bank-route-3
   setup WNS at SS, func             -102.5 ps, 24 endpoints       -94.3 ps, 328 endpoints
   worst setup path                  rd_q[45] to rsp_status[1]     cmd_valid to data_q[344]
   setup WNS at SS, mbist            38 endpoints                  -41.4 ps, 8 endpoints
   hold WNS at FF                    -36.5 ps, 80 endpoints        -7.7 ps, 7 endpoints (SRAM write pins)
   slew over 0.32 ns at SS           105 pins, worst 0.370 ns      42 pins, worst 0.384 ns
   router violations                 35                            26 (16 M5 port to strap, 6 M4 shorts,
                                                                       3 M4 and 1 M2 spacing)
   LVS                               2 shorts                      2 shorts (3 short markers)
   global route overflow, final      320                           301
   SRAM-pin setup slack (estimate)   +77.3 ps                      +8.2 ps at g_macro[8] wd_in[19] (limit 25)
   SLVT share                        12.8% of cells                12.4% of cells
   cell area                         2,478.4 um2                   2,584.3 um2
   mean insertion, SS / TT / FF      228.6 / - / 147.4 ps          232.3 / 179.4 / 149.2 ps

The bank's full ``signoff run`` on this bank (bank-signoff-4, six jobs, 1,521 s) passes 24 checks, drc, ir,
gatesim, bench, equivalence, crossings and power among them, and ends FAIL on ``record`` alone besides the open
items, because runs/signoff.csv still holds bank-route-2's figures (cell area, hold, wire length). Open: routing,
lvs, slack and electrical.

The new worst setup path starts at the input port ``cmd_valid``, which enables the capture of 576 ``data_q``
bits. It arrives 500 ps after the reference register's late clock (845 ps at SS), runs through its port buffer
and a tree of two buffers (210 ps), and meets ``data_q`` clocked in the write gate's branch at 266 ps, 80 ps
before the reference register. Global route read this path met after repair; the extracted route is 95 ps
worse. The hold repair at global route mended the SRAM write pins (80 endpoints to 7) but took the SRAM-pin
setup slack from +77.3 to +8.2 ps, under the 25 ps that the specification asks (an estimate, since it rests on
the typical-only SRAM view). The port-to-strap spacing at y = 0.3 um and the M4 shorts in the channel mouths
are unchanged in kind.

Not done here: a scripted ECO on the routed bank (Vt swaps on the ``cmd_valid`` tree, which need no routing),
and the pin tracks beside the straps, which change the abstract.

A threshold-swap ECO was tried on this bank's routed database, as a hook ahead of the flow's final report:
the bank's own extraction read at both corners, then ``repair_timing -setup -setup_margin 25 -sequence vt_swap``,
which changes no footprint and so no wire. On that extraction the flow's constraints read setup -115.3 ps
(371 endpoints) and hold -7.7 ps. The first swap crashed the tool (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster`` through the global router's
database callback, with no global route loaded in the session). No swap was made, and the hook was not kept.
