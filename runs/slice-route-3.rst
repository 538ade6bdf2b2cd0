Top routed to GDS
=================

slice-route-3 takes the top through detailed route and GDS for the first time. The RTL, die, spine and flow
settings are those of slice-route-2, with two changes: the bank views come from the bank with its tree, before it
is routed, and the detailed router stops after four passes. The bank is bank-route-2, built again
from its committed flow on a new machine with eight threads. Its router left the same 9,092 violations after its
first pass and the same 35 after its tenth, and its full ``signoff run`` gives the same verdict and figures
(bank-signoff-3, below).

Bank views before routing
-------------------------

The top's tree brings each bank clock pin in by the bank's insertion delay, which it reads from the bank's slow
view. Before the bank is routed that view is written from the database with its tree and estimated parasitics.
It gave 180 ps, against 281 ps from the routed bank, with the estimate made under ideal clocks and with the
platform's clock wire. The view script now propagates the clocks first and estimates the tree on M5, as the bank's
own tree stage does:

.. code-block:: text

   max_clock_tree_path       SS        TT        FF
   bank with tree, before   180.2      -         110.8
   bank with tree, now      282.2     237.2      212.5
   routed bank (SPEF)       280.9     236.0      211.1

So the top's tree can be built while the bank routes, and the top waits for the bank only at GDS.

Tree
----

.. code-block:: text

   Bank clock pins: earliest 413 ps, insertion 282 ps, registers at 463 ps, needed 710 ps
   Register tree: 16 delay buffers, mean register arrival 715 ps, bank pin target 433 ps
   u_bank0 487   u_bank1 499   u_bank2 466   u_bank3 437
   u_bank4 431   u_bank5 427   u_bank6 438   u_bank7 431     (ps, target 433)

The three western banks of the north row land 33 to 66 ps late. Repair after the tree left one setup miss of
-17.9 ps (``u_bank7/bist_mode``) and inserted 2,327 hold buffers (5,613 in slice-route-2), which left the hold
checks within 1.8 ps of the 20 ps margin. The top has 39,798 cells after the tree, besides taps.

Global route
------------

Global route ended with 43 overflow after 20 iterations (38 in slice-route-2), 25 of them on M6. The flow's report
at global route reads WNS -224.3 ps and TNS -11.7 ns at SS, and 563 hold misses. The worst setup path is again a
ring input: ``ring_in[120]`` drives 36.9 fF of wire from the west edge (158 ps), then an HB4 delay cell of 302 ps
from hold repair and an HB3 port buffer of 98 ps. The next are the broadcast from ``u_steer`` into ``u_bank4``
(-223.0 ps). The worst hold miss is a request input, ``req_data[28]`` into ``u_steer/data_q[28]``, at -40.1 ps.

Detailed route
--------------

The router's first pass on twelve threads took 35 min 53 s (20.3 GB peak) and left 17,953 violations, against
27,843 in slice-route-2. M6 and V6, which held 9,296 of the violations there, now hold 239. The grid's stacked vias
are unchanged (their thinning, tried by hand in slice-route-2, did not change the first pass's count through 90% of
the pass), so the
cause of the M6 violations there is not known. M2 holds about as many as before (10,788 against 11,072), all in the spine.

.. code-block:: text

   Viol/Layer       M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl         0      0      0    131      0    243      0     21      0     58      0
   EOL            1241      0    287      0     89      0     10      0     19      0      0
   Metal Spacing   497      0   1062      0    303      0     46      0     69      0     22
   Recheck        1165      0    884      0    541      0    244      0     26      0      3
   Short          2020     80    532     12    404     15    242      4     41      5      6
   eolKeepOut     5865      0    965      0    666      0     65      0     21      0      6

The next three passes brought the count to 4,092 (43 min 38 s), 2,968 (14 min 51 s) and 94 (7 min 58 s). After
the second pass every marker lay in the spine and none over the banks, most of them in the middle of the spine
between x = 120 and 320 um and near its north edge (y = 210 to 230 um). The router then
stopped, as set, after 1 h 42 min in all (22.0 GB peak). The later passes are short, so the next run lets the
router go on to ten.

