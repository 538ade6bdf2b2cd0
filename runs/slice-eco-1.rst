ECO stage on the routed top
===========================

slice-eco-1 is the first run of the top's ECO stage, flow/slice/eco.tcl (``make slice-eco``), on the routed top
of slice-route-3. It writes the flow variant ``eco``, from which the flow's own final report and GDS merge would
run. It did not make the top better: on its global route it read setup -319.2 ps at SS against -228.7 ps on the
routed top's extraction, so it was stopped before detailed routing, and the stage now stops itself there in that
case. The top's product stays the base variant of slice-route-3. Every run here used fourteen threads
(``NUM_CORES=14``).

Why
---

slice-signoff-1 read the top's misses against the extraction. Reading the flow's own extraction of the same
database in a session with both corners (6_final.spef for each) gave the same picture:

.. code-block:: text

   setup at SS   -228.7 ps   ring_in[100] to u_ring_west/data_out[100]
                             ring_in[100] (in)              38.3 fF  312 ps slew  161.5 ps
                             hold27746/Y  (HB4xp67)         11.8 fF  286 ps slew  306.4 ps
                             input551/Y   (HB3xp67)          0.6 fF   31 ps slew  105.9 ps
                             capture clock at 763.6 ps against the mean register arrival of 860.8 ps
   hold at FF on the same path  +149.0 ps, of which the HB4 cell gives 117.2 ps
   hold at FF    -67.8 ps    req_data[28] to u_steer/data_q[28], through a BUFx2 port buffer only
   setup at SS  -104.5 ps    u_return/ret_data[17] to the port ret_data[17], through output972 (HB3xp67),
                             which drives 49.1 fF of port wire at 960 ps of slew

So hold repair after the tree had turned port buffers into delay cells (HB3xp67) and put HB4 cells at the ports,
where the routed wires and the corners make them cost setup at SS without being needed at FF. The slew misses
start at the same cells.

What the stage does
-------------------

1. Reads the base variant's 6_final database, its extraction (6_final.spef, for the slow and the fast corner) and
   the flow's constraints again, with the tree built.
2. In each port's chain of buffers (from an input port to the first cell that is not a buffer, or back from an
   output port), makes every delay cell a BUFx2: 456 cells.
3. Runs the flow's repair_design, repair_timing -setup and repair_timing -hold (hold margin 20 ps) on the
   extraction. A net that a repair changes has no extraction left, and is estimated as a wire load model
   (EST-0027).
4. Legalises the new and resized cells with every other cell locked.
5. Drops every signal wire and routes the top again: global route with the flow's settings, then, only if its
   setup slack is no worse than the routed top's, four passes of the detailed router.
6. Places fill and writes 6_1_fill.odb, from which the flow's final report and GDS merge run as usual.

.. code-block:: text

   ECO    86 s: routed: setup -228.7 ps (TNS -11.5 ns, 226 endpoints), hold -67.8 ps (367 endpoints),
                826 slew, 28 capacitance violations
   ECO    89 s: 456 delay cells in port buffer chains made plain buffers
   ECO    94 s: port chains: setup -207.3 ps (TNS -5.4 ns, 123 endpoints), hold -67.8 ps (567 endpoints),
                752 slew, 1 capacitance violations
   ECO   127 s: design repair: setup -207.3 ps (TNS -4.5 ns, 102 endpoints), hold -81.5 ps (694 endpoints),
                335 slew, 0 capacitance violations
   ECO   178 s: setup repair: setup -113.0 ps (TNS -0.7 ns, 18 endpoints), hold -81.5 ps (694 endpoints), 334 slew
   ECO   260 s: hold repair: setup -113.0 ps (TNS -1.1 ns, 29 endpoints), hold -15.1 ps (37 endpoints), 334 slew
                (1,919 hold buffers)
   ECO   264 s: 2956 cells new or resized

The worst setup path left before routing is the broadcast from ``u_steer/bank_cmd_data[392]`` into
``u_bank4``: a BUFx12f drives 51.5 fF of wire to a BUFx16f, whose input slew is 653 ps on the extraction, and that
one drives 55.7 fF to four banks (298 ps). repair_design does not split that wire.

Global route
------------

Global route with the flow's settings ended with 43 overflow after 20 rounds (as in slice-route-3), and its
estimates read far worse than the repairs had:

