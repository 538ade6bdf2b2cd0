Release run of the top's clock branches and north output drivers (release-6)
============================================================================

release-6 lays the top out again from release-5's routed top through a changed ECO stage, now in two rounds
(commit d5208e0), and signs both levels off with the release run after the recorded run (commit d098f0f). It ran in
a clone of main under /var/cache whose build/ was a copy of release-5's, on a machine of 15 cores. Every stage
before the ECO was found up to date by its content stamps, so the bank's placement and routing and the top's
synthesis, placement and routing are release-5's.

Causes
------

Read on release-5's databases with sign-off's libraries and constraints:

- **Skews of 156.7 and 125.6 ps at SS.** The latest top registers were the 535 behind the ``u_steer`` fill gate
  (673 to 751 ps, mean 34.8 ps after the top's 666.6 ps) and four ``u_steer/data_q`` registers at 714 ps. Two
  buffers that the tree stage's leaf split had hung on a level net sat 138 um (the fill gate's
  ``clknet_2_0_0``) and 118 um (``clknet_4_4__leaf_clk_regs``, 297 um of wire) from that net's driver, and every
  leaf on those nets was late behind up to 202 ps of input slew. The fill gate itself sat at the end of a 47 ps
  leaf stage.
- **ret_data slew at every corner.** The north output buffers stood in the spine up to 185 um below their pins.
  ``ret_data[510]``'s BUFx4f was 23 um below the spine's top and its wire ran 33 um on M2 and M3 (1.3 kOhm of its
  3.3 kOhm). A BUFx24 in its place would still have read 344.5 ps at SS on that wire.

Fixes are in the ECO's level hook (runs/slice-eco.rst): the late gate takes its clock one level up, far split
buffers go and their registers join the nearest leaf, the eleven ports over 288 ps get a BUFx12f in the highest
row under the pin, and the stage estimates the clock nets it changes with the tree stage's M5 wire. Two trials
on release-5's top (slice-eco-8 and 9) were not adopted.

How it was run
--------------

- 06:00 to 06:48 (UTC, 25 December): ``make bank`` and the final bank's views. flow/eco.tcl had changed, so the
  bank's two ECO rounds ran again; the final database, netlist, views and LEF equal release-5's byte for byte
  (``cmp``), and the SPEF and GDS differ only in their dates.
- 07:12 to 08:06: ``make signoff-bank RELEASE=1``, the recorded run and then the release run.
- 08:19 to 09:43: ``make slice``, the top's two ECO rounds. Round 1 took 29 minutes and round 2, 28.
- 09:44 to 11:17: ``make -k -j2 signoff-slice checks RELEASE=1``, the top's recorded run, then its release run,
  with the project's checks beside them. It was started a first time a few seconds earlier, before the new pending
  rows had been copied into the clone, and stopped.
- ``make -j2 views`` and ``make pictures`` beside the release run.

These are the targets that ``make signoff RELEASE=1`` runs; the release run was not one invocation of it.

Sign-off
--------

.. code-block:: text

   run                           verdict        passed  open or failed
   bank-signoff-19 (--record)    SIGNOFF OPEN   26      routing
   bank-release-8 (--release)    SIGNOFF FAIL   27      routing; record passes (18 of 18)
   slice-signoff-13 (--record)   SIGNOFF OPEN   26      electrical, levels
   slice-release-7 (--release)   SIGNOFF FAIL   27      electrical, levels; record passes

The bank's figures are release-5's, since its database is. The top's recorded run is the first of the top with no
failed check: slack passes on every endpoint, and electrical is open on the one pending row at SS. Both release
runs fail only on what the recorded runs leave open, since the release bars allow nothing open, and both pass
record against the figures just written.

.. code-block:: text

   top figure                    release-5       release-6
   setup at SS, func             +14.5 ps        +9.8 ps
   hold at FF / SS               +11.6 / +10.5   +10.1 / +13.0 ps
   slew misses at SS             37              31 (16 req_data ports and cells behind north inputs)
   slew misses at TT / FF        1 / 1           0 / 0
   worst ret_data slew, SS       419.5 ps        287.8 ps (ret_data[466], unchanged)
   clock slew at TT              37.2 ps         35.0 ps
   port skew at SS               47.7 ps         27.3 ps (limit 50)
   top registers at SS           625.9 to 751.5  624.7 to 698.3 ps
   cells at synthesis / routed   27,698 / 46,985 27,698 / 47,024
   power                         498.5 mW        498.4 mW
   wire                          1.522 m         1.522 m
   IR drop VDD / VSS             0.80% / 0.70%   0.80% / 0.70%

LVS and DRC (358 of 1,786 windows) pass, and routing has no violation. Mutants 30 of 30 and 19 of 20 in control
logic (the survivor as before, the reset of ``read_q`` in ``l3d_steer``); lines and branches 100%.

The project's checks on the release databases
---------------------------------------------

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the final netlists
   MBIST on the final netlists       pass: mbist and mbist_fault, zero delay
   scan shift                        pass: 36 chains of 567 to 1,087 flops, 22,489 in all
   SRAM-pin slack, func and capture  pass: bank alone 35.6 ps and 528.1 ps from rd_out; flat 40.7 and 534.0 ps
                                     (an estimate on the typical-only SRAM view)
   scan_en in shift                  pass: 22,536 SE pins timed flat; stable 732.4 ps before a clk edge and
                                     430.8 ps after it at SS (485.7 and 278.7 ps at FF)
   SLVT share                        pass: bank 12.6%, top 20.1% (9,463 of 47,024 cells)
   flat timing, extracted            fail: capture SS -4.5 ps on one endpoint; func and mbist SS +4.4 ps; hold
                                     +3.3 ps at FF (release-5: -5.5 and +1.5 ps)
   clock arrivals                    fail: 6 of 214 figures (8 in release-5)

Each check first rejected its bad input. The flat miss is release-5's path, ``u_mbist/bist_mode`` through
``u_bank7``'s ``bist_mode`` pin to ``data_q[13]``, live only in capture.

.. code-block:: text

   clock arrival figure                     listed before release-5   release-5   release-6
   skew u_steer - bank registers, SS        met                       156.7       103.5
   skew u_maint - u_steer, SS               met                       125.6        73.5
   bank registers against the top's mean    -44.2                     -48.5       -44.1 (SS)
   bank pin spread SS / FF                  17.1 / 15.6               15.7 / 14.8  15.7 / 14.8
   views against flat, bank registers SS    16.1                      16.1        16.1
   views against flat, SRAMs SS / FF        19.6 / 10.4               19.6 / 10.4  19.6 / 10.4

What went unchecked
-------------------

- The bank registers stay 44.1 ps ahead of the top's mean at SS, 0.1 ps inside the figure listed before; the
  offset was not worked on.
- The gate rule also moved three ``u_config`` counter gates whose registers were 15 to 16.5 ps late, where half
  their leaf stage was 14.3 to 15.0 ps. Their registers are now early; nothing in sign-off reads them as a miss.
- The 31 slew misses at SS behind the north inputs are unchanged in cause.
- The bank's views still give their pins no slew limit and a setup arc that ignores the input slew.
