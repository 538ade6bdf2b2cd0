ECO stage on the routed bank
============================

The bank's last misses sat in a few places that a new placement and route would not reach reliably: two SRAM
write-data pins 14.9 ps short of setup, one leaf of the scan enable tree 70 ps over the slew limit, the
``scan_out`` ports without a buffer, and five router violations with one LVS short at SRAM pins in the row
mouths. The ECO stage (flow/eco.tcl, ``make bank``) takes the routed bank of bank-route-5 (the release run's
bank) and repairs it in place: it reads the bank's own extraction at both corners, changes only what it must,
legalises only the changed cells and routes again from an incremental global route. Every run here used eight
threads. bank-eco-4 is the bank's product.

What the stage does
-------------------

1. Every output port whose driver is not a lone buffer gets a BUFx4f of its own. In the bank that is
   ``scan_out[3:0]``.
2. The SRAM nets are kept as routed (flow/eco_bank.tcl), and so are the port nets. A cell on a port net that a
   repair resizes gets its cell back.
3. Changed nets are estimated from their placement, with the extraction over every other net.
4. ``repair_design`` for slew, ``repair_timing -setup`` by sizing alone, ``repair_timing -hold``.
5. The changed cells are legalised with every other cell locked. Nets whose pins changed, whose cells changed or
   moved, or which carried a marker of the base route lose their wires, and the router routes them again.

Runs
----

.. code-block:: text

                          bank-route-5        bank-eco-1           bank-eco-2            bank-eco-3
   repairs                (base)              slew margin 35%,     slew margin 0,        slew margin 15%,
                                              setup with buffers   setup by sizing       SRAM nets kept,
                                                                   SRAM nets and cells   cells free
                                                                   kept
   nets routed again      -                   626                  73                    158
   router violations      5                   5                    0                     0
   LVS                    1 short             1 short              clean                 clean
   sign-off routing       5 markers           34 M5 spacing +5     4 M5 spacing          7 M5 spacing
   setup at SS, func      -14.9 ps            -182.7 ps            pass                  +2.8 ps
   setup at SS, capture   -14.9 ps            -182.7 ps            -26.4 ps (15 ends)    -0.3 ps (1 end)
   hold at FF             +1.3 ps             pass                 pass                  +10.2 ps
   slew misses SS/TT/FF   77/69/82            70/63/59             21/21/30              9/4/12
   worst slew at SS       0.391 ns            0.529 ns             0.353 ns              0.351 ns
   port_buffers           fail                pass                 pass                  pass
   sign-off verdict       OPEN (bank-         FAIL (netlist        FAIL (LVS pending     OPEN (bank-
                          signoff-8)          errors), stopped     row left over)        signoff-9)

- bank-eco-1 repaired on placement estimates with the flow's usual margins. The estimates read setup +30.9 ps and
  no slew miss; sign-off read -182.7 ps (``rd_q[545]`` to ``rsp_data[122]``, an AND3 driving 27.7 fF at 450 ps
  to a repeater that repair_design had put 40 um away) and 70 slew misses on the new repeaters. Its port buffers
  carried the same name as their nets, which stopped Yosys on the netlist, and the ``rsp_beat`` port, driven by a
  tie cell, had been given a buffer too. The SRAM nets that it routed again came out 34 times too close to the
  0.12 um SRAM clock wires on M5, which the router did not count.
- bank-eco-2 kept the SRAM nets and the cells on them, repaired slew only where the extraction missed, and sized
  for setup. The router ended clean and LVS was clean, but 21 pins missed slew behind the new repeaters of the
  ``bist_mode`` tree (up to 10% over), and capture setup missed through them.
- bank-eco-3 has a 15% slew margin and frees the cells on the SRAM nets, since kept cells stopped repair_design
  (RSZ-3006) and hold repair (RSZ-3009) in trial sessions. Sign-off: SIGNOFF OPEN, 25 groups passed (bank-signoff-9,
  ``--record``).

