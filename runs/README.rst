Runs
====

One row per run that decided something. Slack is at the SS corner in func mode, with ideal clocks up to
placement and the flow's own estimate of the wires. Area is the die. DRC is counted only on routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - bank-place-1
     - l3d_bank
     - clock tree
     - -84 (placed), -96 (tree)
     - -28.3 (placed), -18.9 (tree)
     - +16.6 (tree)
     - not routed
     - not routed
     - 13,997
   * - bank-place-2
     - l3d_bank
     - detailed placement
     - +4.4
     - 0
     - not repaired yet
     - not routed
     - not routed
     - 13,997
   * - bank-grt-1
     - l3d_bank
     - global route, stopped
     - -145 (tree, flow mode)
     - -29.4 (tree, flow mode)
     - -7 after repair
     - 14,766 congested cells in the last report, not converging
     - not routed
     - 13,997
   * - slice-place-1
     - l3d_slice
     - detailed placement, trial global route
     - -546
     - -134
     - 0 (fast, ideal clocks)
     - 569,387 in the trial route
     - not routed
     - 142,106
   * - slice-place-2
     - l3d_slice
     - detailed placement
     - -285
     - -35.5
     - not judged
     - not routed
     - not routed
     - 142,106
   * - bank-grt-2
     - l3d_bank
     - global route, stopped
     - -20.5 (tree, flow mode)
     - -1.3 (tree)
     - -28 after repair
     - 8,280 at the 15th iteration, rising
     - not routed
     - 15,279
   * - bank-grt-3
     - l3d_bank
     - global route, stopped
     - +7.2 (tree)
     - 0 (tree)
     - -16 after repair
     - 5,362 at the 25th iteration, not converging
     - not routed
     - 15,513
   * - bank-grt-4
     - l3d_bank
     - clock tree, failed (RSZ-0060)
     - +2.7 (tree)
     - 0 (tree)
     - -61.7, 3,113 buffers
     - trial on the placed bank: 101 (M5 at 0.25), 0 (M5 at 0.10)
     - not routed
     - 15,513
   * - top-3
     - l3d_slice
     - clock tree, stopped
     - -367 (placed), -12 (tree)
     - -72.9 (placed)
     - -48, stopped
     - 794,120 in a trial
     - not routed
     - 153,212
   * - top-4
     - l3d_slice
     - clock tree, failed (RSZ-0060)
     - -190 (placed), -62 (tree)
     - -9.0 (placed)
     - -32 after 8,088 buffers
     - 469,306 in a trial
     - not routed
     - 153,212
   * - top-5
     - l3d_slice
     - placement (85.32 um spine)
     - -58
     - -0.16
     - not judged
     - 26,508 in a trial
     - not routed
     - 174,162
   * - bank-route-1
     - l3d_bank
     - GDS
     - -65.6 (extracted, flow mode)
     - -7.18
     - -100.7 at SRAM write pins (FF)
     - 0 in global route
     - 17 router violations
     - 15,513
   * - slice-route-1
     - l3d_slice
     - global route, stopped in its second round
     - -96.4 (tree, flow mode)
     - -0.58 (tree)
     - met at the 20 ps margin after 4,086 buffers (tree)
     - 5,064 at the tenth iteration
     - not routed yet
     - 176,181
   * - slice-route-2
     - l3d_slice
     - detailed route, stopped after its first pass
     - -252.1 (tree, own session), -268.7 (global route)
     - -7.45 (tree), -22.6 (global route)
     - repaired at the 20 ps margin with 5,613 buffers (tree)
     - 38 after 20 iterations
     - 27,843 after the router's first pass
     - 176,181
   * - bank-route-2
     - l3d_bank
     - GDS
     - -102.5 (sign-off, func, SS)
     - -0.51 (sign-off, func, SS)
     - -36.5 at SRAM write pins (sign-off, FF)
     - about 100 at the tenth iteration
     - 35 router violations, 2 LVS shorts
     - 15,513
   * - slice-route-3
     - l3d_slice
     - GDS
     - -235.8 (flow, final)
     - -12.7 (flow, final)
     - within 1.8 ps of the 20 ps margin after the tree (2,327 buffers), 280 endpoints failing in the final report
     - 43 after 20 iterations
     - 94 router violations after four passes
     - 176,181
   * - slice-signoff-1
     - l3d_slice
     - full sign-off run on slice-route-3
     - -242.8 (sign-off, func, SS)
     - -13.07 (sign-off, func, SS)
     - -48.9 (sign-off, FF)
     - 43 (slice-route-3)
     - 1,522 markers in four rules beyond a stock block's (358 of 1,786 windows); 88 router markers
     - 176,181
   * - slice-signoff-2
     - l3d_slice
     - full sign-off run on slice-route-3, recorded; IR drop again at the bump points (slice-ir-1)
     - -242.8 (sign-off, func, SS)
     - -13.07 (sign-off, func, SS)
     - -48.9 (sign-off, FF)
     - 43 (slice-route-3)
     - as slice-signoff-1
     - 176,181
   * - slice-eco-1
     - l3d_slice
     - ECO on slice-route-3, stopped at global route
     - -319.2 (global route, after the repairs)
     - -30.0 (global route)
     - -51.1 (global route estimate, both corners)
     - 43 after 20 iterations
     - not routed
     - 176,181
   * - slice-grid-1
     - l3d_slice
     - new top grid on a copy of slice-route-3, IR drop 6.22% VSS and 6.21% VDD at the 54 bump points
     - not judged
     - not judged
     - not judged
     - not routed again
     - none beyond a stock block's in two windows of supply shapes
     - 176,181
   * - slice-place-4
     - l3d_slice
     - trial global route of placed databases, no clock tree
     - not measured
     - not measured
     - not judged
     - 39 before (placement of slice-route-3), 0 with the ring pins level with the spine
     - not routed
     - 176,181
   * - slice-clock-1
     - l3d_slice, l3d_bank
     - clock tree trials on the placed databases of slice-route-3 and bank-route-2
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 176,181
   * - slice-route-4
     - l3d_slice
     - GDS, with sign-off checks run alone and the full run recorded (slice-signoff-3)
     - -120.9 (extracted, func); flat -432.4
     - -15.0 (extracted)
     - -26.2 (FF), -34.1 (SS)
     - 0
     - 0 router violations, LVS clean
     - 176,181
   * - bank-route-3
     - l3d_bank
     - GDS, with its sign-off run (bank-signoff-4, and bank-signoff-5 recorded)
     - -94.3 (extracted, func); -41.4 (mbist)
     - -16.3 (extracted)
     - -7.7 (FF, 7 endpoints)
     - 301 after ten iterations
     - 26 router violations, LVS 2 shorts
     - 15,513
   * - bank-route-4
     - l3d_bank
     - GDS, with its sign-off run (bank-signoff-6, recorded)
     - -75.2 (extracted, func); -76.5 (mbist)
     - -0.67 (extracted, func, 69 endpoints)
     - +3.7 (none missed)
     - 240 after ten iterations
     - 5 router violations, LVS 1 short
     - 15,513
   * - bank-route-5
     - l3d_bank
     - GDS, with its sign-off run (bank-signoff-7, recorded)
     - -14.9 (extracted, func, mbist and capture)
     - -0.016 (extracted, func, 2 endpoints)
     - +1.3 (none missed)
     - 211 after the last iteration
     - 5 router violations, LVS 1 short
     - 15,513
   * - bank-route-6
     - l3d_bank
     - GDS from bank-route-5's placement, partial sign-off (slack, electrical, routing, LVS); not adopted
     - -41.6 (extracted, func); -47.9 (mbist, capture)
     - -0.158 (extracted, func, 7 endpoints)
     - -5.0 (FF, 2 endpoints)
     - 318 after the last iteration
     - 14 router violations, LVS 2 shorts
     - 15,513
   * - release-1 (bank)
     - l3d_bank
     - GDS from a clean clone by ``make signoff RELEASE=1``; bank-signoff-8 (recorded, OPEN) and bank-release-1
       (FAIL); the same database as bank-route-5
     - -14.9 (extracted, func, mbist and capture)
     - -0.016 (extracted, func, 2 endpoints)
     - +1.3 (none missed)
     - 211 after the last iteration
     - 5 router violations, LVS 1 short
     - 15,513
   * - release-1 (top)
     - l3d_slice
     - GDS in the same run (slice-route-5 carried through), its sign-off runs, checks, flat timing, clock arrivals
     - -62.0 (extracted, func, 81 endpoints); flat -29.2 (func), -49.7 (capture)
     - -1.205 (extracted, func)
     - -2.6 (FF, 2 endpoints); flat -7.9
     - 0
     - 0 router violations after five passes, LVS clean
     - 176,181
   * - bank-eco-1
     - l3d_bank
     - ECO stage on release-1's bank, repairs on placement estimates with the usual margins; sign-off stopped
     - -182.7 (extracted, func, mbist and capture)
     - -3.01 (extracted, func, 41 endpoints)
     - none missed
     - incremental, not reported
     - 5 router violations, 34 M5 spacing in sign-off, LVS 1 short
     - 15,513
   * - bank-eco-2
     - l3d_bank
     - ECO stage with slew repair only where extraction misses, setup by sizing, SRAM nets and cells kept
     - met in func; -26.4 (capture, 15 endpoints)
     - -0.087 (extracted, capture)
     - none missed
     - incremental, not reported
     - 0 router violations, 4 M5 spacing in sign-off, LVS clean
     - 15,513
   * - bank-eco-3
     - l3d_bank
     - ECO stage with a 15% slew margin, SRAM nets kept; bank-signoff-9 (recorded, OPEN)
     - +2.8 (extracted, func and mbist); -0.3 (capture, 1 endpoint)
     - -0.0003 (extracted, capture)
     - +10.2 (FF), +9.5 (SS)
     - incremental, not reported
     - 0 router violations, 7 M5 spacing in sign-off, LVS clean
     - 15,513
   * - bank-eco-4
     - l3d_bank
     - ECO stage keeping port nets as routed; the bank's product; bank-signoff-10 (recorded, FAIL on a stale
       pending row only) and bank-signoff-11 (recorded, OPEN: routing, electrical)
     - +4.8 (extracted, func); +1.7 (capture)
     - 0
     - +10.2 (FF), +26.8 (SS)
     - incremental, not reported
     - 1 router violation, 11 M5 spacing in sign-off, LVS clean
     - 15,513
   * - slice-eco-2
     - l3d_slice
     - ECO stage with M2 to M5 blocked between the north banks; stopped in the router's second pass
     - not reached
     - not reached
     - not reached
     - incremental, not reported
     - 482,415 after the first pass
     - 176,181
   * - slice-eco-3
     - l3d_slice
     - ECO stage with the port nets routed again; partial sign-off (slack, electrical, routing, LVS, parasitics)
     - -750.7 (extracted, func, 74 endpoints)
     - -21.77 (extracted, func)
     - +5.9 (none missed)
     - incremental, not reported
     - 0 router violations, LVS clean
     - 176,181
   * - slice-signoff-6
     - l3d_slice
     - release-1's routed top signed off against bank-eco-4's views (recorded); LVS and DRC failed on the top's
       GDS, which still held the routed bank, and its power read no bank power
     - -62.0 (extracted, func, 81 endpoints)
     - -1.205 (extracted, func)
     - -2.9 (FF, 2 endpoints)
     - 0
     - 0 router violations
     - 176,181
   * - bank-eco-8
     - l3d_bank
     - the ECO stage without the port-chain swap, from bank-route-5; partial sign-off
     - +4.8 (extracted, func)
     - 0
     - +10.2 (FF)
     - incremental, not reported
     - as bank-eco-4: 1 router violation, 11 M5 spacing at the SRAM clock wires in sign-off
     - 15,513
   * - bank-eco-9
     - l3d_bank
     - ECO with temporary obstructions beside the SRAM clock wires and at SRAM sides; not signed off
     - +30.9 (flow estimate before routing)
     - 0
     - +10.1 (flow estimate)
     - incremental, not reported
     - 28 router violations after ten passes
     - 15,513
   * - bank-eco-10
     - l3d_bank
     - ECO routing the SRAM clock nets again on their guides; now the first of two rounds
     - +30.9 (flow estimate before routing)
     - 0
     - +10.1 (flow estimate)
     - incremental, not reported
     - 1 router violation (g_macro[6] wdata[4], M4)
     - 15,513
   * - bank-eco-11
     - l3d_bank
     - second round on bank-eco-10 with its extraction; partial sign-off
     - +3.4 (extracted)
     - 0
     - +5.7
     - incremental, not reported
     - 1 router violation (wdata[4]); no M5 spacing error; 9 slew misses at SS
     - 15,513
   * - bank-eco-12
     - l3d_bank
     - second round with the slew nets repaired alone at 30 um; the bank's product; bank-signoff-12 (recorded)
     - +11.4 (extracted, func)
     - 0
     - +5.9
     - incremental, not reported
     - 1 router violation (wdata[4]), LVS clean, no slew miss
     - 15,513
   * - bank-eco-13
     - l3d_bank
     - second round with fresh global routes for the marker nets at the SRAMs; not kept
     - +32.7 (flow estimate before routing)
     - 0
     - +10.4 (flow estimate)
     - incremental, not reported
     - the same router violation (wdata[4])
     - 15,513
   * - bank-eco-14
     - l3d_bank
     - both ECO rounds again from release-3's routed bank, each blocking for its round the wire on the layer
       above that ends in a marker's via beside an SRAM; not kept
     - not read
     - not read
     - not read
     - incremental, not reported
     - the wdata[4] marker gone; net2747 made the same kind at (58.62, 52.00) um: 2 markers after the first
       round, 1 after the second
     - 15,513
   * - slice-route-6
     - l3d_slice
     - routed top with the north channels closed to M2-M6 in global route, no HB repeaters, scan_out buffers;
       slice-signoff-7 (recorded, OPEN: slack, clocks, electrical, levels) against bank-eco-12
     - -53.0 (extracted, func, 68 ring inputs)
     - -1.087 (extracted, func)
     - +11.6 (FF), +19.9 (SS)
     - 0
     - 0 router violations
     - 176,181
   * - slice-eco-6
     - l3d_slice
     - the top's ECO with a delay cell out of (or made HB1 in) each ring input that missed setup; the top's
       product; slice-signoff-8 (recorded, OPEN: clocks, electrical, levels) against bank-eco-12
     - +13.0 (extracted, func)
     - 0
     - +11.6 (FF), +20.2 (SS)
     - incremental, not reported
     - 0 router violations after four passes, LVS clean
     - 176,181

   * - release-2 (bank)
     - l3d_bank
     - GDS from a clean clone of 3829bda by ``make signoff RELEASE=1``; bank-signoff-13 (recorded, OPEN: routing)
       and bank-release-2 (FAIL: routing); the same figures as bank-eco-12 to the last digit
     - +33.9 (extracted, func); +11.4 (capture)
     - 0
     - +5.9 (FF), +27.3 (SS)
     - incremental, not reported
     - 1 router violation, LVS clean
     - 15,513
   * - release-2 (top)
     - l3d_slice
     - the same run, resumed in a second session: detailed routing from the saved global route by the flow's own
       command, then ``make signoff RELEASE=1`` again (the top's ECO, checks, views); slice-signoff-9 and
       slice-release-3 still in DRC when recorded, verdicts not read. Flat setup -8.1 ps, hold +3.3 ps; clock
       arrivals 6 of 214 misses; MBIST, reset, scan shift, SRAM-pin slack, SLVT pass
     - slack group passed in both runs; the figure not read
     - 0
     - passed in sign-off
     - 0
     - 0 router violations, LVS passed
     - 176,181
   * - release-3 (bank)
     - l3d_bank
     - GDS from a clean clone of d3d7f00 by ``make signoff RELEASE=1`` in one session; bank-signoff-15 (recorded,
       OPEN: routing) and bank-release-4 (FAIL: routing); the same figures as bank-eco-12 to the last digit
     - +33.9 (extracted, func); +11.4 (capture)
     - 0
     - +5.9 (FF), +27.3 (SS)
     - incremental, not reported
     - 1 router violation, LVS clean
     - 15,513
   * - release-3 (top)
     - l3d_slice
     - the same run: slice-signoff-10 (recorded, OPEN: clocks, electrical, levels) and slice-release-4 (FAIL: the
       same); the same figures as slice-eco-6. Flat setup -8.1 ps, hold +3.3 ps; clock arrivals 6 of 214 misses;
       MBIST, reset, scan shift, SRAM-pin slack, SLVT pass. Release 1.0
     - +13.0 (extracted, func)
     - 0
     - +11.6 (FF), +20.2 (SS)
     - 0 in its own global route
     - 0 router violations, LVS passed
     - 176,181
   * - slice-eco-7
     - l3d_slice
     - the top's ECO stage with the far-clock-sink step, from release-3's routed top; its sign-off run (not
       recorded, SIGNOFF FAIL): every clock item passes (41.0 ps of clock slew), failed only on the stale clocks
       pending row and on power read without the bank's report; electrical and levels open. Flat setup -7.6 ps
       (-8.3 in capture), hold +3.3 ps; clock arrivals 6 of 214 misses. The top's product
     - +13.4 (extracted, func)
     - 0
     - +12.6 (FF), +20.0 (SS)
     - incremental, not reported
     - 0 router violations, LVS passed
     - 176,181
   * - release-4 (bank)
     - l3d_bank
     - the bank's stages from commit 1dc5dd6 in the clone of release-4; bank-signoff-17 (recorded, OPEN: routing) and
       bank-release-6 (FAIL: routing); the same figures as bank-eco-12 to the last digit. SRAM-pin slack 35.6 ps
       into the SRAMs and 528.1 ps from rd_out
     - +33.9 (extracted, func); +11.4 (capture)
     - 0
     - +5.9 (FF), +27.3 (SS)
     - incremental, not reported
     - 1 router violation, LVS clean
     - 15,513
   * - release-4 (top)
     - l3d_slice
     - the disabled-list mend (bcf80cc) from the RTL through routing and the ECO stage; slice-signoff-11 (recorded,
       FAIL: slack; open: electrical, levels) and slice-release-5 (FAIL). Flat setup -121.7 ps on one broadcast
       bit, hold +3.3 ps; clock arrivals 6 of 214 misses; MBIST, reset, scan shift, SRAM-pin slack, scan enable,
       SLVT pass. The first top of the run (28fa81b) missed by 62.8 ps behind dis_ready and was not kept
     - -20.2 (extracted, func; ring inputs)
     - -0.385
     - +10.0 (FF), +16.9 (SS)
     - 0 in its own global route
     - 0 router violations, LVS passed
     - 176,181
   * - release-5 (bank)
     - l3d_bank
     - the bank's two ECO rounds run again with the extraction read before the constraints (f7f9973), which rebuilt
       bank-eco-12 to the byte; bank-signoff-18 (recorded, OPEN: routing) and bank-release-7 (FAIL: routing)
     - +33.9 (extracted, func); +11.4 (capture)
     - 0
     - +5.9 (FF), +27.3 (SS)
     - incremental, not reported
     - 1 router violation, LVS clean
     - 15,513
   * - release-5 (top)
     - l3d_slice
     - the history mend (4cee0dd) and the top's 320 ps slew limit on every pin and ECO order (f7f9973) from the RTL
       through routing and the ECO stage; slice-signoff-12 (recorded) and slice-release-6, both FAIL: slack on the
       stale pending row, electrical on ret_data[510] at TT and FF; slack PASS and electrical OPEN with the pending rows of
       566cba9). Flat setup -5.5 ps in capture, +1.5 ps in func; hold +3.3 ps; clock arrivals 8 of 214 misses;
       MBIST, reset, scan shift, SRAM-pin slack, scan enable, SLVT pass
     - +14.5 (extracted, func)
     - 0
     - +11.6 (FF), +10.5 (SS)
     - 0 in its own global route
     - 0 router violations, LVS passed
     - 176,181
   * - slice-eco-8
     - l3d_slice
     - ECO trial on release-5's routed top: fill gate one level up, far split buffers on the nearest other level
       net, BUFx12f port drivers under the pins; not adopted (hold repair on the platform's clock wire put HB4
       cells on four ring inputs). Clock arrivals 6 of 214 misses, skews 99.6 and 68.5 ps
     - -24.6 (extracted, func; ring inputs)
     - -0.074
     - +7.6 (FF), +11.0 (SS)
     - incremental, not reported
     - 0 router violations
     - 176,181
   * - slice-eco-9
     - l3d_slice
     - as slice-eco-8 with the changed clock nets estimated on the M5 wire; not adopted (the fill split buffer's
       52 um stub on M2 and M3, steer-bank skew 122.9 ps, hold missed at FF)
     - +8.5 (extracted, func)
     - 0
     - -9.1 (FF), +17.4 (SS)
     - incremental, not reported
     - 0 router violations
     - 176,181
   * - release-6 (bank)
     - l3d_bank
     - the bank's two ECO rounds run again on the changed ECO script (d5208e0), which rebuilt bank-eco-12 to the
       byte; bank-signoff-19 (recorded, OPEN: routing), then bank-release-8 (FAIL: routing)
     - +33.9 (extracted, func); +11.4 (capture)
     - 0
     - +5.9 (FF), +27.3 (SS)
     - incremental, not reported
     - 1 router violation, LVS clean
     - 15,513
   * - release-6 (top)
     - l3d_slice
     - release-5's routed top through the two ECO rounds of d5208e0 (split buffers taken out, their registers on
       the nearest leaf; the second round repairs hold on the first's extraction); slice-signoff-13 (recorded,
       OPEN: electrical, levels), then slice-release-7 (FAIL: electrical, levels; record passes). Flat setup -4.5 ps in capture, +4.4 ps in
       func; hold +3.3 ps; clock arrivals 6 of 214 misses, none worse than listed; MBIST, reset, scan shift,
       SRAM-pin slack, scan enable, SLVT pass
     - +9.8 (extracted, func)
     - 0
     - +10.1 (FF), +13.0 (SS)
     - incremental, not reported
     - 0 router violations, LVS passed
     - 176,181
   * - rebuild-1
     - both
     - ``make signoff`` from a clean clone: the first invocation stopped before the top's ECO on a missing rule
       for the bank's final GDS, the second (with the rule) built the top's ECO rounds; bank-signoff-20 and 21
       (OPEN: routing), slice-signoff-14 (OPEN: electrical, levels; record passes). Every figure as release-6;
       flat timing and clock arrivals fail as listed
     - +9.8 (top, extracted, func)
     - 0
     - +10.1 (top, FF)
     - incremental, not reported
     - bank 1 router violation, top 0; LVS passed
     - 176,181

