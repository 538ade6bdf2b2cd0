Checks on the routed netlists, first run
========================================

We ran the bench's MBIST runs, the scan shift and the four-state reset on the routed netlists of bank-route-2
(``l3d_bank`` 6_final) and slice-route-3 (``l3d_slice`` 6_final), with the rules of ``flow/netlist_checks.mk``
and the sign-off command's gatesim. Every simulation here is zero delay: no SDF is annotated, so the runs show the
netlists' function and not their timing, which the flat timing runs judge.

Which run, on which netlist
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Check
     - Netlists
     - Through
     - Result, time
   * - gatesim of ``l3d_bank`` (``signoff run --only gatesim -j 1``)
     - the bank's synthesized and final netlist in all eight bank instances, the top's RTL, the SRAM model
     - Verilator, cells from Liberty, every bench run from three random starts and from all ones
     - PASS 20 of 20, ``mbist_cycles`` 10,501 in all eight MBIST runs on the final netlist, 735 s
   * - gatesim of ``l3d_slice`` (``signoff run --only gatesim -j 1``)
     - the top's synthesized and final netlist, the bank's RTL, the SRAM model
     - as above
     - PASS 20 of 20, ``mbist_cycles`` 10,501 in all eight MBIST runs on the final netlist, 565 s
   * - ``scripts/mbist_netlist.sh`` (``make mbist-netlist``)
     - the top's final netlist with the bank's final netlist in all eight instances, the SRAM model
     - Verilator, the kit's cell models with stand-ins for its scan flop and clock gate, random start (seed 1)
     - PASS ``mbist`` and ``mbist_fault``, 10,501 cycles on the netlist and on the RTL, 307 s to build, 58 s to run
   * - the same binary by hand, seeds 2 and 3
     - as above
     - as above
     - ``mbist`` and ``mbist_fault`` pass, 10,501 cycles, 11 to 47 s a run
   * - the same binary by hand, the other bench runs (seed 1)
     - as above
     - as above
     - ``workload``, ``ecc``, ``history``, ``races``, ``config`` and ``reset`` pass, 1 to 13 s a run;
       ``read_latency_cycles`` 7, ``read_lines_per_kcycle`` 1,000
   * - ``scripts/scan_shift.py`` (``make scan-slice`` on the 6_final databases)
     - netlists written from both 6_final databases, 36 chains
     - Icarus, the kit's cell models
     - PASS, 567 to 1,084 flops a chain, 22,479 in all, 25 s for the bank and 568 s for the top
   * - ``scripts/reset_four_state.sh`` on the RTL (the check of ``make reset-check``)
     - the RTL
     - Icarus
     - PASS, control outputs known over 304 cycles, 25 returns, 206 s
   * - ``scripts/reset_four_state.sh --netlist`` (``make reset-netlist``)
     - the top's final netlist with the bank's final netlist, the SRAM model
     - Icarus, the kit's cell models
     - FAIL on ``scan_out`` alone, 77 s (below)

The rules of ``flow/netlist_checks.mk`` ran through make as well, on the same databases: ``make mbist-netlist``
(bad case, then the check) passed in 12 min 37 s with two build jobs, and ``make reset-netlist`` rejected its bad
case and then failed on the routed netlists as below. ``make scan-netlist`` is ``make scan-slice`` on the 6_final
databases, the run in the table. Every check first met its bad input in tests/cases and rejected it:

.. code-block:: text

   mbist_netlist: FAIL mbist on the netlist (build 279 s, runs 14 s, ...)         netlist_sram_no_write.sed
   UNKNOWN cycle 3 ret_valid = x                                                  netlist_ret_valid_open.sed
   reset_four_state: FAIL 0 returns seen, 25 expected, 606 unknown values (67 s)
   scan_shift: FAIL 2 of 2 chains of scan_tiny do not shift as traced (1 s)       scan_tiny_crossed.v

With macro 4 of every bank never written, reads of filled lines return other data from cycle 83 on, and
``MBIST_CTRL`` reads 5 (fail) while MBIST runs. With the data input of the ``ret_valid`` flop unknown,
``ret_valid`` is unknown from the first judged cycle and no return is seen.

