Top sign-off recorded, and IR drop at the bumps
===============================================

Two runs of ``signoff`` on the routed top of slice-route-3, with nothing in the design or the flow changed.

slice-signoff-2: the full run, recorded
---------------------------------------

``signoff run signoff/l3d_slice.toml --record`` with twelve jobs took 62 minutes (drc 3,750 s). Every check gave
the verdict and figures of slice-signoff-1 (setup -242.8 ps at SS, hold -48.9 ps at FF, 1,522 drc markers in
the same four rules, 88 router markers, IR drop 3.88%). The record check wrote 17 figures of the top to
runs/signoff.csv and compared none:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row l3d_slice:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL l3d_slice (not signed off): 22 passed; failed: record; open: routing, ir, drc, lvs, slack,
   electrical, levels

The row that listed the missing record is removed, so the next full run compares its figures with these.
The recorded figures do not include the IR drop.

slice-ir-1: fed at the specification's bump points
--------------------------------------------------

Until now the top's IR drop was fed over the whole of its 43 M9 straps of each rail, the command's default for a
block's pins, which the specification does not describe. The specification (Power grid and IR drop) feeds each
rail at points on M9 under the bumps: 50 um apart for each rail, 9 x 6 points on the die, the VSS points 25 um
from the VDD points. signoff/l3d_slice.toml now gives those 54 points a rail as ``power.sources``, written by
scripts/feed_points.py, each moved onto the nearest M9 strap of its net. ``signoff run ... --only ir`` (two jobs,
893 s) on the same database:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 893 s
           fail drop/VSS: 12.919 % (at most 1.5), 81.4 mV at u_bank4 (55.982, 114.82)
           fail drop/VDD: 11.78 % (at most 1.5), 74.2 mV at u_bank4 (55.694, 114.71)
           note: static, with ideal supplies: VSS at the 54 points of power.sources; VDD at the 54 points of
           power.sources

   worst drop at each bank's supply pin, and at the spine's cells (mV, from ir/NET.voltage.csv)
            bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7  spine
   VSS       59.0  49.5  48.4  47.6  81.4  72.5  70.1  70.0   27.7
   VDD       73.4  69.9  69.7  71.3  74.2  70.5  70.1  73.1   18.4

So the top's grid drops about three times as much when fed as the specification says, and the drop lies at the
banks' pins, not in the spine. The M8 and M9 meshes are straps of 1.6 um at a 10.8 um pitch for each rail, and
M9 is thin in the command's rules, so the current spreads from each bump point over a long way of thin metal;
with whole straps as sources that path did not count. The grid needs more metal on M8 and M9 and more cuts down
to the banks' M5 pins, which goes with the via-stack change that the drc check asks for (slice-signoff-1).