Records: flat-timing-1.rst, bank-signoff-1.rst, bank-place.rst (bank-place-1 and 2), bank-grt-1.rst, bank-grt-2.rst, bank-grt-3.rst (bank-grt-3 and 4),
slice-place.rst (slice-place-1 and 2), slice-place-3.rst (top-1 to top-5), bank-route-1.rst,
slice-route-1.rst, slice-route-2.rst, bank-route-2.rst (with bank-signoff-2), flat-timing-2.rst,
slice-route-3.rst (with the bank rebuilt, bank-signoff-3, the top's sign-off run and flat-timing-3),
slice-signoff-1.rst (the top's full sign-off in one run, with its DRC), slice-eco-1.rst (the ECO stage on the routed
top, not adopted), slice-signoff-2.rst (the recorded full run, and slice-ir-1 with the specification's feed points),
clock-arrivals-1.rst (clock arrivals of both routed levels), slice-grid-1.rst (the top grid drawn from the current,
tried on a copy of the routed top).
netlist-checks-1.rst (MBIST, the four-state reset and the scan shift on the routed netlists),
slice-place-4.rst (ring pins, column repeaters and unit fences judged by trial global routes), slice-clock-1.rst
(the clock structure tried on placed databases), bank-route-3.rst (with bank-signoff-4 and 5), slice-ir-2.rst (the
new feed model and split bank pins on slice-grid-1's database), slice-route-4.rst (the top on the new flow, its
checks, flat timing and clock arrivals), slice-clock-2.rst (wide clock leaves), bank-route-4.rst (with
bank-signoff-6), bank-route-5.rst (with bank-signoff-7, from a clean checkout), slice-route-5.rst (the top against it, to
global route), release-1.rst (``make signoff RELEASE=1`` from a clean clone: both levels, their recorded and release
sign-off runs, the project's checks), bank-route-6.rst (a fanout limit for the scan enable's tree, not adopted), bank-eco.rst (the ECO stage on the
routed bank, bank-eco-1 to 14, with bank-signoff-9 to 12), slice-eco.rst (the ECO stage on the routed top,
slice-eco-2 to 9, slice-eco-7 adopted, with slice-signoff-8; slice-eco-8 and 9 tried for release-6), slice-route-6.rst (the top with its north wires on M7),
release-2.rst (a second ``make signoff RELEASE=1`` from a clean clone, over two sessions: both levels, the bank's
sign-off, the project's checks and views; the top's verdicts never read), release-3.rst (``make signoff
RELEASE=1`` from a clean clone in one session: both levels, the four sign-off runs, the project's checks; release 1.0),
release-4.rst (the disabled-list mend laid out: the top rebuilt, the four sign-off runs, the project's checks and
views), release-5.rst (the history mend and the top's two timing fixes laid out: the causes of release-4's
misses, the top rebuilt, the bank's ECO rounds again, the four sign-off runs, the project's checks and views), release-6.rst (the top's clock branches and north
output drivers mended in two ECO rounds on release-5's routed top, the four sign-off runs in order, the project's
checks and views), rebuild-1.rst (``make signoff`` from a clean clone, the missing rule for the bank's final GDS,
both levels rebuilt to release-6's figures).
