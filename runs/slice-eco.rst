ECO stage on the routed top
===========================

The routed top of release-1 missed setup by 62.0 ps at SS on 81 endpoints, all north inputs into ``u_steer``
(``req_data[1]``: an HB1 repeater of 97 ps for 3 fF, and a 117 ps HB4 hold cell, behind a port wire of 36 fF),
hold by 2.6 ps at FF on two return paths, and slew on 104 pins, every one the first cell behind a north input.
The same ECO stage as the bank's (flow/eco.tcl, ``make slice``) ran on it, with the final bank's views. Every run
here used twelve threads; slice-eco-1 is the older, not adopted stage (slice-eco-1.rst).

Cause of the port slews
-----------------------

The north pins sit on the die's north edge over the north banks, and their first cells in the spine, about 147 um
away. Most of these wires run on M7 at about 2 kOhm and 19 to 29 fF. The failing ones went down the channels
between the north banks on M3: ``req_data[1]`` has 146 um of M3, 5.2 kOhm and 36 fF, and 508 ps of slew at its
first cell at SS. No row lies under the pins, so no buffer can stand there.

Runs
----

- slice-eco-2 blocked M2 to M5 in those channels and in the strip above the north banks, and dropped the wires
  of the 494 nets with a shape there. The blockage also covered 1,272 via shapes and 18 M5 wires of the supply
  stacks. The ECO's detailed route began at 482,415 violations, against 18,681 in the whole top's first pass
  (slice-route-5), and was stopped in its second pass. The blockage was taken out of the stage.
- slice-eco-3 ran without it. It made 783 delay cells on port nets plain buffers and moved 57 ring port
  buffers to their pins, so those port nets were routed again. Routed clean (8,160 violations in the first
  pass, none after the fifth) and LVS clean, but the north input wires went round the north banks: 100 fF at
  ``req_data[290]`` against a 92 fF limit, 2.04 ns of slew at SS, 201 slew misses, and setup -750.7 ps at SS
  (``req_data[304]``, 74 endpoints) in a partial sign-off run (slack, electrical, routing, LVS, parasitics).
  Hold passed at +5.9 ps.
- slice-eco-4 kept every port net as routed: no swap, no move, and a resized cell on a port
  net gets its cell back. With the port nets left alone, repair_design changed nothing (104 slew misses, all
  on the port nets), and setup repair by sizing alone had not finished its 80 endpoints after ten minutes. The
  run was stopped there to leave time for the top's sign-off run.

The top's product therefore stays the routed top of release-1 (``make slice``), now signed off against the final
bank's views. The stage remains as ``make slice-eco``.

Sign-off of the routed top with the final bank
----------------------------------------------

slice-signoff-6 (recorded, ``-j 12``) read the top's database against bank-eco-4's views. It failed LVS and DRC
only because the top's GDS still held the routed bank's cell ("l3d_bank is not drawn as in its library"), and
its power group read no power for the banks, whose own run had not yet finished. The top's GDS is now merged
again with the final bank's layout (``6_final_bank.gds``), and partial runs on it pass LVS and DRC (358 of 1,786
windows, the command's draw). Open as before: setup -62.0 ps at SS on 81 north inputs, hold -2.9 ps at FF on 2
endpoints, 104 slew misses at SS behind north inputs, the ``scan_out`` ports without a buffer, and levels.

Open
----

The north input slews stay open until their wires leave the channels in the top's own routing. A blockage has
to leave the supply stacks' shapes out, and it belongs ahead of the top's global route, not in the ECO.

slice-eco-6: delay cells out of the ring inputs
-----------------------------------------------

On slice-route-6 the only setup misses at SS were 68 ring inputs (-53.0 ps in slice-signoff-7). Each carries
three HB4 delay cells from the flow's hold repair (377 ps at SS); at FF, ``ring_in[36]`` held by 95.9 ps against
the three cells' 129 ps (an OpenSTA session of our own on the routed top with sign-off's FF extraction and
constraints). The stage now takes a level hook for the top (flow/eco_slice.tcl): for each input whose chain of
single-load buffers ends at a register that misses setup, the first delay cell off the port's own net is taken
out when the register's FF hold slack less that cell's delay leaves 20 ps; otherwise it becomes the smallest HB
cell that leaves 20 ps. The top's setup repair runs with no margin, and the slew step of the bank's second round
is off for the top (its slew misses lie on port nets, which stay as routed; the step had stopped on a pin name
it could not look up).