- bank-eco-4 is bank-eco-3 with the rule that keeps port nets as routed, which the top needed (slice-eco.rst).
  In the bank it changed the routing of the changed nets: 146 nets routed again, one router violation left.
  Sign-off: setup +4.8 ps in func and +1.7 ps in capture at SS, hold +26.8 ps at SS and +10.2 ps at FF, 8 slew
  misses at SS, 4 at TT and 12 at FF (worst 0.347 ns), LVS clean, the router's M2 marker and 11 M5 spacing errors
  at the SRAM clock wires. The recorded run (bank-signoff-10) failed only because the pending slack row had
  nothing left under it; with the row removed, bank-signoff-11 (recorded) gave SIGNOFF OPEN, 26 groups passed, open
  routing and electrical.

The runs up to bank-eco-4 also turned the delay cells of port buffer chains into BUFx2. That step only ever
reached the cell on the port's own net (its walk stopped at the next net, which has a driver and a load), and
once port nets were kept it changed nothing, so it was taken out of the stage after bank-eco-4. The stage's
output is unchanged by that.

Trial sessions ahead of bank-eco-1 (the repairs on wire-load estimates, EST-0027, and one whose script was edited
while it ran and stopped after writing) decided nothing and are not rows.

Open after bank-eco-4
---------------------

- Routing: one router violation (M2 spacing of ``g_macro[3]`` ``rdata[60]`` to ``g_macro[7]``, a row mouth) and
  11 M5 spacing errors between SRAM nets that the stage routed again and the SRAM clock wires of sram_clock_2,
  5 and 6 (bank-eco-3 had 7, on ``g_macro[6]`` ``wdata[4]``, ``g_macro[7]`` ``rdata[1]``, net2747 and net5785).
  The router reports none of them. The clock nets' non-default rule asks for 0.072 um, which is the deck's spacing for that width,
  so why the router places these wires closer was not traced.
- Electrical: 8 slew misses at SS, 4 at TT and 12 at FF, the worst 0.347 ns at ``_12079_/C`` behind the repeater
  wire5781 (BUFx12f, four loads). Every one is on a net that repair_design split, which routed up to 10% slower
  than its placement estimate.
- The abstract is unchanged (the LEF equals the placed bank's), and the mean register arrival is 151.3 ps at
  SS, 0.1 ps from bank-route-5's.

A study of the row-mouth violations on copies of bank-route-5 (not part of the flow) found why the mouths
between the lower macro rows fill up: global route gives M5 no capacity over the SRAMs, since M5 is the bank's
top routing layer, so every SRAM net goes down a channel, and the two narrow channels carry 309 and 271 wires
across y = 49 um. Adding the layer above at zero capacity and routing 258 of those nets again took the markers
from 5 to 3 in one trial and to 9 in another. The ECO's own reroute of the five marker nets ended clean, so that
study was not taken further.

Runs after bank-eco-4
---------------------

- bank-eco-8 is the stage with the port-chain swap taken out, run again from bank-route-5: the same result as
  bank-eco-4 to the last figure (146 nets routed again, one router marker; in a partial sign-off run the same
  marker, the same 11 M5 spacing errors at the SRAM clock wires and the same 8 slew misses at SS). It showed that
  the removal changed nothing, and gave a database to study. On it, OpenROAD's own DRC check of the whole bank,
  with the SRAM clock nets' rule in place and with it taken off, found none of the 11 errors that sign-off reads;
  the wires sit 0.024 um from the 0.12 um clock wires, where the LEF's spacing table asks 0.072 um for that width.
- bank-eco-9 put temporary M5 obstructions 0.024 um beside every wide SRAM clock wire (286 of them) and M2
  guards along the SRAM sides at the base route's two macro markers, removed again before fill. The router then
  counted its own guards against the clock wires and the nets at the SRAM sides: 28 violations left after ten
  passes. Not signed off; the guards were dropped.
- bank-eco-10 routes the nine SRAM clock nets again with the rest, along their own guides (M4 and M5, kept from
  the base route), since the base route, which routed them with the others, had kept the spacing. One router
  marker left: ``g_macro[6]`` ``wdata[4]``, M4 at (58.66, 54.92) um. The clock nets came back on M4 and M5 at the
  rule's width (checked by the stage; it stops otherwise). This run is now the ECO's first round.
- bank-eco-11 is a second round on bank-eco-10's database with its extraction (the first round's markers, the
  same hook). Partial sign-off: the M5 spacing errors are gone, one M4 marker (``wdata[4]``), setup +3.4 ps and
  hold +5.7 ps, but 9 slew misses at SS: repair_design saw them and inserted 3 buffers in 8 nets, yet net5780
  (wire5781, BUFx12f, four loads 72 um away, routed over 190 um) and net5787 (wire5788, BUFx16f, 22 loads across
  the bank) kept them, since it splits a net by its estimated wire.
