Flat timing, second run
=======================

``scripts/flat_timing.sh`` ran on the top of slice-route-2 at global route (5_1_grt.odb, netlist and parasitics
estimated from placement by the script) with the routed bank of bank-route-1 for all eight instances (its netlist
and extracted SPEF by path). One sta session per mode and corner, propagated clocks, 72 SRAMs linked. It took
870 s.

.. code-block:: text

   mode          setup WNS    setup TNS   hold WNS     hold TNS
   func     SS      -424.5    -292309.3     -219.6    -125683.8
   mbist    SS      -285.8     -77706.9     -205.8    -114172.7
   shift    SS       629.4          0.0      -32.7      -2179.3
   capture  SS      -424.5    -676759.2     -219.6    -125683.8
   func     FF        -2.3         -2.3     -195.9    -175757.2
   mbist    FF        53.2          0.0     -186.4    -141360.2
   shift    FF       790.0          0.0      -66.6     -21149.3
   capture  FF        -2.3         -2.3     -195.9    -175757.2
   FAIL flat timing: 8 of 8 sessions with propagated clocks, setup WNS -424.5 ps, hold WNS -219.6 ps, 21 misses

Against flat-timing-1 the bank interface moved: the paths out of the banks into ``u_return`` no longer lead, and the
worst setup paths are now the broadcast into the east column (``u_steer`` to ``u_bank7/address_q[6]``, -424.5 ps;
516 of the failing endpoints in ``u_bank7`` and 217 in ``u_bank3``). The worst hold paths are port inputs
(``req_data`` into ``u_steer/data_q``, ``ring_in`` into ``u_ring_west``), about 200 ps short.

These figures are not yet the design's. The script estimates the top's wires, the clock tree's among them, with
the platform's resistance of 51 ohm/um, while the tree was built and balanced for M5 at 19 ohm/um (the flow's own
session after the tree read at most -108 ps outside the scan inputs). The port hold misses and part of the broadcast misses
may follow from the wider spread of register arrivals that this estimate gives; that was not checked here. Flat
timing with extracted parasitics waits for the routed top.