- A first try, with removal only, took out 40 cells and kept 28 for hold; setup was still -33.5 ps on 28
  endpoints by the stage's estimate, and it was stopped at setup repair.
- slice-eco-6 took out 40 and made 28 HB1: setup +13.2 ps and hold +11.6 ps by the stage's estimate, nothing
  for the repairs to do, 150 nets routed again.
- Its partial sign-off run (slack, electrical, clocks, routing, LVS; the constraints of signoff/l3d_slice.toml on
  the stage's database) passed slack (setup +13.0 ps at SS, hold +11.6 ps), routing (no router violation after
  four passes) and LVS; electrical (the same 60 north-input slews) and clocks (65.4 ps at TT on the same leaf)
  stay open. The top's product is now this stage's database (``make slice``; the Makefile's SLICE_FINAL and
  signoff/l3d_slice.toml point at it), and its recorded run is slice-signoff-8.

slice-signoff-8 (recorded, ``make signoff-slice-record``) on slice-eco-6 against bank-eco-12: SIGNOFF OPEN, 26 checks
passed, open clocks, electrical and levels (the bank is OPEN). Setup +13.0 ps at SS, hold +11.6 ps at FF and
+20.2 ps at SS; DRC (358 of 1,786 windows), LVS, routing, IR drop (0.82% VDD, 0.74% VSS) and power (497.2 mW with
the banks, SRAMs at 3.5 mW each, an estimate) pass; mutants 30 of 30 and 19 of 20 in control logic.

