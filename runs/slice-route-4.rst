Top fourth pass
===============

slice-route-4 builds the top from its floorplan on the flow as changed this round: the clock structure of the
specification (Clocks and modes, Clock distribution), the grid of slice-grid-1, ring pins level with the spine
(slice-place-4), BUFx4f port buffers, output port buffers held out of hold repair, scan flops free to upsize,
``scan_out`` gated by ``scan_en``, the tree builder without dummy loads and with a buffer every 60 um, and the
clock routed on M4 and above. The synthesized netlist is slice-route-3's (the RTL is frozen). The bank is
bank-route-3; the top was placed against the views of its tree stage and took its routed views from the tree
stage on (the abstract is the same), so a rebuild by ``make signoff``, which places against the routed views,
will differ in detail. It ran on eight threads to global route and ten in detailed route.

.. code-block:: text

                                          slice-route-3                    slice-route-4
   port buffers                           HB3xp67 delay cells              BUFx4f
   bank clock pins at the tree stage      413 to 499 ps, tapped apart      397 to 400 ps, matched trunk
   register tree delay chain              16 BUFx12f                       6 BUFx12f
   mean register arrival, tree stage      715 ps                           627 ps (needed 631 ps)
   setup after repair, tree stage         met                              +0.3 ps (325 endpoints repaired)
   hold buffers at the tree stage         not counted                      4,397
   global route overflow                  43 after 20 iterations           0
   flow setup at global route             -228.7 ps (extracted, routed)    -68.9 ps
   clock balance at global route          not measured                     +35.0 ps SS, +4.1 ps FF
   router violations                      94 after four passes             0 after four passes
   detailed route                         1 h 47 min, twelve threads       2 h 4 min, ten threads

The balance on global route read the registers 35.0 ps after the bank registers at SS and 4.1 ps at FF. The trim
of that run could only upsize the chain, and a bigger first stage made the error grow (+21.9 ps), so it stopped at
+19.6 ps; the trim now tries both ways on the chain and on the bank trunk's root (committed after this run reached
global route, and tried on its tree stage: -6.9 to -2.1 ps on placement estimates).

A second top (slice-route-4b) added a repeater at each bank column for every net that reaches two or more banks
(a script before global placement, 2,284 BUFx4f, now only in the history). It needed 27 setup repairs at the tree stage against 325, but read -134.4 ps
at global route, with no overflow, and +47.3 ps of clock error at SS; it was stopped there, and the repeaters stay
out of the flow.

Sign-off figures
----------------

The checks that judge the routed top were run with ``signoff run --only`` (eight jobs) ahead of the full run:
grid, placement, structure, parasitics, corners and power pass; routing and LVS pass too and their pending rows
were removed, the first time for both at the top.

.. code-block:: text

                                        slice-route-3 (slice-signoff-1)   slice-route-4
   setup WNS at SS, func                -242.8 ps, 244 endpoints          -120.9 ps, 633 endpoints
   worst setup path                     ring_in[100] to u_ring_west       u_steer/cfg_address[0] to a u_config
                                                                          counter clock gate
   hold WNS at FF                       -48.9 ps, 250 endpoints           -26.2 ps, 243 endpoints
   hold WNS at SS                       not listed                        -34.1 ps, 149 endpoints (scan inputs)
   slew over 0.32 ns at SS              826, worst 0.960 ns               252, worst 0.566 ns
   router violations / LVS shorts       94 / 13                           0 / 0
   IR drop VSS / VDD                    12.92% / 11.78% (54 points)       2.87% / 4.02% (every bump as a pad)
   flat timing, setup at SS             -379.8 ps                         -432.4 ps (func), -120.9 ps (mbist)
   flat timing, hold at FF              -111.6 ps                         -30.6 ps

The first GDS of this run placed the four mirrored banks 143.64 um too low: the run's own work folder was new,
the flow's KLayout technology file came from the old build with the bank's LEF path relative to the DEF's folder,
and the merge made a dummy macro for ``l3d_bank`` (its log says so). Written again in the project's build folder,
the GDS has all eight banks at their places, and LVS then traced every connection. A build from a clean checkout
writes that file itself.

The clock arrival check fails 7 of its 214 figures (from 10 on slice-route-3). The bank registers come 36.6 ps
before the top's mean at SS (164.7 ps before) and 7.0 ps at FF. The bank pins, within 3 ps of each other on every
estimate, spread over 53.2 ps at SS once routed: the west half of the trunk and its two column nets were routed
with about twice the capacitance of the east half (``bank_clock_west`` 27.9 fF against ``bank_clock_east``
15.7 fF), so columns 0 and 1 are 40 ps late. Global route estimated both halves alike; the detailed router made the
difference, so the trunk's wires need to be fixed before routing rather than balanced on estimates.

Flat timing is worse than the top's own sign-off at SS: the broadcast from ``u_steer/bank_cmd_data[472]`` is a BUFx5
driving 97.6 fF into four banks, 1.36 ns of slew at ``u_bank4``'s pin, where the bank's own hold repair put an HB4
delay cell ahead of its port buffer (535 ps at that slew). The bank's inputs have a minimum input delay of zero from
its mean arrival, so the bank mends at its pins a hold that the top's broadcast wire already covers. The fix is a
hold budget at the bank's inputs (Design review, R21) and a repeater on the broadcast where the top's own repair
left the slew; neither is in this run. The four-state reset on this run's netlists passes (no unknown control output
over 304 cycles; R25's gate), where netlist-checks-1 failed on ``scan_out``.

The full run (slice-signoff-3, twelve jobs, 70 min, recorded in runs/signoff.csv) ends FAIL with 23 checks passed:
routing, LVS, DRC (no rule beyond a stock block's in the 358 of 1,786 windows that the deck drew, where
slice-route-3 broke four), grid, gatesim, bench, mutants, coverage, equivalence and sdc among them. It fails
``clocks``: 98.3 ps of clock slew at TT against 60 ps at seven ``u_steer`` registers, all on the leaf net
``clknet_leaf_67_clk_regs``, whose sinks span 161 um in x, since the top's tree builder has no limit on a
cluster's diameter. Open: slack, electrical and IR drop as above, and levels (the bank's run is OPEN).
