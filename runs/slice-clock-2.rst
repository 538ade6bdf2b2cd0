Clock tree trials: wide leaves
==============================

slice-signoff-3 failed its clock check on one net: 98.3 ps of clock slew at TT against the 60 ps limit
at seven register clock pins, all on ``clknet_leaf_67_clk_regs``. These trials ran the tree builder alone on
slice-route-4's placed database (3_place.odb) in a plain OpenROAD session at SS with placement estimates and
the clock wires estimated on M5, with the bank clock pins detached as the flow does, and measured the span
of each leaf net's sinks (x extent plus y extent). Nothing here was routed.

.. code-block:: text

   tree builder arguments, each with -sink_clustering_enable          leaf nets   widest leaf         leaves over 60 um
   -repair_clock_nets -dont_use_dummy_load
   -distance_between_buffers 60 (the flow's)

   the flow's, with -balance_levels as in slice-route-4              207         7 sinks, 171.4 um   4
   + -sink_clustering_max_diameter 40 -sink_clustering_size 20        195         20 sinks, 200.5 um  19
   + -sink_clustering_size 10                                         384         10 sinks, 164.5 um  13
   + -sink_clustering_max_diameter 60                                 132         30 sinks, 181.7 um  23
   + -sink_clustering_size 30 -sink_clustering_max_diameter 50        133         30 sinks, 181.7 um  24
   + -clustering_unbalance_ratio 0.3                                  207         7 sinks, 171.4 um   4

Leaf nets with fewer than two sinks are not counted.

The widest leaf drives four ``u_ring_east`` flops at the east edge (x = 461 um) and three ``u_steer``
flops at x = 300 to 311 um; the builder placed them so and its leaf buffer between them at x = 395 um, so
the tree stage, not a later move, made it. A diameter or cluster size given to the builder made more wide
leaves, not fewer: the builder does not hold the diameter as a limit. ``-balance_levels`` changes nothing;
the tool reports it obsolete (CTS-0132) and its command only warns, so the first row stands for the
flow's arguments without it, which is how they now stand in CTS_ARGS.

Fix in the flow: flow/slice/leaf_split.tcl, called at the start of cts_repair.tcl, cuts every leaf net whose
sinks span more than 80 um at the widest gap along its longer side and gives each part a buffer of the
leaf's master at its centre, both driven from the leaf buffer's input. On the same placed top it split two
leaves (7 sinks into 3 and 4, and 8 sinks into 7 and 1); the widest leaf left spans 79.2 um (5 sinks) and
three leaves are over 60 um. Its clock slew is measured on the next routed top.
