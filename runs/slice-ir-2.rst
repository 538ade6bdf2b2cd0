IR drop with the new feed model
===============================

slice-ir-2 measured the top's static drop with the IR check of ``signoff run --only ir`` on the database of
slice-grid-1 (slice-route-3's routed top with the new grid of 2.0 um M8 and M9 straps at 6.0 um a rail and the
seven-cut stacks), fed by the new model of the specification (Power grid and IR drop): every bump of the 50 um
grid over the die, 72 VDD and 70 VSS, each as points on the M9 straps of its rail under a 20 x 20 um pad (720 and
693 points). The bank's power is its own run's (bank-signoff-5, bank-route-3).

The second case also gives the bank's M5 supply pins one shape for every 6 um of strap, made by splitting the
pin shapes of the ``l3d_bank`` master in a copy of the database. The metal is the same; the check draws a
macro's current at one node on each pin shape, so the bank's current then enters along its straps, beside each
stack, rather than at the middle and the far end of each strap (Design review, R22).

.. code-block:: text

                                               VSS                         VDD
   54 bumps a rail at one point (slice-grid-1)  6.22%, 39.2 mV at u_bank4   6.21%, 39.1 mV at u_bank4
   all bumps as pads                           2.87%, 18.1 mV at u_bank6   4.02%, 25.3 mV at u_bank4
   all bumps as pads, pins every 6 um          0.99%, 6.24 mV in the spine 1.06%, 6.70 mV at the east end
                                               (clock_delay_buffer_15)     of the spine (bank_clock_buffer_0)
   limit (the top's share)                     1.5%, 9.45 mV               1.5%, 9.45 mV

With all three parts of R22 the drop meets the top's share on both rails, and the worst point moves from the
banks' pins into the spine. The bank's pin shapes were split in a copy of the database only: the flow's bank
abstract still has one shape a strap, so the routed top of slice-route-4 carries the unsplit pins. The abstract
change, and a check that the top's grid still joins every split shape with its stacks, come with the next build
of the top. Not run here: the grid check and DRC of a top built against split pins.
