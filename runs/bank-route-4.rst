Bank fourth pass
================

bank-route-4 builds the bank from synthesis (``make bank``, eight threads, 90 minutes) with four changes from
bank-route-3, all committed before the stage that reads them ran. The RTL is the frozen one.

- A minimum input delay of 40 ps at every input but the scan ports (Specification, Timing budgets; Design
  review, R21), so that the bank no longer puts delay cells at its broadcast pins.
- Ports two tracks clear of each M5 supply strap (one spacing before).
- Repair on global route with 60 ps of setup margin and 25 ps of hold margin (20 and 15 before).
- The abstract writes each M5 supply strap as 6 um pin pieces (40 straps). The routed bank's abstract is
  byte for byte the placed bank's, which the top was placed against.

The tree builder ran with the flow's stock arguments: ``-balance_levels`` was tried in the configuration and
taken out before the tree stage ran, since the tool reports it obsolete and its command only warns.

Sign-off: bank-signoff-6 (``signoff run signoff/l3d_bank.toml --record -j 3``, 51 minutes), OPEN with 24 passed,
the same four open checks as bank-signoff-5.

.. code-block:: text

                                     bank-route-3 (bank-signoff-5)        bank-route-4 (bank-signoff-6)
   setup WNS at SS, func             -94.3 ps, 328 endpoints              -75.2 ps, 69 endpoints
   worst setup path, func            cmd_valid to data_q[344]             scan_in[0] to address_q[5]/SI
   setup WNS at SS, mbist            -41.4 ps, 8 endpoints                -76.5 ps, 114 endpoints
   worst setup path, mbist           rd_q[553] to mnt_status[1]           bist_addr[5] to address_q[5]/D
   hold WNS (sign-off figure)        -7.7 ps at FF, 7 SRAM write pins     +3.7 ps, none missed
   slew over 0.32 ns                 42 at SS (worst 0.384 ns)            26 at SS (worst 0.371 ns), 9 TT, 16 FF
   router violations                 26                                   5
   LVS                               2 shorts                             1 short (VSS to g_macro[3] rdata[24])
   global route overflow, final      301                                  240
   SRAM-pin setup slack (estimate)   +8.2 ps                              -7.7 ps at g_macro[8] wd_in[18]
   insertion, SS / TT / FF           232.3 / 179.4 / 149.2 ps             232.8 / 180.9 / 151.2 ps
   cell area                         2,584.3 um2                          2,579.0 um2

The detailed router's passes: 9,004, 1,946, 1,662, 167, 78, 18, 18, 5, 5, 5, 5. None of the 16 port-to-strap
markers of bank-route-3 is left. The five left sit at SRAM pins: M2 and M4 spacing between net3686 and net2715 and
the obstruction of ``g_macro[6]`` and ``g_macro[2]`` at x = 58.6 um, and one short of ``g_macro[3]``'s
``rdata[24]`` to VSS on V4 at (67.74, 52.19) um, which is the LVS short.

What the figures say
--------------------

- The cmd_valid paths no longer lead: the wider setup margin on global route mended them.
- The worst setup paths in every at-speed mode now end at ``address_q[5]``, the first flop of scan chain 0, behind
  hold cells from the flow's hold repair. Its SI pin from ``scan_in[0]`` carries four HB4 cells (515 ps at SS) and
  its D pin from ``bist_addr[5]`` three (374 ps). The flow gave ``scan_in`` the whole cycle and no minimum delay,
  so its hold repair saw no setup cost, while sign-off times the same pin with the 500 ps input budget in func,
  mbist and capture. The flow's constraint for the scan inputs is changed to sign-off's budget and the 40 ps
  hold budget (flow/constraints/l3d_bank_scan.sdc); no bank has been built with it yet.
- Hold passes in every mode, and the SRAM write pins with it, but the SRAM-pin setup slack fell from +8.2 to
  -7.7 ps: the check macro's write data comes through the encoder, and the hold delay that its shortest input
  needs at FF sits on the common end of its longest path at SS. Both figures rest on the typical-only SRAM view
  (estimates).
