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
- From 21:57: the top's two sign-off runs and the project's checks (``make checks``), side by side.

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
