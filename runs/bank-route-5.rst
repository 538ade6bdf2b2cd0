Bank fifth pass
===============

bank-route-5 builds the bank from a clean checkout of commit 9149d12 (``make -k -j2 signoff-bank slice`` after
``make -j2 bank slice-place``, the first two phases of ``make signoff``; eight threads for the bank, 90 minutes to
GDS). The one change from bank-route-4 is the scan constraints of the flow: ``scan_in`` is timed with sign-off's
500 ps input budget and both scan inputs with the 40 ps hold budget (flow/constraints/l3d_bank_scan.sdc). The RTL is
the frozen one.

Sign-off: bank-signoff-7 (``signoff run signoff/l3d_bank.toml -j 3 --record``), OPEN with 23 passed; open: routing,
LVS, slack and electrical.

.. code-block:: text

                                     bank-route-4 (bank-signoff-6)        bank-route-5 (bank-signoff-7)
   setup WNS at SS, func             -75.2 ps, 69 endpoints               -14.9 ps, 2 endpoints (16.5 ps in all)
   worst setup path, func            scan_in[0] to address_q[5]/SI        flip_q[5] to g_macro[2] wd_in[43]
   setup WNS at SS, mbist, capture   -76.5 ps, 114 endpoints              -14.9 ps, 2 endpoints
   hold WNS (sign-off figure)        +3.7 ps, none missed                 +1.3 ps, none missed
   slew over 0.32 ns                 26 at SS (worst 0.371 ns), 9 TT,     77 at SS, 69 TT, 82 FF (worst 0.391 ns
                                     16 FF                                at data_q[136] SE, FF)
   router violations                 5                                    5
   LVS                               1 short (VSS to g_macro[3]           1 short (VDD to g_macro[0] we)
                                     rdata[24])
   global route overflow, final      240                                  211
   cell area                         2,579.0 um2                          2,531.4 um2
   power (sign-off)                  59.10 mW                             59.04 mW

The detailed router's passes: 9,089, 1,722, 1,490, 197, 55, 40, 40, 7, 7, 5, 5. The five left sit at SRAM pins
again: M2 spacing of g_macro[3] rdata[60] to g_macro[7]'s obstruction at (66.95, 50.84) um and of net2747 to
g_macro[6]'s at (58.63, 50.22) um, M4 spacing of g_macro[6] wdata[4] at (58.66, 53.24) um, and two M4 shorts of
g_macro[0]'s write enable, to VDD and to g_macro[7]'s obstruction, at (82.64, 50.27) um, which is the LVS short.

What the figures say
--------------------

- The address_q[5] paths no longer lead in any mode: with the scan input timed as sign-off times it, the hold repair
  no longer put four HB4 cells on ``scan_in[0]``. Setup is 60 ps better and two endpoints miss, both SRAM write
  data from ``flip_q`` through the check macro's encoder; the flow's own final report read -14.93 ps on the same
  pin. Both rest on the typical-only SRAM view (estimates).
- Slew got worse: the scan enable nets of the ``data_q`` and ``buffer_data`` flops reach 0.39 ns at their SE pins in
  every mode and corner. The net is constant in the at-speed modes, but sign-off's limit holds on every pin. Not
  yet read further; the next step is the scan enable's buffering (a tree of its own after placement).
- The router's five violations and the one LVS short stay at the SRAM pins near y = 50 to 53 um, in the mouths
  between the two macro rows; they moved between nets from bank-route-4, so they come from the pin access there,
  not from one net.
- The top's clock tree and routing began on these views in the same checkout; that run had not ended when this
  record was written, and it is not recorded.