The project's checks on slice-eco-6 with bank-eco-12 (``make -k checks``): floorplan and scan, four-state reset
on the RTL and the netlists, MBIST on the netlists (10,501 cycles, the planted-fault run too), scan shift (36
chains, 22,479 flops), SRAM-pin slack (35.6 ps, 40.7 ps in the top) and SLVT share (bank 12.6%, top 21.5%, 9,099
of 42,229) pass. Flat timing: setup -8.1 ps at SS in func and mbist and -8.2 ps in capture (``u_bank`` into
``u_return/ret_data[5]``), -29.1 ps before the ECO; hold passes in every session (+3.3 ps at FF). Clock arrivals:
6 of 214 figures miss (the bank registers 44.1 ps ahead of the top's mean at SS).

slice-eco-7: far clock sinks
----------------------------

The one clock miss of slice-signoff-8 and of release-3 is 65.4 ps of clock slew at TT, against 60 ps, at three
``u_steer`` registers of ``clknet_leaf_54_clk_regs``, 26.7 to 46.8 um (x plus y) from their leaf buffer; every other
register reads 34 ps or less. The top's level hook (flow/eco_slice.tcl) now has a step for it: a register more
than 25 um (``L3D_ECO_CLOCK_SINK_UM``) from its leaf buffer moves to the nearest leaf of the register tree under
the same parent net, so on the same gating and at the same depth of the tree, when that leaf's buffer is at least
10 um nearer and it drives fewer sinks than the largest leaf. Changed clock nets now get placement estimates like
changed signal nets (flow/eco.tcl), so that the repairs see the moved registers' new arrivals. The step was first
run alone on the top's clock-tree database of release-3 (19 registers chosen), then as part of the ECO stage.

slice-eco-7 is the top's ECO stage with that step, run by the Makefile's commands in a clone of its own, from
release-3's routed top and final bank (the same inputs as slice-eco-6), on twelve threads:

- 19 registers moved, the three of ``clknet_leaf_54_clk_regs`` among them (to leaves 51, 52 and 60, 8.7 to 14.9
  um away), and the rest in ``u_steer``, ``u_maint/u_scrub``, ``u_maint/u_history``, ``u_maint/u_list`` and one
  ``u_sequence``.
- The moves left hold at -7.1 ps on 2 endpoints by the stage's estimate; hold repair put 3 buffers in, and the
  stage ended with setup +13.2 ps and hold +12.3 ps. 175 nets were routed again (150 in slice-eco-6), with no
  violation after the fourth pass (1,168, 56, 34, 2, 0). The stage took 44 minutes beside other runs.

Its sign-off run (``signoff run signoff/l3d_slice.toml``, not recorded, in the clone; the bank's report copied there
from release-3's bank-signoff-15 for the power, IR and levels groups, which were run again with it):

.. code-block:: text

   group        slice-eco-6 (slice-signoff-10)         slice-eco-7
   clocks       open: 65.4 ps clock slew at TT         passes: 41.0 ps worst clock slew; port skew 31.5 ps
   slack        setup +13.0 ps SS, hold +11.6 ps FF    setup +13.4 ps SS, hold +12.6 ps FF, +20.0 ps SS
   electrical   open: the 60 north-input slews         the same 60, worst 0.402 ns
   routing, LVS, DRC (358 of 1,786 windows)  pass      pass
   power, IR    497.2 mW; 0.82% VDD (5.17 mV)         497.2 mW; 0.82% VDD (5.17 mV)
   cells        42,229                                 42,232

The full run gave SIGNOFF FAIL: the clocks group failed only because the pending row for it had nothing under it
(the row is removed), and the record item on a power of 24.9 mW, since the clone held no bank sign-off report and
the top's power then leaves the banks out. With release-3's bank report in place, power, IR drop, levels and record
were run again (``--only``): power 497.2 mW, IR drop 0.82%, record passes, levels open on the bank. The project's checks run on it by hand with the Makefile's commands: flat timing setup -7.6 ps at SS in
func and mbist and -8.3 ps in capture (slice-eco-6: -8.1 and -8.2 ps), hold +3.3 ps at FF; clock arrivals the
same 6 of 214 misses (offset of the bank registers -44.2 ps at SS); SLVT share 21.5% (9,099 of 42,232). Scan
shift, MBIST and the four-state reset on its netlist were not run; the step changes only which leaf clocks a
register. The top's product is now this stage (``make slice``); no release run has built it yet.

Clock branches and north output drivers (slice-eco-8 and slice-eco-9, release-6)
--------------------------------------------------------------------------------

release-5's top missed two clock-arrival skews at SS and the slew limit on four ``ret_data`` outputs. The causes
were read on its databases: the ``u_steer`` fill gate's 535 registers came 34.8 ps after the top's mean, two
buffers of the tree stage's leaf split hung 118 and 138 um from their level net's driver (up to 202 ps of slew at
the other leaves of those nets, registers up to 751.5 ps at SS against a mean of 666.6 ps), and the north output
buffers stood in the spine up to 185 um from their pins. The level hook gained the steps listed in the commit of
d5208e0. Both trials ran on release-5's routed top with the final bank, twelve threads, and were measured with
sign-off's libraries and constraints on their own extraction and with the clock arrival check.

.. code-block:: text

   run           change against the one before                 setup SS   hold FF   steer-bank skew   offset of banks
   release-5     -                                              +14.5      +11.6     156.7             -48.5
   slice-eco-8   gate one level up, split buffers on the        -24.6      +7.6       99.6             -44.0
                 nearest other level net, port drivers
   slice-eco-9   clock nets estimated with the M5 wire          +8.5       -9.1      122.9             -44.6
   release-6 r1  split buffers taken out, registers on the      +9.8       -6.4      103.5             -44.1
                 nearest leaf
   release-6 r2  second round, hold on r1's extraction          +9.8       +10.1     103.5             -44.1

- slice-eco-8: hold repair worked on the platform's 51 ohm/um for the clock nets that the stage changed, read
  the ring_west leaf on the shortened ``clknet_4_4__leaf_clk_regs`` too late, and put an HB4 on four ring inputs,
  which then missed setup by up to 24.6 ps at SS. Not adopted.
- slice-eco-9: with the M5 wire, the fill split buffer, hung on the nearest other level net of its gate, left a
  52 um stub that routed partly on M2 and M3 (14.5 and 37.6 um) and gave that net's leaves 191 ps of slew; the
  steer registers reached 717.7 ps and three of them missed hold at FF by up to 9.1 ps. Not adopted.
- release-6, round 1: the split buffers are taken out and their 17 registers join the nearest leaf of the same
  gate (2.1 to 35.3 um away). Clock arrivals then had the six misses listed before and none worse, but three
  ``u_steer/bank_cmd_data`` registers launched from the shortened leaf missed hold by up to 6.4 ps at FF on the
  round's extraction. A second round, as in the bank, repairs on that extraction without the level hook; its
  hold repair put in 12 buffers, routed 24 nets again with no violation after the second pass (44, 0), and left the
  clock arrivals as they were.

In release-6's first round the four ports that had missed routed on M7 for 145.6 to 148.1 um, with at most 15 um
on other layers. In all three runs no ``ret_data`` output missed the slew limit at any corner (the worst 287.8 ps at
SS, ``ret_data[466]``, a port under the 288 ps threshold that kept its buffer).
