Release 1.0 run (release-2)
===========================

release-2 was ``make signoff RELEASE=1`` from a clean clone of commit 3829bda, with build/ inside the clone, on a
new machine of 15 cores whose cache held nothing of the project: both levels from the RTL through routing and
their ECO stages to GDS, the command twice on each level (``--record``, and the release bars with ``--release``),
then the project's checks on the final databases. It was meant to replace release-1 (runs/release-1.rst) as
release 1.0. It did not end: the bank's half ran to its sign-off, and the run was stopped during the top's
detailed routing, because the top's routing, ECO stage and sign-off would have run past the time that the work
session had left. Release 1.0 therefore stays release-1 (tag v1.0).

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
