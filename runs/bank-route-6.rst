Bank sixth pass: a fanout limit for the scan enable's tree (not adopted)
========================================================================

bank-route-6 tests one cause of the slew misses of bank-route-5 (77 pins at SS, all scan enable pins of
``data_q`` and ``buffer_data``). The placed bank is that of the release run's bank (commit 489e9e5, the same
database as bank-route-5); the flow was run again from the clock tree on, eight threads, with one change in
flow/bank/cts_attach.tcl: ``set_max_fanout 20 [current_design]`` ahead of the ``repair_design`` after the tree.
Sign-off ran only the four open groups (``signoff run signoff/l3d_bank.toml --only
slack,electrical,routing,lvs -j 3``, a partial run).

Cause read before the run, on the routed bank of bank-route-5: the worst pins hang on one net, net3551, 62 SE
loads over 22 by 14 um driven by a BUFx8. Its pin load is 50 to 65 fF and its wire 17.5 fF, and the slew at the
far pins is 374 ps at SS and the same at FF, so the wire's resistance sets it, not the driver. The placement
estimate that the repair after the tree sizes against read 157 ps on that net, which its 35% slew margin passes.

.. code-block:: text

                                     bank-route-5                         bank-route-6 (fanout limit 20)
   buffers from repair after tree    13 in 6 nets                         361 in 155 nets (151 fanout misses)
   global route overflow, final      211                                  318
   flow's estimate on global route   setup -36.3 ps, hold +16.6 ps        setup -41.0 ps, hold +18.1 ps
   router violations after passes    5                                    14
   LVS                               1 short                              2 shorts
   slew over 0.32 ns at SS           77 (worst 0.391 ns, SE pins)         11 (worst 0.341 ns, logic pins);
                                                                          none at TT or FF
   setup at SS, func                 -14.9 ps, 2 endpoints                -41.6 ps, 7 endpoints (rd_q[373] to
                                                                          rsp_status[1])
   setup at SS, mbist and capture    -14.9 ps                             -47.9 ps, 24 and 26 endpoints
                                                                          (bist_addr[7] to address_q[7])
   hold at FF                        +1.3 ps                              -5.0 ps, 2 endpoints (SRAM write data)

What it decided
---------------

- The fanout limit removes the scan enable misses (77 to 11 at SS, none at TT and FF), which confirms the cause.
- It is not adopted: the limit holds for every net, so the repair split 155 nets, and the 361 buffers cost
  routing tracks in the SRAM row mouths (overflow 318, 14 router violations, 2 LVS shorts) and setup on the
  bank's control paths. The flow stays as it was in the release run.
- Next: limit the fanout of the scan enable's tree alone (its nets found from ``scan_en`` through buffers, and
  each leaf rebuffered by location after placement), so that no other net is touched.
- The port_buffers item of the electrical check fails in both runs, and was not in the pending row before:
  ``scan_out[3:0]`` are the chains' last flops' outputs, which also drive logic, with no buffer at the port.
  The flow's port buffering runs before the chains are stitched. Not yet fixed.