MBIST on the routed top with the routed banks
---------------------------------------------

The sign-off command's gatesim of the top simulates the top's netlist with the bank's RTL, so it does not cover
the routed top together with the routed banks. ``scripts/mbist_netlist.sh`` builds the slice bench around both
netlists and the SRAM model, runs ``mbist`` and ``mbist_fault``, and compares ``mbist_cycles`` with the RTL built
from the same cell and SRAM models.

.. code-block:: text

   NOTE test mbist_fault, period 1.000 ns, seed 1
   FIGURE mbist_cycles 10501
   NOTE MBIST_CYCLES reads 10501
   NOTE mbist_fault ends after 45821 cycles: reads clean 17, corrected 5, uncorrectable 0, poisoned 2503, ...
   BENCH PASS
   mbist: RTL 10501, netlist 10501 cycles
   mbist_fault: RTL 10501, netlist 10501 cycles
   mbist_netlist: PASS mbist mbist_fault on the routed top with 8 routed banks, zero delay (build 307 s, runs 58 s)

The ``mbist_fault`` run plants a stuck cell in one macro, then one in a check-bit macro, four in four banks at once,
and an edge bit stuck at 0. In each MBIST pass the bench reads ``MBIST_FAIL_LO``, ``MBIST_FAIL_HI`` and all 72
per-macro registers over configuration packets, and only the planted macros may be flagged, each at address 0.

The first build used the kit's models for every cell and failed from cycle 83 on, with reads of filled lines
returning other data and ``MBIST_CTRL`` reading 5 (fail) while running, 41 errors in ``mbist``. The same netlists pass
gatesim, so we checked the models. A probe in Verilator with one kit scan flop feeding two others, one clocked
two buffers later and one on the same clock, showed that a flop takes the new value of a flop clocked on the same
edge, even at the same depth of the clock tree:

.. code-block:: text

   kit SDFHx1 model        t2 qa=1 qb=0 qd=0     (qb and qd take the new qa)
   project stand-in        t2 qa=1 qb=1 qd=1     (both take the old qa)

Verilator evaluates the kit's table-based flop and latch with immediate updates. The script therefore reads the
project's stand-ins for the only two sequential cells of the netlists (``SDFHx1`` and ``ICGx1``) ahead of the
kit's models, which still serve every combinational cell, and fails if the build log does not
show the kit's definitions set aside. The stand-ins also cut the generated model from 159 MB of C++ to 42 MB.

.. list-table::
   :header-rows: 1

   * - Build
     - ``mbist``
     - ``mbist_fault``
     - Build time
   * - kit models for every cell
     - 41 errors, 10,501 cycles
     - stopped
     - 578 s (netlist)
   * - stand-ins for SDFHx1 and ICGx1
     - pass, 10,501 cycles
     - pass, 10,501 cycles
     - 307 s (both)

Scan chains
-----------

