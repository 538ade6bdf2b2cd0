Clock structure trials
======================

These trials judged the new clock structure of the specification (Clocks and modes, Clock distribution) on
the placed databases of bank-route-2 and slice-route-3, before either level was built again. Each ran the tree
builder and the project's tree-stage script in a plain OpenROAD session at SS with placement estimates and
the clock wires estimated on M5. Nothing here was routed.

Bank tree
---------

The bank's tree builder was run four ways on the placed bank, with the SRAM clock pins detached as the flow
does. The mean register arrival includes about 70 ps of the flow SDC's driving cell on ``clk``.

.. code-block:: text

   tree builder arguments                                        mean     max   clock buffers
   stock (sink clustering, repair_clock_nets)                    305.7   315.2   128
   clusters of 30 within 60 um, BUFx24 root and list             304.9   325.1   114
   no insertion delay, no dummy loads                            325.1   344.5   121
   clusters of 40 within 80 um, one clustering level, no dummy   302.4   324.4    95

None cut the insertion. The routed bank's clock path at SS (bank-route-2) shows why: from the clock pin a
BUFx24, a second level, the clock gate (36 ps), the gated branch's root, one more level and the leaf buffer,
about 35 to 60 ps each, so six stages for 108 x 42 um of band. The bank's tree was kept as it is, and the
top now balances against the bank's measured mean insertion (228.6 ps at SS and 147.4 ps at FF on
bank-route-2's routed database without the driving cell) instead of the view's latest arrival (281 ps).

Top tree
--------

.. code-block:: text

   tree builder arguments on the placed top               register mean   ring stages   dummy loads
   stock flags (slice-route-3)                            457.2 ps        479 / 473     232
   no dummy loads                                         456.2 ps        478 / 473       0
   no dummy loads, a buffer at least every 60 um          434.9 ps        457 / 453       0

The last setting went into the flow. With the bank trunk of the specification and the delay chain at the
register tree's root, the tree stage on the same placed top gave:

.. code-block:: text

                                     slice-route-3 tree stage      trunk, this trial
   bank clock pins (SS)              413 to 499 ps, tapped apart   396 to 399 ps, all eight
   delay chain at the register root  16 BUFx12f                    8 BUFx12f
   mean register arrival (SS)        715 ps                        621 ps (needed 627 ps)
   balance error, placement, SS/FF   not measured                  +3.4 ps / -14.9 ps

The bank pins stay within 3 ps of each other because every one sees the same four BUFx24 stages and the same
lengths of wire. The pins are still about 400 ps from ``clk``: 122 ps for the port's own wire down to the
spine from the limits' driving cell, then four stages of 50 to 75 ps over 54, 118, 59 and 43 um of wire.
At FF the trunk, mostly wire, gains less than the chain and the trees, mostly cells, and the bank registers
come 15 ps after the top's mean where SS balances them (Design review, R19); the balance on global route
therefore trims the mean of the two corners.

The trial also found two faults in the new scripts, fixed before the build: holding the input port buffers
stopped hold repair (RSZ-3009), and the balance script read no arrival at the bank pins until timing was
brought up to date.
