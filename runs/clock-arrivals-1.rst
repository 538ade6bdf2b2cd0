Clock arrivals, first run
=========================

``make clock-arrivals`` (flow/clock_arrivals.mk, with the result folders of both levels given on the command line)
measured the clock arrival at every register and SRAM clock pin of the routed top of slice-route-3 and the routed
bank of bank-route-2, from their netlists and extracted SPEF. Each corner has three sta sessions, all in ``func``:

- the bank alone, measured from its ``clk`` port
- the top alone, with the bank through its slow or fast view, measured from the top's ``clk`` port
- both netlists flat, each bank copy with the bank's SPEF by path, measured from the top's ``clk`` port

A pin's arrival is the mean of its early and late arrival of the rising edge, so the 5% derate drops out. The
bank registers as the top sees them are each bank pin's arrival plus the bank's own figures, bank by bank, and the
``agree`` rows give the largest difference from the same pins timed flat. The skew of two groups is the spread of
both groups together. The six sessions took 3 min 46 s, two at a time.

.. code-block:: text

   corner group                              pins      min     mean      max skew/diff  verdict
   SS     bank.registers                     2268    214.1    228.6    247.1
   SS     bank.srams                            9    218.6    243.6    278.1
   SS     bank.u_buffer_gate                  514    222.4    229.9    237.9
   SS     bank.u_read_gate                    576    222.5    231.7    237.3
   SS     bank.u_rsp_gate                     514    220.6    227.7    234.8
   SS     bank.u_write_gate                   539    214.1    222.1    230.3
   SS     bank.ungated                        125    232.0    241.0    247.1
   SS     top.bank_pins                         8    361.6    427.1    502.5
   SS     top.config                          249    804.7    822.5    830.1
   SS     top.maint                          1399    794.5    820.7    846.6
   SS     top.mbist                            35    812.2    820.6    827.5
   SS     top.north_ports                    1084    791.4    823.7    847.1
   SS     top.reset                             3    821.8    823.7    825.9
   SS     top.return                          524    809.5    823.7    842.6
   SS     top.ring_east                       288    815.9    821.0    826.1
   SS     top.ring_west                       288    816.0    824.8    833.1
   SS     top.steer                          1549    791.4    817.7    847.1
   SS     flat.bank_registers               18144    581.1    659.6    757.0
   SS     flat.bank_srams                      72    588.0    676.7    788.0
   SS     top.bank_registers                18144    575.6    655.7    749.6
   SS     agree.bank_registers                                                    7.8
   SS     top.bank_srams                       72    580.2    670.7    780.5
   SS     agree.bank_srams                                                        7.8
   SS     skew.north_ports-steer                                                 55.7
   SS     skew.steer-bank_registers                                             271.5
   SS     skew.bank_registers-return                                            267.0
   SS     skew.return-north_ports                                                55.7
   SS     skew.ring_west-ring_east                                               17.2
   SS     skew.maint-steer                                                       55.7
   SS     skew.maint-return                                                      52.1
   SS     skew.config-steer                                                      55.7
   SS     skew.mbist-bank_registers                                             251.9
   FF     bank.registers                     2268    135.3    147.4    168.3
   FF     bank.srams                            9    151.4    178.4    209.1
   FF     bank.u_buffer_gate                  514    140.0    147.7    155.1
   FF     bank.u_read_gate                    576    140.8    150.7    156.1
   FF     bank.u_rsp_gate                     514    136.7    143.8    149.8
   FF     bank.u_write_gate                   539    135.3    143.7    152.5
   FF     bank.ungated                        125    153.7    162.4    168.3
   FF     top.bank_pins                         8    245.9    266.1    319.7
   FF     top.config                          249    472.3    484.3    508.1
   FF     top.maint                          1399    480.7    505.1    530.3
   FF     top.mbist                            35    495.0    504.2    511.6
   FF     top.north_ports                    1084    475.3    500.3    530.9
   FF     top.reset                             3    505.5    507.1    509.3
   FF     top.return                          524    478.1    492.7    523.4
   FF     top.ring_east                       288    503.1    508.1    513.1
   FF     top.ring_west                       288    502.9    511.3    519.4
   FF     top.steer                          1549    468.9    494.0    530.9
   FF     flat.bank_registers               18144    381.9    414.4    491.2
   FF     flat.bank_srams                      72    399.6    446.7    532.0
   FF     top.bank_registers                18144    381.2    413.5    488.1
   FF     agree.bank_registers                                                    3.5
   FF     top.bank_srams                       72    397.3    444.5    528.9
   FF     agree.bank_srams                                                        3.5
   FF     skew.north_ports-steer                                                 62.0
   FF     skew.steer-bank_registers                                             149.7
   FF     skew.bank_registers-return                                            142.2
   FF     skew.return-north_ports                                                55.6
   FF     skew.ring_west-ring_east                                               16.5
   FF     skew.maint-steer                                                       62.0
   FF     skew.maint-return                                                      52.2
   FF     skew.config-steer                                                      62.0
   FF     skew.mbist-bank_registers                                             130.3
   PASS clock arrivals: 190 figures at SS and FF, 0 misses

The SRAM rows are estimates, since the SRAM clock pin load comes from the typical-only SRAM view. The check first
rejected tests/cases/clock_targets_missed.tsv:

.. code-block:: text

   miss: SS bank.registers max 247.1 outside 0 to 200
   miss: SS skew.steer-bank_registers skew 271.5 outside 0 to 100
   miss: FF agree.bank_registers difference 3.5 outside 0 to 1

The specification gives no targets for these figures yet, so flow/constraints/clock_arrivals.tsv holds the
figures of this run with no margin. The pass above therefore only shows that the run is repeatable (the same
figures came out of two runs).

Bank insertion
--------------

The first run timed the bank alone under its sign-off SDC, and the composed figures came out 74.9 ps later than
flat at SS. That SDC drives the bank's ``clk`` port from a BUFx2, which adds about 58 ps of drive delay and a
150 ps edge into the first delay buffer, where the top's own buffer in the spine gives about 40 ps. The bank is
now timed under the constraints of its timing views, which leave the port undriven, as in the view that the top
times. What is left is the slower edge at the real bank pin.

.. list-table::
   :header-rows: 1

   * - Bank constraints
     - Bank registers, mean at SS (ps)
     - Largest difference from flat, SS (ps)
     - Largest difference from flat, FF (ps)
   * - Sign-off SDC (BUFx2 at ``clk``)
     - 303.5
     - 74.9
     - 26.5
   * - Views SDC (port undriven)
     - 228.6
     - 7.8
     - 3.5

Findings
--------

- The top's register groups sit within 56 ps of each other at SS (791.4 to 847.1 ps, means 817.7 to 824.8 ps).
  The ring stages are within 17.2 ps of each other.
- The bank registers as the top sees them have a mean of 655.7 ps at SS, 162 ps ahead of ``u_steer``. The bank
  pins spread over 141 ps (``u_bank7`` 361.6 ps to ``u_bank0`` 502.5 ps), so ``u_steer`` to the bank registers
  spans 271.5 ps at SS and 149.7 ps at FF. The worst broadcast path of flat-timing-3 showed about 300 ps between
  its launching flop and the bank register, on late and early arrivals.
- Inside the bank, the registers behind the four clock gates arrive 9 to 19 ps ahead of the 125 ungated ones on
  average, and the SRAM clock pins spread over 60 ps (218.6 to 278.1 ps at SS).

Not checked
-----------

- Modes other than ``func``. Their case analysis should not reach the clock tree, but they were not run.
- The TT corner.
- Whether the figures meet the specification, which states no target for them.