The shift simulation passes through all 36 chains. A chain's first flop takes ``scan_in`` and its last drives
``scan_out``. Flop names are as the netlists give them.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 35 35

   * - Chain
     - Flops
     - At scan_out
     - First flop
     - Last flop
   * - 0
     - 1,083
     - inverted
     - ``u_steer/bank_cmd_data[132]$_DFF_P_``
     - ``u_steer/bank_cmd_data[142]$_DFF_P_``
   * - 1
     - 1,084
     - true
     - ``u_maint/u_history/history_line[53]$_SDFFE_PP0P_``
     - ``u_return/ret_data[250]$_DFF_P_``
   * - 2
     - 1,084
     - true
     - ``u_steer/cfg_address[7]$_DFFE_PP_``
     - ``u_steer/data_q[224]$_DFF_P_``
   * - 3
     - 1,084
     - true
     - ``u_maint/u_history/running_q[8]$_SDFF_PP0_``
     - ``u_steer/bank_cmd_data[329]$_DFF_P_``
   * - 4
     - 567
     - inverted
     - ``u_bank0/clear_q$_DFF_P_``
     - ``u_bank0/rsp_valid$_SDFF_PP0_``
   * - 5
     - 567
     - inverted
     - ``u_bank0/demand_read_s2$_SDFF_PP0_``
     - ``u_bank0/maint_read_s1$_SDFF_PP0_``
   * - 6
     - 567
     - inverted
     - ``u_bank0/rsp_status[1]$_DFF_P_``
     - ``u_bank0/compare_s2$_SDFF_PP0_``
   * - 7
     - 567
     - inverted
     - ``u_bank0/rd_q[433]$_DFF_P_``
     - ``u_bank0/rd_q[524]$_DFF_P_``
   * - 8
     - 567
     - inverted
     - ``u_bank1/clear_q$_DFF_P_``
     - ``u_bank1/rsp_valid$_SDFF_PP0_``
   * - 9
     - 567
     - inverted
     - ``u_bank1/demand_read_s2$_SDFF_PP0_``
     - ``u_bank1/maint_read_s1$_SDFF_PP0_``
   * - 10
     - 567
     - inverted
     - ``u_bank1/rsp_status[1]$_DFF_P_``
     - ``u_bank1/compare_s2$_SDFF_PP0_``
   * - 11
     - 567
     - inverted
     - ``u_bank1/rd_q[433]$_DFF_P_``
     - ``u_bank1/rd_q[524]$_DFF_P_``
   * - 12
     - 567
     - inverted
     - ``u_bank2/clear_q$_DFF_P_``
     - ``u_bank2/rsp_valid$_SDFF_PP0_``
   * - 13
     - 567
     - inverted
     - ``u_bank2/demand_read_s2$_SDFF_PP0_``
     - ``u_bank2/maint_read_s1$_SDFF_PP0_``
   * - 14
     - 567
     - inverted
     - ``u_bank2/rsp_status[1]$_DFF_P_``
     - ``u_bank2/compare_s2$_SDFF_PP0_``
   * - 15
     - 567
     - inverted
     - ``u_bank2/rd_q[433]$_DFF_P_``
     - ``u_bank2/rd_q[524]$_DFF_P_``
   * - 16
     - 567
     - inverted
     - ``u_bank3/clear_q$_DFF_P_``
     - ``u_bank3/rsp_valid$_SDFF_PP0_``
   * - 17
     - 567
     - inverted
     - ``u_bank3/demand_read_s2$_SDFF_PP0_``
     - ``u_bank3/maint_read_s1$_SDFF_PP0_``
   * - 18
     - 567
     - inverted
     - ``u_bank3/rsp_status[1]$_DFF_P_``
     - ``u_bank3/compare_s2$_SDFF_PP0_``
   * - 19
     - 567
     - inverted
     - ``u_bank3/rd_q[433]$_DFF_P_``
     - ``u_bank3/rd_q[524]$_DFF_P_``
   * - 20
     - 567
     - inverted
     - ``u_bank4/clear_q$_DFF_P_``
     - ``u_bank4/rsp_valid$_SDFF_PP0_``
   * - 21
     - 567
     - inverted
     - ``u_bank4/demand_read_s2$_SDFF_PP0_``
     - ``u_bank4/maint_read_s1$_SDFF_PP0_``
   * - 22
     - 567
     - inverted
     - ``u_bank4/rsp_status[1]$_DFF_P_``
     - ``u_bank4/compare_s2$_SDFF_PP0_``
   * - 23
     - 567
     - inverted
     - ``u_bank4/rd_q[433]$_DFF_P_``
     - ``u_bank4/rd_q[524]$_DFF_P_``
   * - 24
     - 567
     - inverted
     - ``u_bank5/clear_q$_DFF_P_``
     - ``u_bank5/rsp_valid$_SDFF_PP0_``
   * - 25
     - 567
     - inverted
     - ``u_bank5/demand_read_s2$_SDFF_PP0_``
     - ``u_bank5/maint_read_s1$_SDFF_PP0_``
   * - 26
     - 567
     - inverted
     - ``u_bank5/rsp_status[1]$_DFF_P_``
     - ``u_bank5/compare_s2$_SDFF_PP0_``
   * - 27
     - 567
     - inverted
     - ``u_bank5/rd_q[433]$_DFF_P_``
     - ``u_bank5/rd_q[524]$_DFF_P_``
   * - 28
     - 567
     - inverted
     - ``u_bank6/clear_q$_DFF_P_``
     - ``u_bank6/rsp_valid$_SDFF_PP0_``
   * - 29
     - 567
     - inverted
     - ``u_bank6/demand_read_s2$_SDFF_PP0_``
     - ``u_bank6/maint_read_s1$_SDFF_PP0_``
   * - 30
     - 567
     - inverted
     - ``u_bank6/rsp_status[1]$_DFF_P_``
     - ``u_bank6/compare_s2$_SDFF_PP0_``
   * - 31
     - 567
     - inverted
     - ``u_bank6/rd_q[433]$_DFF_P_``
     - ``u_bank6/rd_q[524]$_DFF_P_``
   * - 32
     - 567
     - inverted
     - ``u_bank7/clear_q$_DFF_P_``
     - ``u_bank7/rsp_valid$_SDFF_PP0_``
   * - 33
     - 567
     - inverted
     - ``u_bank7/demand_read_s2$_SDFF_PP0_``
     - ``u_bank7/maint_read_s1$_SDFF_PP0_``
   * - 34
     - 567
     - inverted
     - ``u_bank7/rsp_status[1]$_DFF_P_``
     - ``u_bank7/compare_s2$_SDFF_PP0_``
   * - 35
     - 567
     - inverted
     - ``u_bank7/rd_q[433]$_DFF_P_``
     - ``u_bank7/rd_q[524]$_DFF_P_``