.. code-block:: text

   pass               1        2        3        4
   violations    17,953    4,092    2,968       94
   elapsed        35:53    43:38    14:51     7:58

   Viol/Layer       M2     V2     M3     V3     M4      (after the fourth pass)
   CutSpcTbl         0      0      0      2      0
   EOL               8      0      1      0      0
   Metal Spacing     1      0     18      0      1
   Recheck           4      0      2      0      0
   Short            11      1      3      0      3
   eolKeepOut       30      0      9      0      0

Fill, the GDS merge with the routed bank and the final report followed, so the top has a routed database and GDS
(runs/l3d_slice_routed.png). The flow's final report reads WNS -235.8 ps and TNS -12.7 ns with 236 setup and 280
hold endpoints failing, 827 slew and 27 capacitance misses. The stage logs add up to 3 h 25 min from synthesis
to GDS.

Sign-off run
------------

``signoff run signoff/l3d_slice.toml`` ran in full on this database, on eight cores, with the bank's Liberty
written from the routed bank and its extracted parasitics (281 ps of insertion at SS, as the tree assumed). The
configuration now sets ``patience = 4`` for the size of the top. The excerpts below are from its report.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 25 items passed    slew/func/SS: 826 pins over; worst output972/Y 0.9603 ns (at most 0.32)
   OPEN  slack        39 of 60 items passed   setup/func/SS: -0.24278 ns, ring_in[100] to u_ring_west/data_out[100]
                                              hold/func/FF: -0.04889 ns, req_data[28] to u_steer/data_q[28]
   PASS  corners      17 of 17 items passed
   PASS  power        3 of 3 items passed     each l3d_bank counts with the 58.95 mW of its own run
   PASS  gatesim      20 of 20 items passed
   FAIL  lvs          6 of 7 items passed     13 shorts: VSS to net19599, VDD to net25470 to u_config/net21675 ...
   FAIL  ir           0 of 2 items passed     drop/VSS: 3.8825 % (at most 1.5), 24.5 mV at u_bank3 (411.086, 262.099)

The full run's own DRC check was slow on the top: its deck runs window by window, and it had finished 211 of 358
windows, on eight cores, when this record was written, about an hour after it began. The checks queued behind it
were run alongside as ``signoff run ... --only mutants,rtl,routing,clocks,sdc,constrained,exceptions,levels`` (six
cores, 44 minutes), which ends PARTIAL:

.. code-block:: text

   OPEN  routing      4 of 17 items passed    the 94 router markers, by rule (30 EolKeepOut on M2, 18 spacing on M3, ...)
   PASS  mutants      2 of 2 items passed     survivor 99 (control): the reset of u_steer.read_q
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       20 of 20 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          42 of 42 items passed
   OPEN  levels       0 of 1 items passed     the bank's run is OPEN

So the top has a sign-off report in every mode for every check but drc, whose result is not known. The full run
was started with ``--record``, but runs/signoff.csv takes its figures only when a run ends, so it holds none of
this run's.

- The grid check passes at the top for the first time, and so do gatesim on both netlists, equivalence, the
  bench, coverage, crossings and power.
- Slack is open at the top as in the flow: setup -242.8 ps at SS on the ring inputs behind their hold delay cells,
  -90.5 ps at the ``ret_data`` outputs, and hold -48.9 ps at FF on the request inputs into ``u_steer``.
- Electrical fails: 826 pins over the slew limit at SS, the worst at port buffers (0.960 ns at ``output972/Y``,
  49.1 fF) and at the broadcast buffers in front of the banks.
- LVS finds 13 shorts between nets, among them VSS to ``net19599`` and VDD to ``net25470``. The router left 18
  short markers in the spine. The two lists were not matched one by one.
- The static IR drop is 3.88% on VSS and 3.46% on VDD (at most 1.5%), the worst inside the banks, with the
  supplies fed at the 43 M9 pin shapes of each net. The top had not been run for IR before, so this is new.

Bank rebuilt
------------

