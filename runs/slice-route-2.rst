Top routed against the routed bank
==================================

slice-route-2 runs the top from the RTL of the new freeze (the return merge chained by column) against the views
of the routed bank of bank-route-1: its abstract, and Liberty written one corner a session from its extracted
parasitics, whose clock pin carries 350 ps of insertion at SS. Die, spine and flow settings are those of
slice-route-1 otherwise.

Return merge
------------

In slice-route-1 the four column pairs were merged by one expression, which synthesis mapped to 448 OR4 gates that
the placer put in the middle of the spine. Both 512-bit bundles of each side then ran to the centre. Each column is
now its own module, kept by the hierarchical synthesis, and the outer column of each side merges into the inner
one (design review R18). Nets whose pins lie on both sides of a vertical line through the spine, counted on the
placed databases:

.. code-block:: text

   x (um)           60     120     160     200     233     260     300     340     400
   slice-route-1  1,265   2,201   3,119   3,231   3,482   3,379   2,939   2,072   1,304
   slice-route-2    979   1,486   1,769   2,158   2,047   2,185   1,718   1,500   1,047

   u_return nets at x = 233:  1,728 before, 524 after

Global route then converged to 288 overflow by its fifth iteration and 38 at its twentieth (5,064 at the tenth
in slice-route-1). What is left lies at the two ends of the die, where the 288 ring wires come in from the west
edge and leave at the east edge below the spine, beside the first and last bank columns.

.. code-block:: text

   Layer   Resource    Demand     Usage   Overflow
   M2      1,460,717   516,611    35.4%    0
   M3      1,806,344   580,331    32.1%    6
   M4      1,378,617   489,302    35.5%    1
   M5      1,324,704   552,028    41.7%    3
   M6      2,027,885   227,738    11.2%   21
   M7      3,246,016   307,947     9.5%    7

The stage closes with incremental routes and an antenna repair. The first stopped on the overflow left
(GRT-0116), and with the allowance added it and the antenna repair, which finds no diode on this platform, dropped
the routes (EST-0005). Both are skipped now, since no repair or power recovery runs after global route.

Bank clock pins
---------------

The tree stage brings each bank clock pin in its insertion delay ahead of the top's registers. Against the routed
bank that target was 113 ps, but the earliest point of the register tree brought the pins in at 258 ps or later,
and the first attempt landed them at 258 to 552 ps. The stage now measures each pin alone on the root of the
register tree (413 ps for the furthest), delays the register tree behind a chain of BUFx12f until its mean arrival
is that plus the insertion, and tries ten taps a bank, keeping the one measured closest.

.. code-block:: text

   Bank clock pins: earliest 413 ps, insertion 350 ps, registers at 463 ps, needed 778 ps
   Register tree: 20 delay buffers, mean register arrival 779 ps, bank pin target 429 ps
   u_bank0 435   u_bank1 476   u_bank2 445   u_bank3 432
   u_bank4 414   u_bank5 427   u_bank6 421   u_bank7 429     (ps, target 429)

Hold repair after the tree inserted 5,613 buffers, and the top has 40,874 cells (5,307.6 um2) besides 3,406 taps.

Timing
------

The flow's own report after the tree is taken before the stage's own repair script runs, so setup after the tree
was read in a separate OpenSTA session (flow constraints, SS, placement parasitics): WNS -252.1 ps and TNS -7.45 ns
on 136 endpoints. The worst were the scan inputs of the banks (chains 4 to 35 run straight from the ports into
the banks, whose views keep the scan arcs in every mode), then the MBIST inputs of the banks (-108 ps at
``u_bank7/bist_background[1]``), the ring inputs into ``u_ring_west`` (-67 ps), ``u_steer/cfg_address`` and a few
``ret_data`` bits. The scan inputs are now held in the at-speed modes and get the early arrival of scan_en in the
flow's union of modes; the run itself kept the earlier constraints.

At global route the flow reports WNS -268.7 ps and TNS -22.6 ns at SS. The worst path is a ring input: the port
drives 38 fF of wire from the west edge below the spine (170 ps), and hold repair put an HB4 delay cell of 308 ps
and an HB3 port buffer of 109 ps in front of ``u_ring_west``, against a 500 ps budget. The ring pins belong
inside the spine's height on the west and east edges, and the ring's hold at FF needs a cheaper fix than delay
cells that cost three times as much at SS.

Detailed route, stopped
-----------------------

The detailed router's first pass took 50 min 48 s on eight threads (19.8 GB peak) and left 27,843 violations.
Its second pass stood at 26,759 after 10% and 4.5 minutes, so ten passes would not have ended within the session,
and the run was stopped there. The top has no routed database yet.

.. code-block:: text

   Viol/Layer       M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl         0      0      0    145      0    215      0    369      0   1067      0
   EOL            1285      0    286      0     98      0      3      0    896      0     11
   Metal Spacing   486      0    996      0    301      0     35      0    797      0     41
   Recheck        1256      0    856      0    393      0    196      0     36      0     14
   Short          2000     66    584      9    410     17    186      6    971     69    373
   eolKeepOut     6045      0    963      0    621      0     39      0   5460      0    207

M6 carries 11% of the wiring but 8,200 of the violations, and V6 another 1,136. M6 and V6 are where the grid's
stacked vias from the M5 straps to the M8 mesh land, at every crossing in the spine and over the banks, so the
signal wires on M6 end against their landing pads. The count on M2 follows the cells' pin access in the spine.
Neither was read from the violation markers, which the router writes only when it ends; the next pass starts
from this database's global route (5_1_grt.odb) with the grid's M5 to M8 connections thinned or given M6 and M7
straps of their own, and the router's progress read after its second pass.

A second attempt from the same global route on twelve threads, with the router set on the command line to end
early, repeated the first pass exactly (27,843 violations, in 33 minutes), but that setting still allows a second
pass, and the session ended during it. The violation markers were again not written.

Not done in this run: detailed route, GDS, the top's sign-off run, and flat timing on extracted parasitics.

Checks on the database at global route
--------------------------------------

The netlist does not change in detailed route, so two of the project's checks ran on 5_1_grt.odb. The scan shift
simulation (with the routed bank's netlist of bank-route-1 for all eight banks) passes through all 36 chains:
the top's four of 1,083 to 1,084 flops and the banks' 32 of 567, 22,479 flops in all, in 715 s. It first stopped in
Icarus, because each delay buffer of the tree's chain had the name of the net it drives; the buffers are now named
apart, and the check ran on a copy of the database with them renamed. The SLVT share of the top is 20.4% of its
40,874 cells (limit 25%).

.. code-block:: text

   scan_shift: PASS 36 chains of l3d_slice, 567 to 1084 flops, 22479 in all (715 s)
   PASS SLVT share: 20.4% of cells (8340 of 40874, limit 25%), 18.6% of area (985.0 of 5307.6 um2)
