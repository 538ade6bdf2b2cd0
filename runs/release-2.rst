Release 1.0 run (release-2)
===========================

release-2 is ``make signoff RELEASE=1`` from a clean clone of commit 3829bda, with build/ inside the clone, on a
machine of 15 cores whose cache held nothing of the project: both levels from the RTL through routing and their
ECO stages to GDS, the command twice on each level (``--record``, and the release bars with ``--release``), then
the project's checks on the final databases. It ran in two work sessions. In the first, the bank's half ran to its
sign-off and the run was stopped in the top's detailed routing, since the rest would have outlasted the session.
In the second, on the same machine with the clone and its stage databases intact, the top's detailed routing was
run again from its saved global-routed database by the flow's own command, and ``make signoff RELEASE=1`` was then
started again in the clone and ran to its end. It was to replace release-1 (runs/release-1.rst) as release 1.0, but the machine was replaced before the top's
verdicts were read; release-3 (runs/release-3.rst), a third run from a clean clone, built the same databases and
is release 1.0.

What the run decided:

- The bank rebuilt from a clean clone gives, to the last digit, the figures of bank-eco-12, which had been built
  stage by stage (runs/bank-eco.rst). The recorded run wrote the same figures to runs/signoff.csv, so the file did
  not change, and the release run's record item, which compares the figures with the committed file, passed.
- ``make signoff RELEASE=1`` held the top's clock tree back for as long as one of the bank's two sign-off runs
  ran. Commit 3829bda gives each phase three jobs when RELEASE=1.
- On this machine the top's stages ran far longer than in slice-route-6 on the same thread counts: there the
  clock tree, global route and detailed routing took 83 minutes in all (runs/slice-route-6.rst); here the clock
  tree and global route alone took 70 minutes, and detailed routing had not ended its first optimization pass
  after an hour. A full release run here takes longer than one work
  session holds; the next one should start at the beginning of a session, or from the stage databases that a
  run leaves in its own clone.

What happened in the run, in order (UTC):

- 09:25 to 11:47: the bank from the RTL to its routed GDS on eight threads (detailed routing 44 minutes, to
  10:38), its ECO stage in two rounds (eco1 to 11:09, eco to 11:47), and the top synthesized and placed beside
  it against the placed bank's views (to 09:58).
- 11:47: the second phase, ``make -k -j2 signoff-bank slice``, started the bank's recorded run and its release
  run as make's two jobs, so the top's clock tree waited for one of them to end. The run was stopped a minute in.
  Commit 3829bda gives each phase three jobs when RELEASE=1; the clone was brought to it (the change is in the
  Makefile only, and no stage's stamp covers it) and ``make signoff RELEASE=1`` was started again in the same
  clone at 11:48. Its first phase found the bank and the placed top up to date and rebuilt nothing.
- 11:48 to 12:26: the bank's two sign-off runs side by side, three jobs each, beside the top's clock tree (to
  12:04) and global route with repair (to 12:58; worst setup slack -39.0 ps and hold +20.6 ps on the flow's
  estimate at the end of its repair).
- 12:58 to 14:02: the top's detailed routing on twelve threads, stopped in its first optimization pass (70% of
  it done, 6,878 violations left; the initial pass, 33 minutes long, ended with 17,394).

Second session (UTC):

- 14:59 to 16:55: the top's detailed routing on twelve threads, run by hand in the clone with the command that the
  Makefile's rule for the top's routing gives the flow (``make -C $FLOW_HOME ... NUM_CORES=12 BANK_LEF=... finish``),
  without the rule's first step, which clears the top's stages from the clock tree on and would have built the
  clock tree and global route again (70 minutes). Its initial pass ended with 17,394 violations, the same count as
  in the first session, and the fourth optimization pass with none, at 16:50; fill, final report and GDS followed.
- 16:55: ``make signoff RELEASE=1`` started again in the clone. Its first phase rebuilt nothing, and the second
  found the routed top up to date. 16:55 to 17:46 and 17:50: the bank's two sign-off runs again (bank-signoff-14,
  recorded, and bank-release-3), side by side, with the figures of bank-signoff-13 to the last digit. 16:55 to
  18:52: the top's ECO stage (its repairs 5 minutes, its detailed routing of 150 nets 90 minutes, to no violation),
  then its report and GDS (to 18:50).
- 18:52: the top's recorded run (slice-signoff-9) and release run (slice-release-3) side by side, six jobs each, and
  the project's checks beside them; ``make -j2 views`` and ``make pictures`` ran in the same clone beside these from
  18:56 (views 11 minutes); the pictures came out the same as the committed ones, byte for byte.

State at 20:30, when this record was written: the top's two sign-off runs were still in their DRC, the last
group, so their verdicts are not in this record; every other group of both had ended with the same results as
slice-signoff-8 (electrical open on the 60 north-input slews at SS, clocks open on 65.4 ps of clock slew at TT at
three sinks of clknet_leaf_54_clk_regs, slack passed, IR drop 0.82% VDD and 0.74% VSS, LVS passed). The project's
checks on the final databases had ended:

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the final netlists
   MBIST on the final netlists       pass: mbist and mbist_fault, the top with the eight final banks, zero delay,
                                     10,501 cycles as on the RTL
   scan shift                        pass: bank 4 chains of 567 flops; top 36 chains, 567 to 1,084 flops, 22,479
   SRAM-pin slack                    pass: 35.6 ps at g_macro[2] wd_in[43] (limit 25, an estimate)
   flat timing, extracted            fail: setup -8.1 ps at SS in func and mbist, -8.2 ps in capture; hold
                                     passes (+3.3 ps at FF)
   clock arrivals                    fail: 6 of 214 figures (the bank registers 44.1 ps ahead of the top's mean
                                     at SS; the two timings of the banks differ by 16.1 ps at SS)

``make views`` wrote every view; the ring pin order passes (288 bits, 160.848 to 215.952 um on M6). Release 1.0
stays release-1 (tag v1.0) until the top's verdicts of this run are read and recorded.

Sign-off of the bank
--------------------

.. code-block:: text

   run                         verdict        passed  open or failed
   bank-signoff-13 (--record)  SIGNOFF OPEN   26      routing; record not applicable (it writes the figures)
   bank-release-2 (--release)  SIGNOFF FAIL   27      routing; record passes

Figures, the same as bank-signoff-12's: setup +33.9 ps in func and mbist and +11.4 ps in capture at SS, hold
+5.9 ps at FF and +27.3 ps at SS, no slew miss, LVS clean, static IR drop 0.37%, power 59.04 mW, 12,856 cells at
synthesis and 17,019 routed, mutants 30 of 30 and 20 of 20, the MBIST in gate simulation 10,501 cycles. The one
router marker (``g_macro[6]`` ``wdata[4]``, M4 spacing 0.069 um against 0.072 um at (58.66, 54.92) um) is the
item open, as in signoff/pending.
