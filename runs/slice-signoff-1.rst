Top sign-off in one run
=======================

slice-signoff-1 is ``signoff run signoff/l3d_slice.toml`` in full, in one run, on the routed top of slice-route-3
and the bank views written from the routed bank (bank-route-2). Nothing in the design, the flow or the
configuration changed since slice-route-3; the run only adds the drc check, which had no result there. It ran
with twelve jobs and took 71 minutes, 4,281 s of it in drc, which now runs its windows side by side.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  crossings    8 of 8 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  bench        13 of 13 items passed, 424 s
   PASS  grid         7 of 7 items passed, 545 s
   PASS  gatesim      20 of 20 items passed, 601 s
   PASS  coverage     4 of 4 items passed, 604 s
   PASS  macros       7 of 7 items passed, 605 s
   PASS  power        3 of 3 items passed, 715 s
   PASS  parasitics   3 of 3 items passed, 748 s
   OPEN  electrical   1 of 25 items passed, 753 s
   OPEN  slack        39 of 60 items passed, 770 s
   PASS  corners      17 of 17 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 1052 s
   OPEN  ir           0 of 2 items passed, 1209 s
   OPEN  lvs          6 of 7 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1655 s
   PASS  clocks       20 of 20 items passed, 1655 s
   PASS  constrained  33 of 33 items passed, 1655 s
   PASS  sdc          42 of 42 items passed, 1661 s
   OPEN  routing      4 of 17 items passed, 2148 s
   PASS  rtl          6 of 6 items passed, 3277 s
   OPEN  drc          3 of 7 items passed, 4281 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL l3d_slice (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The figures of every other check equal those of slice-route-3 (setup -242.8 ps at SS, hold -48.9 ps at FF, 826 slew
pins at SS, IR drop 3.88% on VSS, 13 LVS shorts, 88 router markers in the command's own check). The run was not
started with ``--record``, so runs/signoff.csv has no row for the top and the record check fails; it is listed in
signoff/pending, and the next full run records.

DRC
---

The deck ran on 358 of the die's 1,786 windows, which the command draws, with the routed bank's GDS merged in. It
found 140,721 markers in 16 rules that stock blocks break too, which it does not judge, and four rules that stock
blocks do not break:

.. code-block:: text

   rule/M4.AUX.3    fail  10 of 'M4 may not bend' at (267.20, 187.10), (267.30, 187.10), (175.40, 176.30) and 7 more
   rule/M4.S.1      fail  2 of 'Min. vertical spacing between M4 : 24nm' at (207.85, 175.76), (207.85, 175.75)
   rule/M6.W.2      fail  1265 of 'Max. vertical width of M6 : 640nm' at (213.25, 190.86), (218.65, 190.86) and 1263 more
   rule/V7.M7.EN.1  fail  245 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (218.46, 208.08)
                          and 244 more

Read against the database:

- M6.W.2: each marker is a shape 0.054 um wide and 1.536 um tall, for example 213.225 to 213.279 by 190.092 to
  191.628 um. These are the M6 landings of the grid's stacks from the M5 straps to the M8 mesh. The stacks use
  arrays of 20 cuts in one column (``VIA56_20_1_78_78``, ``via6_7_120_1600_20_1_78_78``,
  ``via7_8_120_1600_21_1_78_78``, 5,854 of each), which span the 1.6 um width of the M8 strap, so the M6 landing is
  taller than the 0.64 um that the rule allows. The next grid must cap those arrays at a height under 0.64 um
  (seven rows at the 0.078 um cut pitch), or split them.
- V7.M7.EN.1: the markers are single V7 cuts within the same stacks (for example 218.444 to 218.476 by 208.064 to
  208.096 um, inside the M8 strap at 206.7 to 208.3 um), one or two a stack. Why those cuts and not their
  neighbours miss the enclosure was not traced; a change to the stacks' arrays must be checked for it too.
- M4.AUX.3 and M4.S.1 lie on the router's short markers in the spine (``VDD`` and ``u_config/net21675`` at 267.252,
  187.113 um; ``VDD`` and ``u_ring_east/net22262`` at 207.852, 175.755 um), and go with the routing and LVS misses.

So the grid's via arrays, which the grid check passes, break two of the deck's rules at every stack, and the
routing misses break two more.
