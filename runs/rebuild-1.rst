make signoff from a clean checkout (rebuild-1)
===============================================

rebuild-1 is ``make signoff`` (without RELEASE) in a clean clone of main under /var/cache, with build/ inside
the clone, on a machine of 15 cores. It was first run on commit d6117f0, the layout of release-6, and stopped
before the top's ECO.

Cause
-----

The first invocation built the bank to its final GDS and signed it off, and routed the top. The top's ECO
never started:

.. code-block:: text

   make[1]: *** No rule to make target 'build/l3d_bank/results/asap7/l3d_bank/eco/6_final.gds',
            needed by 'build/l3d_slice/results/asap7/l3d_slice/eco/6_final.odb'.
   make[1]: Target 'signoff-slice' not remade because of errors.
   make[1]: Target 'checks' not remade because of errors.
   a sign-off run or check failed
   make: *** [Makefile:377: signoff] Error 1

The final GDS of the bank is written by the recipe of its second ECO round, beside the database, and no rule
named the file. The top's first ECO round lists it as an input, so in a clean build make gave up on that
target at once, and under ``-k`` on every target behind it: the top's ECO rounds, its sign-off and all of the
project's checks. release-6 had run in a build/ copied from release-5's, where the file already stood, so no
run had shown it. The routed picture of the top asked for the top's final GDS in the same way.

Fix (commit e64000d): each final GDS has a rule on its database that only tests that the recipe wrote it,
and the top's merged copy follows the top's GDS. ``make -n -k`` of signoff-bank, signoff-slice and checks
into an empty build folder stops on the bank's GDS before the fix, and finds a rule for every target after
it, as it does for ``pictures`` and ``make signoff RELEASE=1``.

How it was run
--------------

- 08:53 to 10:53 (UTC, 26 December), first invocation on d6117f0: the bank through placement, routing
  (09:28) and its two ECO rounds (09:55), and bank-signoff-20. Beside them the top through synthesis,
  placement (09:27) and routing (10:47). The run ended with the lines above.
- 10:53 to 12:50, second invocation of ``make signoff`` on e64000d in the same clone, whose stamps found every
  stage up to date up to the top's ECO: the top's two ECO rounds (11:26 and 12:06, 33 and 40 minutes), then
  slice-signoff-14 and the project's checks. Beside them the bank was signed off again (bank-signoff-21),
  since the target has no stamp of its own. The invocation exited with 2 on the two checks that miss.

The two invocations together took 3 hours 57 minutes. The clone's second invocation also held commit
13459d1, so the top's bench ran with the settle test.

Results
-------

.. code-block:: text

   run                  verdict        passed  open or failed
   bank-signoff-20      SIGNOFF OPEN   27      routing; record passes (18 of 18)
   bank-signoff-21      SIGNOFF OPEN   27      routing; record passes (18 of 18)
   slice-signoff-14     SIGNOFF OPEN   27      electrical, levels; record passes (19 of 19)

Both levels rebuilt to the figures of release-6, which runs/signoff.csv records. The top's ECO read the
routed top at setup -15.4 ps and hold +3.8 ps, as in release-5 and 6, and its rounds ended at setup +9.8 ps
and hold +10.1 ps with 31 slew misses at SS.

.. code-block:: text

   figure                          release-6              rebuild-1
   top setup at SS, func           +9.8 ps                +9.8 ps
   top cells synthesis / routed    27,698 / 47,024        27,698 / 47,024
   top power                       498.4 mW               498.4 mW
   top wire                        1.522 m                1.522 m
   bank cells routed, power        17,019, 59.04 mW       17,019, 59.04 mW
   flat setup, capture / hold FF   -4.5 / +3.3 ps         -4.5 / +3.3 ps
   clock arrivals                  6 of 214 missed        6 of 214 missed
   scan shift, top                 36 chains, 22,489      36 chains, 22,489

The project's checks pass as in release-6 (floorplan and scan, four-state reset on the RTL and the netlists,
MBIST on the netlists, scan shift, SRAM-pin slack 35.6 and 528.1 ps in the bank and 40.7 and 534.0 ps flat,
scan enable timing, SLVT share 12.6% and 20.1%), except flat timing (-4.5 ps in capture on the
``u_mbist/bist_mode`` path into ``u_bank7``) and clock arrivals (the six listed misses), which fail as listed
in signoff/pending. Views and pictures were not rebuilt; the layout is release-6's.
