Release 1.0 run
===============

release-1 is ``make signoff RELEASE=1`` from a clean clone of commit cc5d60e, with build/ inside the clone, on a
machine of 15 cores: both levels from the RTL to GDS, the command on each level, then the project's checks on the
routed databases. The RTL and the flows are those of cc5d60e; no stage was built outside the run. The bank's
database is the same as that of bank-route-5 (the same flow and thread count give the same figures, to the last
digit), and the top is slice-route-5 carried through detailed routing.

What happened in the run, in order:

- 17:56 to 18:27 (UTC): the bank to GDS on eight threads (32 minutes; detailed routing 18 minutes), the top placed
  beside it against the placed bank's views.
- 18:27: the bank's sign-off phase stopped at once. The command refuses ``--release`` and ``--record`` in one run
  ("write it in a run of your own"), and the Makefile gave both. Commit 489e9e5 splits them into a recorded run
  and a release run side by side; the clone was brought to it, and the bank's two runs were started by hand in the
  clone (``make RELEASE=1 -j2 signoff-bank``) while the top went on. The top's own phases read the new Makefile.
- 18:28 to 20:03: the top's clock tree (7 minutes), global route with repair (43 minutes) and detailed routing on
  twelve threads (43 minutes, five passes to no violation).
- 20:03 to 21:13: the top's recorded run and release run side by side, six jobs each, then the project's checks
  (make runs them after one of the two runs ends, since it holds two jobs).

Sign-off
--------

.. code-block:: text

   run                         verdict                    passed  open or failed
   bank-signoff-8 (--record)   SIGNOFF OPEN               23      routing, lvs, slack, electrical
   bank-release-1 (--release)  SIGNOFF FAIL               24      routing, lvs, slack, electrical
   slice-signoff-4 (--record)  SIGNOFF FAIL               23      failed: ir, clocks; open: slack, electrical,
                                                                  levels
   slice-release-1 (--release) SIGNOFF FAIL               23      ir, slack, clocks, electrical, levels, record

slice-signoff-4 failed IR drop and clocks only because their pending rows no longer had a miss under them: both
groups pass on this top (the command asks for the rows to be removed). slice-release-1 also failed record, since
runs/signoff.csv still held slice-route-4's figures when it compared them. The pending rows were brought up to date
from this run (commit f6dde63), and the top's two runs were made again on the same databases in the same clone
(``make RELEASE=1 -j2 signoff-slice``), with the same figures:

.. code-block:: text

   slice-signoff-5 (--record)  SIGNOFF OPEN               25      slack, electrical, levels
   slice-release-2 (--release) SIGNOFF FAIL               26      slack, electrical, levels

slice-signoff-5 wrote the top's figures to runs/signoff.csv (the bank's rows, from bank-signoff-8, are the same as
bank-signoff-7's). Its bench figures: 100% of 724 lines and 256 of 257 branches (99.6%, against 90%; one exclusion of 2
points, the statistics counters' hold arm). The branch left is the read of a per-macro MBIST result word while
the MBIST clears its results (rtl/l3d_config.sv, the ``mbist_clearing`` arm of the macro word read); the coverage
run on the frozen RTL had covered all 257; why this run missed it was not traced, and no test yet reads a macro
word during the clearing on purpose, mutants 30 of 30 and 19 of 20 in
control logic, the survivor the reset of ``read_q`` in ``l3d_steer``.

.. code-block:: text

                                     slice-route-4 (slice-signoff-3)      release-1 (slice-signoff-4)
   setup WNS at SS                   -120.9 ps, 633 endpoints             -62.0 ps, 81 endpoints (1.205 ns in all),
                                                                          req_data[1] to u_steer/data_q[1]
   hold WNS at FF                    -26.2 ps, 243 endpoints              -2.6 ps, 2 endpoints,
                                                                          u_bank5/rsp_data[108] to u_return
   slew over 0.32 ns                 252 SS, 96 TT, 80 FF                 104 SS, 29 TT, 14 FF (worst 0.508 ns at
                                                                          the input of a repair buffer)
   clock slew at TT                  98.3 ps (limit 60)                   57.6 ps, passes
   port skew, func                   -                                    31.8 ps at SS, 26.0 ps at FF (limit 50)
   static IR drop                    4.02% VDD, 2.87% VSS                 0.82% VDD, 0.87% VSS (limit 1.5%)
   router violations, LVS            0, clean                             0 after five passes, clean
   DRC (358 of 1,786 windows)        none beyond a stock block's          none beyond a stock block's
   cell area, power                  5,375.2 um2                          5,684 um2, 497.0 mW
   mutants                           30 of 30, 19 of 20 control           the same survivor: the reset of read_q
                                                                          in l3d_steer