Four-state reset on the routed netlists
---------------------------------------

On the netlists, ``ret_valid`` and ``dis_valid`` are known in every judged cycle, and ``ret_tag``, ``ret_status``
and ``dis_line`` whenever they are valid. All 25 returns arrived. ``scan_out`` is unknown in 303 of the 304 judged
cycles. The script prints the first 20, and a copy of the bench with that limit lifted (not committed) gave the
rest (bit 35 first):

.. code-block:: text

   UNKNOWN cycle 4 scan_out = x111x111x111x111x111x111x111x111xxxx      idle after reset, to cycle 209
   UNKNOWN cycle 212 scan_out = x111x111x111x111x111x111x111x1111110    configuration reads and FILLs
   UNKNOWN cycle 306 scan_out = 011111110111111111111111011111111x11    the last 57 cycles
   reset_four_state: FAIL 303 unknown values on control outputs over 304 cycles (77 s)

The RTL ties ``scan_out`` low, so the RTL run cannot show this. In the netlist each ``scan_out`` is the last flop of
its chain, and 12 of the 36 chains end in a data flop without reset: the four top chains
(``u_steer/bank_cmd_data[142]``, ``u_return/ret_data[250]``, ``u_steer/data_q[224]``,
``u_steer/bank_cmd_data[329]``) and chain 3 of every bank (``rd_q[524]``). These are unknown from reset until
they are written. A bank's ``rd_q[524]`` becomes known when the bank is first read, and ``ret_data[250]`` with the
first return. ``u_steer/data_q[224]`` (chain 2) copies the request data, which the bench leaves unknown on every
request that does not use it, so it stays unknown to the end. The other 24 chains end in flops with reset.

Either fix needs a new layout run: the stitching can end each chain on a flop with reset, or each ``scan_out``
can be gated with ``scan_en``. Only the gate also covers a chain whose last flop is loaded with unknown data after
reset, as chain 2 is here. The miss is listed in signoff/pending as ``reset_netlist``.

Not checked
-----------

- No run here has delays. Hold and setup on the routed netlists rest on the flat timing runs.
- The bench does not compile in Icarus (its classes and queues), so the four-state MBIST run was not made. The
  Verilator runs are two-state from random starts.
- The four-state reset ran from the one request sequence of its bench, once.