- bank-eco-12 is that second round with one more step: a net that still misses its slew limit after
  repair_design is repaired once more, alone, with wires cut at 30 um (a trial on bank-eco-10 with 30 um for
  those two nets alone put 6 buffers in them and left no miss; the same limit for every net put 827 buffers in
  678 nets, and 60 um 277 buffers in 275 nets). The step finds no net in the first round, whose design repair
  leaves no miss on its estimates (bank-eco-10's log), so bank-eco-10's database was kept as the first round's
  rather than run again; a run from a clean build does both rounds.
  Partial sign-off: routing 1 marker (``wdata[4]``, as above), electrical passes (no slew miss at any corner),
  setup +11.4 ps at SS and hold +5.9 ps at its worst corner (+10.2 ps at FF in bank-eco-4: the SRAM clock nets' new routes move
  the SRAM clock pins), LVS clean. The electrical pending row is removed.

``make bank`` now runs both rounds: eco1 from the routed bank, eco (the product) from eco1.

The last marker: the route climbs M5 on the track next to ``g_macro[6]``'s side (x = 58.716 um) and drops to M4
there; the via's M4 landing stands 0.069 um from the SRAM's M4 obstruction, where the spacing table asks 0.072 um
for a shape that wide. The router reports it and kept it through ten passes in each round.

- bank-eco-13 tried a third way at it: a second round (in a flow variant of its own, from bank-eco-10) in which
  each net that a marker names beside an SRAM gets a new global route, its driver leaving the net and rejoining it
  inside the incremental global route. The router ended with the same marker at the same place, so the change was
  not kept and bank-eco-12 stays the product. The marker stays in signoff/pending after these three attempts.
- bank-eco-14 was a fourth attempt, both rounds run again from release-3's routed bank (runs/release-3.rst) in a
  clone of its own. In each round, for each marker between an SRAM and a net where one of the net's vias from the
  marker's layer up lands in the marker's box, the net's wire on the layer above that ends in the via was covered
  by an obstruction for that round (dbObstruction, destroyed again before fill). On the base route's four markers
  it blocked four such wires; the first round ended with two markers, both of net2747 at ``g_macro[6]`` (M4
  spacing and end of line at (58.62, 51.95) um), the ``wdata[4]`` marker gone. The second round blocked
  net2747's M5 wire (x = 58.668 um) and ended with one marker: net2747 dropped to M4 from the next M5 track
  (x = 58.716 um), 0.069 um from the SRAM's obstruction, the same kind as before on another net. A strip from
  the SRAM's side past the second track could not be blocked, since read-data nets of the same SRAM lie in it
  (``rdata[10]``, ``rdata[33]``, net2554). The step was not kept; its slack figures were not read. The cause is
  the router's choice of the two M5 tracks next to the SRAM's side for a drop to M4, and four attempts have not
  moved it off them.
