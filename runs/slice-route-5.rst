Top fifth pass, to global route
===============================

slice-route-5 is the top in the same clean checkout as bank-route-5 (commit 9149d12): placed against the views of
the placed bank beside the bank's routing (``make -j2 bank slice-place``, eight threads each), then the clock tree
and global route on twelve threads against the routed bank's views (``make -k -j2 signoff-bank slice``). The flow
is that of commit f8584aa (wide leaves split, the bank trunk spaced from other wires, repair on global route, the
clock trimmed after it). This record stops at global route: detailed routing had begun when the session's work was
landed, and no routed figure of this run exists.

.. code-block:: text

                                     slice-route-4 (final)                slice-route-5 (global route, flow estimate)
   register tree                     -                                    8 delay buffers, mean arrival 639 ps
   bank clock pins                   spread 53.2 ps at SS (extracted)     398 to 400 ps (tree estimate)
   leaf nets split over 80 um        -                                    0
   repair on global route            -                                    831 buffers in 928 nets, 6 + 1 hold buffers
   clock balance on global route     -                                    registers +29.7 ps from the bank registers
   setup WNS                         -120.9 ps (sign-off, SS)             -30.0 ps (flow's estimate)
   hold WNS                          -26.2 ps (sign-off, FF)              +18.6 ps (flow's estimate)
   global route overflow             0                                    0
   cells                             -                                    42,741

The figures of this run are the flow's own estimates on global-route parasitics, not sign-off's; slice-route-4's
are sign-off's on extracted wires, so the two columns are not the same measure. What they say: the hold repair on
global route needed 7 buffers, and global route ended with no overflow. The next step is to let detailed routing finish, then the top's sign-off run,
flat timing and clock arrivals on this pair of databases.
