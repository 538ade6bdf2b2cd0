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