Both levels' port_buffers item fails inside the electrical group: the four ``scan_out`` ports of the bank come
straight from the chains' last flops, which also drive logic, and those of the top from their scan-enable AND
gates, with no buffer. It was counted under the electrical rows before this run without being named in them.

The project's checks on the release databases
---------------------------------------------

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the routed netlists
   MBIST on the routed netlists      pass: mbist and mbist_fault on the routed top with the eight routed banks,
                                     zero delay, 10,501 cycles as on the RTL
   scan shift                        bank: 4 chains of 567 flops pass; top: failed in the run (see below),
                                     then 36 chains, 567 to 1,084 flops, 22,479 in all, pass
   SRAM-pin slack                    fail: -14.9 ps at g_macro[2] wd_in[43] against 25 ps, 9 of 666 pins under
                                     25 ps (an estimate on the typical-only SRAM view)
   SLVT share                        bank 12.6% of cells (2,142 of 16,954); top 19.4% (8,299 of 42,748)
   flat timing, extracted            fail: setup -29.2 ps at SS in func and mbist, -49.7 ps in capture; hold
                                     -5.7 ps at SS and -7.9 ps at FF; 9 misses in 8 sessions
   clock arrivals                    fail: 8 of 214 figures (7 of 214 on slice-route-4)

Scan shift on the top: in the run the check stopped after the last flop of chain 0 ("the chain reaches nothing").
The chain's end reaches ``scan_out`` through the AND gate with ``scan_en`` that the top's flow has put at every
scan_out port since slice-route-4, and the check's trace did not pass such a gate. The trace now passes an AND2
whose other input is ``scan_en`` or a buffered copy of it (commit f6dde63), and the same check, run by hand on this
run's databases, traces and shifts all 36 chains (``scripts/scan_shift.py`` with ``--chains 36``, 497 s). Its
rejection of the crossed-chain case (tests/cases/scan_tiny_crossed.v) still holds.

Clock arrivals at SS, in ps from ``clk`` (extracted, from the routed databases):

.. code-block:: text

   group                             SS mean   FF mean
   bank registers, in the bank       232.7     151.2
   top bank clock pins               307.9     204.8    (spread 17.0 and 15.7 ps, limit 10)
   top registers, by unit            606.5 to 639.1     368.3 to 401.0
   bank registers, flat              552.9     362.0
   bank registers against the top's mean  -79.9 (limit 20)   -35.2 (limit 40)
   steer to bank registers, skew     138.9 (limit 120)   82.2
   bank registers to return, skew    135.7 (limit 120)   78.1

The bank's registers run ahead of the top's by 80 ps at SS and 35 ps at FF, and the eight bank pins spread over
16 to 17 ps; that skew is what setup in capture and hold at the bank crossings lose in flat timing.

Run times: bank to GDS 32 minutes; top to GDS 1 hour 36 minutes after its placement; the top's sign-off 51 minutes
(most of it DRC); the checks about 15 minutes; the whole run 3 hours 17 minutes.

Hand-off views
--------------

``make -j2 views`` ran in the same clone on the release databases (about 5 minutes) and wrote every file that the
integration notes list (nukupuu-l3d integration notes, Views). Its own checks passed: the ring pin order (288 bits,
``ring_in`` and ``ring_out`` at one height each, 160.848 to 215.952 um on M6) and the GDS merge (the bank cell in the
top's GDS holds the same 222,017 shapes and 268,249 instances as the bank's own GDS). The clock insertion in the
integration notes comes from its clock reports. The layout pictures in runs/ were drawn by ``make pictures`` in the
same clone.
