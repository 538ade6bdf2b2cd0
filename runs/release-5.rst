Release run of the history mend and the top's timing fixes (release-5)
======================================================================

release-5 lays out both levels once more with three changes: the history mend, under which a line handed over on
the disable channel counts as listed for results and the scrubber only once it is in a slot (commit 4cee0dd); a
slew limit of 320 ps on every pin of the top, bank pins included; and the ECO stage reading its extraction before
its constraints (both in commit f7f9973). It was built in a clean clone of main under /var/cache, with build/
inside the clone, on a machine of 15 cores.

Causes
------

release-4 had two timing misses at the top, and both were traced on its databases before this run.

- **Ring inputs, -20.2 ps in the top's sign-off on 37 endpoints.** Every stage delay of the worst path
  (``ring_in[181]`` into ``u_ring_west``) agreed between the ECO stage and sign-off to 0.1 ps. The 21.2 ps
  between their slacks was the register from which the port budgets count. ``at_mean_arrival`` picks it when
  the SDC is sourced, and the ECO stage sourced the SDC before it read the extraction, so it picked a register
  whose arrival without wires was near the mean (``u_maint/u_history/history_line[73]``, 677.1 ps at SS) where
  sign-off, with the wires, picks ``u_maint/g_bank[1].u_sequence/candidate_set[1]`` (698.3 ps). Read in the right order,
  the stage's own estimate showed -18.6 ps and 39 misses on that top. With both corners loaded it picks yet
  another register, 1.7 ps from sign-off's.
- **Flat timing, -121.7 ps on ``u_steer/bank_cmd_data[155]``.** The broadcast net ran 461 um (M4 176 um, M5
  171 um) from one BUFx4f at (189.6, 223.6) um to banks 2, 3, 6 and 7, 93 fF of wire, and reached 1,437 ps of
  slew at ``u_bank7``'s pin. The bank's input buffer then took 167.5 ps, where the bank's timing view has a
  fixed setup arc (-121.26 ps) that ignores the input slew, and its pins carry no slew limit. The top against
  the view read the same path at +46.0 ps. The bank alone from that pin to ``data_q[155]`` takes 88.1 ps with an
  ideal edge and 255 ps at 1,476 ps of slew. Annotation was complete and the view was written from the final
  bank, so the flat check was right and the layout was not. At SS, 1,602 of the 4,096 ``cmd_data`` bank pins were
  over 320 ps, 27 of them over 1 ns.

Fixes: the ECO stage reads the extraction first, at both levels, and the top's ECO repairs setup to a 5 ps margin
for the register that two loaded corners pick. The top's SDC sets the library's 320 ps limit on the whole design
with ``set_max_transition``, which reaches the bank pins, so the flow, the ECO stage and sign-off's electrical
check all see those nets. The bank's views are unchanged: a slew limit in them would have rebuilt the bank from
its placement.

How it was run
--------------

- 00:30 to 02:27 (UTC, 25 December): ``make slice-route`` on commit f7f9973, the top from synthesis through
  detailed routing (five optimization passes, 17,737 violations after the first, none after the last). The first
  start on the history mend alone was stopped in global placement when the two causes above were found. The
  routed top read -28.6 ps in the flow's final report, the kind of ring-input miss that the ECO stage removes.
  Its placement repair met 1,018 slew violations and inserted 1,621 buffers (747 and 1,048 in release-4), the
  bank pins among them.