The bank of bank-route-2 came out the same when built again: 9,092 violations after the router's first pass, 35
after its tenth, and the same 35 markers and two LVS shorts in its full run. bank-signoff-3 ran once with the
benches of before and once with the new ones (the bank's own reset bench and the new MBIST, ECC and race
checks), and both end OPEN with 23 passed and routing, LVS, slack and electrical open, the figures in
runs/signoff.csv unchanged. Global route reports 248 overflow in its final congestion report before the SRAM
clock nets are routed again, and 320 after.

Flat timing and the project's checks
------------------------------------

``scripts/flat_timing.sh`` ran on the routed top and the routed bank, both with extracted parasitics
(flat-timing-3, 1,180 s, after it failed as it must on the same netlists under a 900 ps uncertainty):

.. code-block:: text

   mode          setup WNS    setup TNS   hold WNS     hold TNS
   func     SS      -379.8     -51334.5     -159.0     -38717.1
   mbist    SS      -219.5     -14428.6     -151.7     -35042.9
   shift    SS       811.8          0.0      -71.9      -6147.9
   capture  SS      -379.8    -102818.3     -159.0     -38717.1
   func     FF        63.0          0.0     -111.6     -39937.8
   mbist    FF       164.2          0.0     -108.1     -29151.4
   shift    FF       902.3          0.0      -61.3      -7158.2
   capture  FF        63.0          0.0     -111.6     -39937.8
   FAIL flat timing: 8 of 8 sessions with propagated clocks, setup WNS -379.8 ps, hold WNS -159.0 ps, 11 misses

The worst setup path is the broadcast from ``u_steer/bank_cmd_data`` into ``u_bank4``. The launching flop is
clocked at 878 ps and the bank's register at 579 ps, so the bank registers run about 300 ps ahead of the top's
there, where the tree stage estimated them level at 715 ps. The broadcast buffer also drives 97.5 fF of wire into
the bank's pin (326 ps, 980 ps of slew), and the bank's own hold cell at that pin adds 405 ps. In the sign-off run's own
path to ``u_bank4/cmd_data[392]`` (-207.3 ps there), the launching flop is clocked at 853 ps and the bank's clock
pin at 367 ps, against the tree stage's estimates of 715 ps (mean register arrival) and 431 ps. So on extracted
wires this flop is clocked 138 ps after the estimated mean, while the bank pin, driven by its own buffer, comes
out 64 ps ahead of its estimate. Only this path was compared with the estimate, and the mean register arrival on
extracted wires was not measured. The worst hold paths are the request inputs
into ``u_steer``, as in flat-timing-2. 976 drivers have no parasitics, all of them the tree's dummy loads, which
drive nothing.

.. code-block:: text

   PASS SRAM pin slack: worst 86.4 ps at u_bank1/g_macro[6].u_sram.u_macro/wd_in[56] (limit 25), 5328 pins on 72 macros
   PASS SRAM pin slack: worst 77.3 ps at g_macro[6].u_sram.u_macro/wd_in[56] (limit 25), 666 pins on 9 macros (bank alone)
   PASS SLVT share: 20.6% of cells (8203 of 39798, limit 25%), 18.5% of area (959.2 of 5188.1 um2)
   scan_shift: PASS 36 chains of l3d_slice, 567 to 1084 flops, 22479 in all (775 s)

The SRAM figures are estimates, since they rest on the typical-only SRAM view. Each check first rejected its bad
input (the 900 ps uncertainty, the SLVT-heavy test case and the crossed scan netlist).

Next
----

- Let the router run to ten passes; its fourth pass took the count from 2,968 to 94 in 8 minutes.
- The bank clock pins against the top's registers on extracted parasitics, before any other timing work, since
  300 ps of skew at ``u_bank4`` outweighs the rest: the tree stage's wire estimate for the register tree, and a
  second balancing of the bank pins on the routed database.
- The broadcast into the banks needs buffers placed near each bank rather than one buffer driving the wire.
- The ring and request inputs, where hold repair adds delay cells that setup cannot afford.
- The top's IR drop, from the M9 feed to the bank straps.

Not done in this run: an ECO pass on the routed database, and any timing repair after global route.