.. code-block:: text

   ECO  1119 s: global route: setup -319.2 ps (TNS -30.0 ns, 471 endpoints), hold -51.1 ps (248 endpoints),
                545 slew, 56 capacitance violations

   u_bank4/cmd_data[323] (l3d_bank)                      -319.2
   u_bank4/cmd_data[488] (l3d_bank)                      -286.3
   u_return/ret_data[130]$_DFF_P_/D                      -259.4
   u_bank7/cmd_data[84] (l3d_bank)                       -258.3
   u_bank7/mnt_op[0] (l3d_bank)                          -247.2
   u_ring_west/data_out[251]$_DFF_P_/D                   -239.6
   hold: u_ring_west/data_out[17]$_DFF_P_/D               -51.1

For comparison, estimates from a global route of the unrepaired top (fifth and sixth runs) read -206.6 ps and
hold -66.8 ps. So the repairs, made where every net they touched counted as a wire load model, put in 1,919 hold
buffers and 2,956 changed cells that the new routes made slower, and the broadcast into the banks, the return
path and the ring inputs all got worse. The run was stopped there, before the detailed router.

The stage now makes that call itself. ``make slice-eco NUM_CORES=14`` with the committed script (the tenth run)
repeated the figures above to the tenth of a picosecond and stopped after 18 minutes:

.. code-block:: text

   ECO  1087 s: global route: setup -319.2 ps (TNS -30.0 ns, 471 endpoints), hold -51.1 ps (248 endpoints),
                545 slew, 56 capacitance violations
   Error: eco.tcl, 160 ECO: setup at global route (-319.2 ps) is worse than on the routed top (-228.7 ps); not routed
   make: *** [Makefile:121: build/l3d_slice/results/asap7/l3d_slice/eco/6_final.odb] Error 2

How it got there
----------------

Eight earlier runs of the stage stopped or were stopped, each for a cause read in its log:

- First run: the same repairs as above, with the same figures. The incremental global route after them then
  ran the stock 50 rounds against the spine's overflow (50 minutes), and the detailed router's first pass took
  every net of the top (549,938 guides, track assignment over the whole die). It was stopped there.
- Second and third runs: estimates from an incremental global route opened on the routed database; repair_design
  stopped with EST-0104 (inconsistent parasitics state).
- Fourth run: a full global route on the routed database took every net as routed (0 nets routed), and
  repair_design stopped with EST-0104 again.
- Fifth run: with every wire dropped, global route routed all 45,254 nets (52 overflow after 20 rounds), and
  repair_design still stopped with EST-0104. A short test on the same database showed the cause: a cell swapped
  after the estimates stops repair_design, and the same swap before them does not.
- Sixth run: swaps first, then estimates from the new global route. repair_design and setup repair ran
  (-82.2 ps at SS on those estimates), but hold repair mended about twelve endpoints a minute with 1,508 to go.
  It was stopped.
- Seventh run: placement estimates with the platform's clock wire, which read hold -162.5 ps before repair. It
  was stopped for the clock wire setting.
- Eighth run: placement estimates with the clock wires on M5, as at the tree stage. The repairs read setup
  -36.8 ps and hold -16.8 ps on those estimates, with 464 hold buffers, but global route afterwards read setup
  -241.5 ps (TNS -15.9 ns, 253 endpoints), hold -33.9 ps and 432 slew misses: placement estimates do not see the
  ring input wires as routed over the banks, so hold repair put delay back in front of ``u_ring_west``. It was
  stopped before detailed routing, and the stage went back to the first run's repairs on the extraction.

What this leaves
----------------

- The repairs need parasitics that follow the nets they change. In this tool version that is a global route
  made in the same session (as the flow's repair after global route has it), on which hold repair was too slow
  for about 1,500 endpoints, or placement estimates, which miss the routed port wires. A next attempt can run
  repair_design and setup repair on global-route estimates (23 minutes in the sixth run, -82.2 ps on those
  estimates) and hold repair on a short list of endpoints.
- The causes sit before routing and are better mended in the main flow: hold repair after the tree turns port
  buffers into HB delay cells; the ``u_ring_west`` registers are clocked about 97 ps before the mean at SS and
  90 ps after it at FF (their clock path is mostly wire), which leaves the ring inputs a narrow window; and the
  broadcasts from ``u_steer`` to the banks cross half the spine with no repeater that repair_design places.
