Top grid from the current (slice-grid-1)
========================================

The top grid was redrawn from the derivation in the specification (Power grid and IR drop) and tried on a copy
of the routed top of slice-route-3. Nothing in the flow was rerun, and the product is still slice-route-3.

Cause
-----

slice-ir-1 read 12.92% on VSS and 11.78% on VDD with the rails fed at the 54 bump points. The M8 and M9 straps
were 1.6 um at a 10.8 um pitch, 15% of each layer for each rail, and M9 is 0.40 ohm/sq in this kit. The M5-to-M8
stacks had 20 cuts a level, and their 1.536 um M6 landings broke M6.W.2 and their V7 arrays V7.M7.EN.1
(slice-signoff-1).

Fix
---

- M8 and M9 straps are now 2.0 um wide at a 6.0 um pitch for each rail, 1.0 um apart, which is the most metal
  the rules allow. Each rail has a third of both layers.
- The M5-to-M8 stacks keep seven cuts a level (``-max_rows 7``), so the M6 and M7 landings are 0.522 um tall.
- scripts/feed_points.py and the sources in signoff/l3d_slice.toml follow the new M9 straps.

What was run
------------

- A stand-in in OpenROAD on the placed top (3_place.odb of slice-route-3): supply wiring and pins removed,
  flow/slice/pdn.tcl run, analyze_power_grid with the IR check's layer and cut resistances, each bank at
  58.95 mW and the spine's cells left out, each rail fed at its 54 points.
- The IR check itself, ``signoff run ... --only ir``, on a copy of 6_final.odb of slice-route-3 with the grid
  rebuilt the same way. Its configuration was a copy of signoff/l3d_slice.toml whose [files] named that
  database and whose ``power.macro_mw`` gave each bank its 58.95 mW from bank-signoff-3, since the bank's own run
  was not in that checkout. A first attempt without it read 1.08% on VSS with 24.6 mW in all, the banks
  drawing nothing, and was stopped.
- The kit's KLayout deck on the supply shapes of two windows: 20 x 30 um at (95, 290) in u_bank0 and
  20 x 20 um at (200, 180) in the spine, each cut from both databases.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 963 s
           fail drop/VSS: 6.2235 % (at most 1.5), 39.2 mV at u_bank4 (55.982, 114.82)
           fail drop/VDD: 6.2103 % (at most 1.5), 39.1 mV at u_bank4 (55.694, 114.71)
           note: static, with ideal supplies: VSS at the 54 points of power.sources; VDD at the 54 points of power.sources

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-ir-1 (before)
     - slice-grid-1 (after)
   * - VSS drop, 54 points
     - 81.4 mV, 12.92% (u_bank4)
     - 39.2 mV, 6.22% (u_bank4)
   * - VDD drop, 54 points
     - 74.2 mV, 11.78% (u_bank4)
     - 39.1 mV, 6.21% (u_bank4)
   * - VSS at the bank pins, bank 0 to 7 (mV)
     - 59.0, 49.5, 48.4, 47.6, 81.4, 72.5, 70.1, 70.0
     - 26.6, 22.5, 22.1, 21.8, 39.2, 34.8, 33.9, 33.6
   * - VDD at the bank pins, bank 0 to 7 (mV)
     - 73.4, 69.9, 69.7, 71.3, 74.2, 70.5, 70.1, 73.1
     - 37.1, 35.8, 35.6, 35.9, 39.1, 37.8, 37.6, 38.3
   * - Worst drop in the spine, VSS and VDD
     - 27.7 and 18.4 mV
     - 11.8 and 8.7 mV
   * - Drop fed over the whole M9 straps (stand-in)
     - 24.5 mV VSS
     - 12.5 mV VSS, 22.9 mV VDD
   * - Drop fed at every bump of a 50 um grid over the die (stand-in, 70 VSS and 72 VDD points)
     - not run
     - 23.0 mV VSS, 31.4 mV VDD
   * - M5-to-M8 stacks in the banks, each rail
     - 2,924, 20 cuts a level
     - 4,128 (VDD) and 4,216 (VSS), 7 cuts a level
   * - DRC in the bank window, beyond a stock block's
     - M6.W.2 (15)
     - none
   * - DRC in the spine window, beyond a stock block's
     - M6.W.2 (16), V7.M7.EN.1 (4)
     - none

The check says FAIL, not OPEN, because the copy's name matches no row of signoff/pending. The stand-in read 39.1 mV on VSS, within 0.1 mV of the check, so it served for the variants. The worst point is
still u_bank4, the south-west bank, whose supply pins lie farthest from the VSS points (88 um from the south
row of VSS points to the die edge). Both windows also give V5.M6.AUX.2, V7.M8.AUX.2 and, at the cut edges of
the window, V8.W.1 and V7.W.1 on both databases, which slice-signoff-1 does not report. They come from the
window cut, which leaves out the cells, the signal wires and every shape beyond the window.

The drop is halved and the via stacks meet the two rules, but 1.5% is missed about four times. The
specification gives the three causes. The largest single term at the bank pins is the current's entry. The
check draws each bank's current at the middle of its 0.12 um M5 pins, and a legal stack on such a pin has
seven cuts a level. That needs a change to the bank's pins or to the feed model, not to the top grid.

Not checked
-----------

- The full-chip DRC of the new grid, its grid check and LVS. Only the two windows were checked, on supply
  shapes alone.
- Routing with the new stacks. The M6 and M7 tracks that they take are counted in the specification, not
  routed.
- The bank-level drop. The bank was not changed.
