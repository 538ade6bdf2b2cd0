Release run of the disabled-list mend (release-4)
=================================================

release-4 lays out both levels once more, from the RTL, with the mend of the disabled list: a FILL behind a disable
handshake that finds the list full is stored as filled and not counted, and a line that waits for its slot counts
as listed only while a slot is free (doc/spec.rst, Disabled list and disable channel). It was built in a clean
clone of main under /var/cache on a machine of 15 cores whose cache held nothing of the project, with build/ inside
the clone. The other changes that came with it (the SRAM-pin check in both directions, the scan enable check, and
the pending rows keyed to their items) are checks and documents, which no stage of the layout reads.

How it was run
--------------

The stages were started by their make targets as the RTL came in, then ``make signoff RELEASE=1`` ran at the final
commit. A stage is redone when the content of its inputs changes, so the command found the bank's stages, which
read none of the changed files, up to date and ran everything else itself.

- 16:40 to 17:37 (UTC, 24 December): ``make bank-views`` on commit 1dc5dd6, the bank to its routed GDS, both ECO
  rounds and all views. The bank reads none of the files changed since, and its stages were never redone.
- 17:07 to 18:58: the top synthesized, placed, clocked and routed (``make slice-place``, ``make slice-route``) with
  the first form of the mend, whose RTL was that of commit 28fa81b. Detailed routing went from 17,783 violations to
  none in nine optimization passes.
- 18:58: ``make signoff RELEASE=1`` on commit 3b259c1. The bank's two sign-off runs passed as in release-3 (below).
  The top's ECO stage stopped in its setup repair with ``GRT-0703`` (no routed segment at a pin position). The
  routed top missed setup by 62.8 ps at ``u_maint/u_list/first_free_q[31]`` (-44.5 ps by the ECO stage's own
  estimate): synthesis had shared one 32-bit increment behind the mux that picks the handshake's slot, so
  ``dis_ready``, which has the 400 ps input budget, ran through the whole carry chain.
- 19:45: commit bcf80cc picks that slot by ``dis_valid_q``, a register. Nothing is placed while a request is shown,
  so the choice is the same in every cycle in which it is used, and the bench, mutants, coverage and the 4-lane
  runs gave the same results. ``make signoff RELEASE=1`` started again on it and rebuilt the top from synthesis.
- 19:51 to 21:08: the top from synthesis through detailed routing on twelve threads (17,783 violations after the
  first pass, none after the ninth optimization pass). The routed top missed setup by 33.0 ps on a ring input
  (``ring_in[176]``), the kind of miss that its ECO stage removes; ``first_free_q`` no longer shows. Beside it the
  bank's two sign-off runs again, bank-signoff-17 (``--record``, SIGNOFF OPEN) and bank-release-6 (``--release``,
  SIGNOFF FAIL), both on the one router marker alone.
- From 21:10: the top's ECO stage. By its own estimate the routed top started at setup -8.9 ps and hold +3.2 ps;
  3 delay cells came out of ring inputs and 2 were made smaller, 22 registers moved to a nearer clock leaf, and
  the stage ended at setup +1.0 ps and hold +10.0 ps with 109 nets to route again. They routed with no violation
  after the third pass (57, 34, 0), and the stage ended at 21:56 after 46 minutes.
- From 21:57: the top's two sign-off runs, slice-signoff-11 (``--record``) and slice-release-5 (``--release``), and
  the project's checks (``make checks``), side by side. The checks ended at 23:00, and DRC was the last group of
  both runs.

The bank
--------

The bank's stages ran once, from commit 1dc5dd6, and its figures are bank-eco-12's: the same router marker
(``g_macro[6]`` ``wdata[4]``, M4 spacing at (58.66, 54.92) um), and the recorded run wrote the same figures to
runs/signoff.csv, which did not change. Its routing item is now keyed to its rule (``rules/Metal_Spacing/M4``).
The project's checks on the final bank, run by hand with the Makefile's commands before ``make checks``:

.. code-block:: text

   SRAM-pin slack, func at SS      pass: 35.6 ps at g_macro[2] wd_in[43]; rd_out into rd_q 528.1 ps; 1,242 pins,
                                   none unconstrained (an estimate on the typical-only SRAM view)
   SRAM-pin slack, capture at SS   pass: the same figures
   scan_en in shift, SS            pass: setup slack 5,327.2 ps, hold 64.3 ps, 2,272 SE pins timed; scan_en must
                                   change 334.6 ps before a clk edge at the bank's pin and hold 269.6 ps after it
   scan_en in shift, FF            pass: 279.3 ps before and 142.3 ps after

Sign-off
--------

``make signoff RELEASE=1`` ran from 19:51 to 23:13, then ``make -j2 views`` to 23:18, in the same clone.