- 00:31 to 00:57: ``make bank-views``. The changed ECO stage made the bank's two rounds run again; they rebuilt
  bank-eco-12 to the byte (``cmp`` of the final database and of the SS view against release-4's), since the bank's
  reference register is the same with or without wires.
- 01:13 to 01:31: one sign-off run of the bank without ``--record``: SIGNOFF OPEN on the one router marker.
- 02:28 to 04:20: ``make signoff RELEASE=1`` on commit 3198028, then ``make -j2 views`` and ``make pictures``.
  The ECO stage read the routed top at setup -15.4 ps and hold +3.8 ps with the extraction read first, took 2
  delay cells out of ring inputs, moved 29 registers to a nearer clock leaf, repaired setup by sizing to +14.7 ps
  and hold to +10.5 ps, and routed its 68 nets with no violation after six passes (774, 16, 6, 1, 1, 0). It took
  42 minutes.

Sign-off
--------

.. code-block:: text

   run                           verdict        passed  open or failed
   bank-signoff-18 (--record)    SIGNOFF OPEN   26      routing; record not applicable (it writes the figures)
   bank-release-7 (--release)    SIGNOFF FAIL   27      routing; record passes
   slice-signoff-12 (--record)   SIGNOFF FAIL   25      slack, electrical; levels open
   slice-release-6 (--release)   SIGNOFF FAIL   25      slack, electrical, levels, record

The top's two runs failed on two things that the run itself changed. Slack passed on every endpoint and failed
only because the pending row of release-4's setup miss no longer covered a miss ("nothing fails under the pending
row ``l3d_slice:slack:setup/*/SS``: remove the row"). Electrical failed at TT and FF on one port, ``ret_data[510]``
(0.386 ns at TT, 0.368 ns at FF), which had no slew limit before the 320 ps limit on every pin. The release run
also compared its figures with runs/signoff.csv while the recorded run beside it was rewriting them (setup
+14.5 ps against the recorded -20.2 ps, 27,698 cells at synthesis against 27,025, 6,171.3 um2 of cells against
5,693.3). With the pending rows and runs/signoff.csv of commit 566cba9, ``signoff run signoff/l3d_slice.toml
--only slack,electrical,record,levels`` on the same databases gave slack PASS (60 of 60), record PASS, and
electrical and levels OPEN. The full runs were not repeated.

.. code-block:: text

   top figure                    release-4       release-5
   setup at SS, func             -20.2 ps        +14.5 ps
   hold at FF / SS               +10.0 / +16.9   +11.6 / +10.5 ps
   slew misses at SS             40              37 (16 of them req_data ports, 4 ret_data ports)
   clock slew at TT              36.7 ps         37.2 ps
   port skew at SS               25.1 ps         47.7 ps (limit 50)
   cells at synthesis / routed   27,025 / 42,466 27,698 / 46,985
   power                         497.4 mW        498.5 mW
   wire                          1.515 m         1.522 m
   IR drop VDD / VSS             0.83% / 0.71%   0.80% / 0.70%

LVS and DRC (358 of 1,786 windows) pass, and routing has no violation. Mutants 30 of 30 and 19 of 20 in control
logic (the survivor as before, the reset of ``read_q`` in ``l3d_steer``); lines and branches 100%. In the CI run of
commit f7f9973, mutation testing had found a new survivor in the sequence's memory of a listing in its READ's
issue cycle; the races run now lists an uncorrectable line in each cycle around its scrub READ and kills it.

The project's checks on the release databases
---------------------------------------------

.. code-block:: text

   floorplan and scan targets        pass
   four-state reset                  pass on the RTL (304 cycles, 25 returns) and on the final netlists
   MBIST on the final netlists       pass: mbist and mbist_fault, 10,501 cycles, zero delay
   scan shift                        pass: 36 chains of 567 to 1,087 flops, 22,489 in all
   SRAM-pin slack, func and capture  pass: bank alone 35.6 ps into g_macro[2] wd_in[43] and 528.1 ps from rd_out;
                                     flat 40.7 ps and 534.0 ps (an estimate on the typical-only SRAM view)
   scan_en in shift                  pass: 22,536 SE pins timed flat; stable 732.4 ps before a clk edge and
                                     430.3 ps after it at SS (485.7 and 278.1 ps at FF)
   SLVT share                        pass: bank 12.6%, top 20.1% (9,464 of 46,985 cells)
   flat timing, extracted            fail: capture SS -5.5 ps on one endpoint; func and mbist SS +1.5 ps; hold
                                     +3.3 ps at FF (release-4: -121.7 ps in func and capture)
   clock arrivals                    fail: 8 of 214 figures (6 in release-4)

Each check first rejected its bad input. The flat miss runs from ``u_mbist/bist_mode`` through ``u_bank7``'s
``bist_mode`` pin and the bank's own fan-out of that pin (a BUFx16f and a BUFx10 across the bank) to
``data_q[13]``, a path that only capture leaves live. It is within the figure listed before the history mend
(-7.6 ps, -8.3 ps in capture), and the broadcast bit of release-4 no longer shows. Clock arrivals add two skews at
SS, 156.7 ps between the ``u_steer`` registers and the bank registers and 125.6 ps between ``u_maint`` and
``u_steer``, against 120; the top's latest register is now 763.5 ps at SS against 694.8 ps in release-4.

What went unchecked
-------------------

- The two new clock-arrival skews and the later ``u_steer`` registers were not traced.
- ``ret_data[510]`` was left with its BUFx4f; a stronger driver at the spine end of its 168 um wire was not tried.
- The bank's views still give their pins no slew limit and a setup arc that ignores the input slew; the top's own
  timing of paths into the banks stays optimistic where a pin's slew is near 320 ps, and only flat timing sees it.
- The release's clone began on commit 09de536 and took later commits by ``git pull``; ``make signoff RELEASE=1``
  did not run on a fresh checkout of 3198028. No file that a stage reads differs between the two.
