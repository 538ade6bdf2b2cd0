Bank second pass
================

bank-route-2 takes the bank of bank-route-1 to GDS again with three fixes inside the same abstract: every signal
pin and every M5 supply shape of the abstract is unchanged, so the top of slice-route-2 still fits it (the only
difference is two VSS straps that no longer hang 0.019 um below the die). The RTL is the frozen one.

- The rows start one row pair above the south edge (``CORE_AREA``). In bank-route-1 the lowest VSS rail lay on
  the edge, half outside the die, and had no vias, which cut off 374 pins. Each of the lowest rails now has 61
  vias. The band keeps its top at 42.12 um, now 77 row pairs (54.1% of the counted area).
- The SRAM clock nets get a 0.12 um M5 rule and are routed again on their own on M4 and M5 after global route.
  The router had taken them for leaf nets of the tree, which it routes on the signal layers, so they ran on M2
  and M3 (476 ps of slew at the pin). The attach step estimates them at that width and tries six taps each.
- Slew is repaired in the tree stage with a 20% margin, and setup there with 50 ps in hand.

Global route now holds at about 100 overflow in the mouths of the middle and east channels, where the wide SRAM
clock nets add about 70 tracks of demand, and it stops at ten iterations. The flow's incremental routes get the
same allowance, and the antenna pass, which has no diode here, is skipped.

.. code-block:: text

                                  bank-route-1        bank-route-2
   setup WNS / TNS, flow, SS     -65.6 / -7,184 ps    -102.5 / -999 ps
   hold at SRAM write pins, TT   -46.2 ps             -8.4 ps
   hold at SRAM write pins, FF   -94.9 ps             -36.5 ps
   SRAM clock-pin slew, TT       64 to 480 ps         72 to 207 ps
   slew over 0.32 ns, SS         38 pins              105 pins
   router violations             17                   35
   cells (with taps), area       16,398, 2,441.8 um2  17,345, 2,496.5 um2

The bank's full ``signoff run`` on this bank (bank-signoff-2, eight cores, 944 s, figures recorded in
runs/signoff.csv) ends OPEN with 23 checks passed, gatesim on both netlists, drc, equivalence, crossings and
mutants among them:

.. code-block:: text

   PASS  grid         7 of 7 items passed     (bank-route-1: the cut-off VSS rail)
   PASS  ir           2 of 2 items passed     VDD 0.48%, VSS 0.31% (at most 1.0%; bank-route-1: 14.7%)
   OPEN  lvs          6 of 7 items passed     2 shorts: VDD to g_macro[4].u_sram.rdata[39], VSS to g_macro[3].u_sram.rdata[2]
                                               to g_macro[3].u_sram.rdata[56] to g_macro[7].u_sram.rdata[24]
   OPEN  routing      4 of 10 items passed    16 M5 port-to-strap spacing at y = 0.3 um, 11 M4 short markers, M4 spacing,
                                               all but the first kind in the mouths of the middle and east channels
   OPEN  slack        61 of 72 items passed   setup -102.5 ps at SS (rd_q[45] to rsp_status[1]), hold -36.5 ps at FF
                                               (data_q[476] to g_macro[3] wd_in[39])
   OPEN  electrical   12 of 25 items passed   105 pins over the slew limit at SS, worst 0.370 ns
   SIGNOFF OPEN l3d_bank (not signed off): 23 passed; open: routing, lvs, slack, electrical

The grid and the drop are fixed, and hold at the SRAM pins is much closer. The shorts are new and come from the
overflow that global route leaves in the channel mouths: the wide SRAM clock rule costs those mouths about 70
tracks. The worst setup path starts at ``rd_q``, whose flops now drive their loads with 256 ps of slew, and most
slew misses sit on the scan enables of ``rd_q`` and their buffer tree, which the 20% margin did not cover.

The project's own checks on the routed database: the SRAM-pin setup slack in func at SS is +77.3 ps (limit 25,
+28.5 in bank-route-1; an estimate, since it rests on the typical-only SRAM view), after the check rejected the
same database under a 900 ps uncertainty, and the SLVT share is 12.8% of 16,725 cells.

.. code-block:: text

   PASS SRAM pin slack: worst 77.3 ps at g_macro[6].u_sram.u_macro/wd_in[56] (limit 25), 666 pins on 9 macros
   PASS SLVT share: 12.8% of cells (2142 of 16725, limit 25%), 11.7% of area (291.1 of 2478.4 um2)

Next for the bank: the SRAM clock rule on M5 only above the band (or the stock width with a buffer nearer the
pin), so that global route converges again; a slew margin of about 35%; a second tap pass for the SRAM clocks,
seven of which arrive 25 to 35 ps after the register mean; repair of rd_q to rsp_status at the tree stage; and the
port-to-strap spacing, which neither pass fixed.