.. code-block:: text

   run                          verdict        passed  open or failed
   bank-signoff-17 (--record)   SIGNOFF OPEN   26      routing; record not applicable (it writes the figures)
   bank-release-6 (--release)   SIGNOFF FAIL   27      routing; record passes
   slice-signoff-11 (--record)  SIGNOFF FAIL   25      slack failed; electrical, levels open
   slice-release-5 (--release)  SIGNOFF FAIL   26      slack, electrical, levels; record passes

The first attempt's bank runs (bank-signoff-16, bank-release-5, 18:58 to 19:15) gave the same verdicts and figures.
The recorded top run wrote its figures to runs/signoff.csv: setup -20.2 ps (+13.0 before), hold +10.0 ps (+11.6),
27,025 cells at synthesis (26,865), power 497.4 mW (497.2) and 1.515 m of wire (1.503 m).

The top's other figures: hold +10.0 ps at FF and +16.9 ps at SS; clock slew 36.7 ps at TT and port skew 25.1 ps
at SS; no router violation; LVS and DRC (358 of 1,786 windows) pass; static IR drop 0.83% on VDD (5.2 mV) and
0.71% on VSS; 42,466 cells routed; lines and branches 100%; mutants 30 of 30 and 19 of 20 in control logic (the
survivor as before, the reset of ``read_q`` in ``l3d_steer``); MBIST in gate simulation passes.

The top
-------

Against slice-eco-7 the top has two new misses, the ring inputs in its own timing and one broadcast bit in flat
timing, and one fewer group open, since the clock items pass.

- Setup at SS misses by 20.2 ps in func, mbist and capture, on 37 endpoints (0.385 ns in all). The five that the
  report shows are ring inputs into ``u_ring_west`` (worst ``ring_in[181]``). The ECO stage judges the ring-input
  delay cells on its placement estimate of the nets it routes again, which gave +1.0 ps; the extracted top does not
  bear it out. release-3's top had +13.0 ps. A second ECO round from the extracted top, as the bank has, is the
  fix that this run suggests; it was not tried.
- The clock items pass, with the far-sink step of the ECO stage (22 registers moved).
- ``make views`` wrote every hand-off view. The ring pin order passes (288 bits on M6, 160.848 to 215.952 um), the
  GDS merge check finds the final bank in the top's GDS, and doc/integration.rst takes this run's clock insertion,
  scan chain ends, IR drop, power, SRAM-pin and scan enable figures.
- Electrical is open on its pending row: 40 pins over the SS slew limit in every mode (60 in release-3), worst
  0.393 ns at ``wire21482/A`` on ``req_line[3]``, each the first cell behind a north input.

The project's checks on the release databases
---------------------------------------------

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the final netlists
   MBIST on the final netlists       pass: mbist and mbist_fault, the top with the eight final banks, zero delay
   scan shift                        pass: 36 chains of 567 to 1,084 flops, 22,479 in all
   SRAM-pin slack, func and capture  pass: bank alone 35.6 ps into g_macro[2] wd_in[43] and 528.1 ps from rd_out;
                                     flat 40.7 ps into u_bank0 g_macro[2] wd_in[43] and 533.9 ps from rd_out,
                                     9,936 pins on 72 macros, none unconstrained (an estimate on the typical-only
                                     SRAM view)
   scan_en in shift                  pass at every level and corner: 22,526 SE pins timed flat; scan_en must
                                     change 835.5 ps before a clk edge at the slice's pin and hold 324.4 ps after
                                     it at SS (521.2 and 229.2 ps at FF); the worst path of all, through the gate
                                     of a chain end to scan_out, has 1,193.1 ps of slack
   SLVT share                        pass: bank 12.6%, top 21.8% (9,256 of 42,466 cells)
   flat timing, extracted            fail: setup -121.7 ps at SS in func and capture, 3 endpoints, all on one
                                     broadcast bit (u_steer/bank_cmd_data[155] to data_q[155] of u_bank7,
                                     u_bank3 and u_bank2); mbist +2.8 ps; hold passes (+3.3 ps at FF)
   clock arrivals                    fail: 6 of 214 figures, as before (the bank registers 44.9 ps ahead of the
                                     top's mean at SS against 20; the two timings of the banks 15.9 ps apart on
                                     the registers and 19.4 ps on the SRAMs at SS, 10.4 ps on the SRAMs at FF;
                                     the eight bank pins spread over 20.9 ps at SS and 19.2 ps at FF)

Each check first rejected its bad input. The flat miss on ``bank_cmd_data[155]`` does not show in the top's own
timing against the bank's views, so one wire of the broadcast into the banks is slower than the views allow for.
It was not traced further in this run.

What went unchecked
-------------------

- The flat miss on ``bank_cmd_data[155]`` and the gap between the ECO stage's estimate and the extracted ring-input
  timing were not traced.
- The scrub lookup's free-slot rule has no test of its own (the list_full run keeps scrubbing off).
- The release's clone began on commit 1dc5dd6 and took each later commit by ``git pull``, so ``make signoff
  RELEASE=1`` did not run on a fresh checkout of bcf80cc. Every file that a stage it did not redo reads is the same
  in both commits.
