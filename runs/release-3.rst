Release 1.0 run (release-3)
===========================

release-3 is ``make signoff RELEASE=1`` from a clean clone of commit d3d7f00, with build/ inside the clone, on a
machine of 15 cores whose cache held nothing of the project: both levels from the RTL through routing and their
ECO stages to GDS, the command twice on each level (``--record``, and the release bars with ``--release``), then
the project's checks on the final databases. It ran from start to end in one work session, with no stage built
outside it and no change to the clone. It replaces release-1 (runs/release-1.rst) as release 1.0 (tag v1.0);
release-2 (runs/release-2.rst), which built the same databases, never had the top's verdicts read. Commits after
d3d7f00 up to the record change only the README, runs/ and doc/.

Commit d3d7f00 changes only the order of ``make signoff``: its first phase builds the routed bank's views and the
placed top, and the second runs the bank's two ECO rounds and its two sign-off runs beside the top's clock tree,
routing and ECO, which read only the routed bank's views until the ECO. A first start of the run on that commit's
first form stopped at once: the recipe named ``$(VIEW_FILES)``, which flow/views.mk redefines, so make asked for
the hand-off views' files under the bank's result folder. The variable was renamed (``BANK_VIEW_NAMES``) before the
commit landed, and the run was started again from a new clone.

What the run decided:

- Both levels rebuilt from a clean clone give, to the last digit, the figures of bank-eco-12 and slice-eco-6, which
  had been built stage by stage (runs/bank-eco.rst, runs/slice-eco.rst), and those of release-2. The recorded runs
  wrote the same figures to runs/signoff.csv, so the file did not change, and both release runs' record items,
  which compare the figures with the committed file, passed.
- The whole run took 4 hours 4 minutes on this machine (15 cores), against 3 hours 17 minutes for release-1, which
  had no ECO stages and ran the bank's sign-off after its own routing.
- With the new order the bank's two ECO rounds, its views and both of its sign-off runs (22:04 to 22:59) ran
  entirely beside the top's clock tree and global route, and the top never waited for the bank.

What happened in the run, in order (UTC, 23 and 24 December):

- 21:25 to 22:04: the bank from the RTL to its routed GDS on eight threads (detailed routing to 22:01) and the
  routed bank's four views; the top synthesized and placed beside it against the placed bank's views (to 21:42).
- 22:04 to 22:59: the bank's ECO stage on eight threads (eco1 to 22:23, eco to 22:35), the final bank's views, and
  its recorded run (bank-signoff-15) and release run (bank-release-4), three jobs each, side by side.
- 22:04 to 23:51: beside the bank, the top's clock tree (10 minutes), global route with repair (43 minutes) and
  detailed routing on twelve threads (47 minutes: 17,394 violations after the initial pass, 3,627, 2,857 and 157
  after the first three optimization passes, none after the fourth), then fill, final report and GDS.
- 23:51 to 00:29: the top's ECO stage on twelve threads, with the same log as slice-eco-6 (40 ring-input delay
  cells taken out and 28 made HB1; setup +13.2 ps and hold +11.6 ps by its estimate; 150 nets routed again, no
  violation after the fourth pass), to 00:22, then its report and GDS.
- 00:29 to 01:29: the top's recorded run (slice-signoff-10) and release run (slice-release-4), six jobs each, side by
  side, and the project's checks beside them (make holds three jobs in this phase). DRC (358 of 1,786 windows) was
  the last group of both runs, at 57 minutes.

Sign-off
--------

.. code-block:: text

   run                          verdict        passed  open or failed
   bank-signoff-15 (--record)   SIGNOFF OPEN   26      routing; record not applicable (it writes the figures)
   bank-release-4 (--release)   SIGNOFF FAIL   27      routing; record passes
   slice-signoff-10 (--record)  SIGNOFF OPEN   25      clocks, electrical, levels
   slice-release-4 (--release)  SIGNOFF FAIL   26      clocks, electrical, levels; record passes

The bank's figures are bank-eco-12's: setup +33.9 ps in func and mbist and +11.4 ps in capture at SS, hold +5.9 ps
at FF and +27.3 ps at SS, no slew miss, LVS clean, static IR drop 0.37%, power 59.04 mW, 12,856 cells at synthesis
and 17,019 routed, mutants 30 of 30 and 20 of 20, the MBIST in gate simulation 10,501 cycles. The one router marker
(``g_macro[6]`` ``wdata[4]``, M4 spacing 0.069 um against 0.072 um at (58.66, 54.92) um) is the item open.

The top's figures are slice-eco-6's (slice-signoff-8): setup +13.0 ps at SS, hold +11.6 ps at FF and +20.2 ps at
SS, no router violation, LVS and DRC passed, static IR drop 0.82% on VDD (5.17 mV) and 0.74% on VSS at the feed
points, power 497.2 mW (the SRAMs at 3.5 mW each, an estimate), 26,865 cells at synthesis and 42,229 routed,
lines 100% and branches 100%, mutants 30 of 30 and 19 of 20 in control logic (the survivor, as before, the reset
of ``read_q`` in ``l3d_steer``), MBIST in gate simulation passed. Open, as in signoff/pending: electrical (60 slew
misses at SS, worst 0.402 ns, at the spine end of the north inputs' M7 wires), clocks (65.4 ps of clock slew at TT
on three sinks of ``clknet_leaf_54_clk_regs`` against 60) and levels (the bank is OPEN).

The project's checks on the release databases
---------------------------------------------

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the final netlists
   MBIST on the final netlists       pass: mbist and mbist_fault, the top with the eight final banks, zero delay,
                                     10,501 cycles as on the RTL
   scan shift                        pass: bank 4 chains of 567 flops; top 36 chains, 567 to 1,084 flops, 22,479
   SRAM-pin slack                    pass: 35.6 ps at g_macro[2] wd_in[43] in the bank, 40.7 ps flat (limit 25,
                                     an estimate)
   SLVT share                        pass: bank 12.6%, top 21.5% (9,099 of 42,229 cells)
   flat timing, extracted            fail: setup -8.1 ps at SS in func and mbist, -8.2 ps in capture; hold
                                     passes (+3.3 ps at FF); 3 misses in 8 sessions
   clock arrivals                    fail: 6 of 214 figures (the bank registers 44.1 ps ahead of the top's mean
                                     at SS against 20; the two timings of the banks differ by 16.1 ps on the
                                     registers and 19.6 ps on the SRAMs at SS, 10.4 ps on the SRAMs at FF,
                                     against 10; the eight bank pins spread over 17.1 ps at SS and 15.6 ps at FF,
                                     against 10)

Each check first rejected its bad input, as ``make checks`` requires.

Hand-off views
--------------

``make -j2 views`` ran in the same clone after the run (01:30 to 01:35) and wrote every view into build/views/.
The ring pin order passes (288 bits, ``ring_in`` and ``ring_out`` of each bit at one height, 160.848 to 215.952 um
on M6, after rejecting its bad input), and the GDS merge check finds the final bank's layout in the top's GDS. The
clock reports give the figures of doc/integration.rst (Clock): the top's registers at 629.2 to 705.0 ps at SS (mean
662.7) and 367.5 to 435.2 ps at FF (mean 403.6), the bank clock pins at 373.8 to 391.3 ps at SS. The top's scan
chain map in doc/integration.rst (Scan) was compared with this run's chain trace (first and last flop, length and
polarity of chains 0 to 3): the same.
