=============================
nukupuu-l3d integration notes
=============================

The slice is a hard block of 467.424 x 376.920 um with one clock, one reset
and four groups of ports: the tag pipeline on the north edge, the ring from
west to east, and scan on the south edge. Thirty-two copies make the L3. The
slice holds eight bank partitions (``l3d_bank``) of nine SRAMs each, in two
rows of four with the spine between them. These notes are for the chip team
that places, clocks, powers and tests it. What is seen at the ports is
specified in the interface document (nukupuu-l3d interface), and the design
itself in the specification (nukupuu-l3d specification).

The figures below come from the release run release-6, which took both
levels from the routed databases of release-5 through their ECO rounds and
signed them off, and the clock figures from ``make views`` on those
databases. The design is not
signed off, and its open misses are listed in signoff/pending.

Placement
=========

The slice is placed in R0, so that its north edge faces the tag pipeline. On
its west and east edges it abuts the ring, a ring stop or the next slice,
whose pins must meet ``ring_in`` and ``ring_out`` bit for bit at the heights
of the ring pin order, with no wire or repeater between. Because bit i is at
one height on both edges, two slices also abut directly.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - 467.424 x 376.920 um (176,181 um2), origin at the south-west corner
   * - Banks
     - ``u_bank0`` to ``u_bank3`` in R0 at y = 231.12 um, ``u_bank4`` to
       ``u_bank7`` in MX at y = 2.16 um, columns at x = 2.16, 120.528,
       238.896 and 357.264 um, each 108 x 143.64 um
   * - Spine
     - y = 145.80 to 231.12 um, the full width
   * - Routing
     - M1 to M7 over the whole outline, banks included
   * - Power
     - M8 and M9 meshes over the whole outline, supply pins on the M9 straps
   * - Abstract
     - every layer from M1 to M9 is blocked over the whole outline

The chip must not route signals over the slice.

Pins
----

Every signal pin is a shape 0.032 um wide and 0.32 um deep at the die edge.
The table gives the pins of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Ports
     - Place
   * - North
     - M7
     - ``req_*`` (536), ``ret_*`` (524), ``dis_*`` (13), ``clk``, ``rst_n``,
       1,075 pins
     - x = 130.512 to 336.720 um, one pin every 0.192 um. Request and return
       data bits alternate, and the control pins, ``clk`` and ``rst_n`` sit in
       the middle (``clk`` at x = 233.616 um)
   * - West
     - M6
     - ``ring_in[287:0]``
     - y = 90.512 + 0.192 i um for bit i, over the south bank row
   * - East
     - M6
     - ``ring_out[287:0]``
     - the same heights as ``ring_in``
   * - South
     - M7
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - x = 54.160 to 413.072 um in five groups: the chains of ``u_bank<k>``
       and ``u_bank<k+4>`` under bank column k, and ``scan_en`` with chains
       0 to 3 at the middle of the edge
   * - M9 straps
     - M9
     - ``VDD``, ``VSS``
     - 43 straps of each net, 1.6 um wide at a 10.8 um pitch, running north
       to south

Ring pin order
--------------

Bit i of ``ring_in`` and bit i of ``ring_out`` must be at one height on one
layer, so that a row of slices abuts without crossing. The bits rise with
their index. ``make views`` writes the order of the routed top to
build/views/l3d_slice_ring_pins.tsv, one row per bit (bit, ``ring_in``
height, ``ring_out`` height, layer, heights in um), and the script that
writes it, scripts/ring_pin_order.py, fails when a bit breaks the rule. It is
first run on tests/cases/ring_pins_offset.def, in which one bit is out of
line, and must reject it. On the release run (release-6) all 288 bits pass,
from 160.848 to 215.952 um on M6.

Clock
=====

``clk`` is the only clock, 1.0 GHz in the at-speed modes and 100 MHz in scan
shift. Every register uses the rising edge. The slice was built and timed
with ``clk`` driven by a ``BUFx2_ASAP7_75t_R``, and with 30 ps of setup and
8 ps of hold uncertainty, which must cover the chip's jitter.

Every port budget counts from the mean clock arrival at the top's registers
(nukupuu-l3d interface, Ports). The chip's tree must therefore deliver
``clk`` so that this mean arrival lines up with the clocks of the tag
pipeline and of the ring neighbours. The insertion delay to balance against
is the top's mean in the table below. The ring neighbours must be
clocked to the same mean arrival, because ``ring_out`` meets the east
neighbour's input with 500 ps of budget on each side and no wire between.

The insertion delay and skew as built are measured across both levels, the
top's netlist with the bank's netlist in all eight instances and the
extracted parasitics of both, with no derate. The figures are the arrival of
the rising edge at each register clock pin, in ps from ``clk``
(build/views/l3d_slice_clock_slow.rpt and l3d_slice_clock_fast.rpt, written
by ``make views`` on the databases of the release run, release-6).

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 14 14

   * - Sinks
     - Count
     - SS earliest to latest
     - SS mean
     - FF earliest to latest
     - FF mean
   * - Top registers
     - 4,345
     - 632.0 to 711.2
     - 672.2
     - 382.9 to 443.5
     - 412.4
   * - Bank registers, all eight banks
     - 18,144
     - 616.7 to 678.4
     - 641.9
     - 387.6 to 442.1
     - 409.8
   * - SRAM clock pins
     - 72
     - 616.0 to 673.0
     - 643.7
     - 405.6 to 468.1
     - 432.9
   * - Every sink
     - 22,561
     - 616.0 to 711.2
     - 647.8
     - 382.9 to 468.1
     - 410.4

The skew across every sink is 95.2 ps at SS and 85.2 ps at FF. Within the
top's registers it is 79.2 ps at SS and 60.5 ps at FF, and within one bank
41.3 ps at SS and 37.3 ps at FF. The rest is between the levels: each bank's
registers run ahead of the top's by 17.3 ps (``u_bank0``) to 37.8 ps
(``u_bank7``) in the mean at SS; at FF they range from 8.3 ps behind the
top's mean (``u_bank0``) to 8.9 ps ahead of it (``u_bank7``).
The bank clock pins are reached at 385.0 to 401.1 ps at SS and 245.7 to
260.8 ps at FF, measured at the first cells inside the banks. This skew costs
setup in capture and hold at the crossings into and out of the banks in flat
timing, and it is open. In release-6 flat timing misses setup by 4.5 ps at SS
in capture on one path (``u_mbist/bist_mode`` into ``u_bank7/data_q[13]``)
and meets it in func and mbist (+4.4 ps); hold is met, +3.3 ps at FF.
Every port but the banks' scan chains is
registered at the top, so the chip meets this skew only at ``scan_in[35:4]``
and ``scan_out[35:4]``, in shift at 10 ns.

The top's Liberty views carry a minimum and a maximum clock tree path at
``clk`` (270.8 and 604.7 ps at SS, rising). The minimum is taken at the earliest bank
clock pin and leaves out the bank's own insertion. Both come from the top
timed with the banks' Liberty views. The clock arrival check compares that
timing with flat timing: on release-6 the two differ by 16.1 ps on the bank
registers and 19.6 ps on the SRAMs at SS, against the 10 ps it allows, and the
difference has not been traced. The chip's tree should be balanced against the
flat figures above.

Reset
=====

``rst_n`` is asynchronous and active low, and must be held low for at least
four cycles of ``clk``. It enters through a two-flop synchroniser, and the
banks take their reset one register stage later. The cycle-exact rules are in
the interface document (nukupuu-l3d interface, Reset). In short, with F the
first rising edge of ``clk`` that samples ``rst_n`` low and R the first that
samples it high:

- ``ret_valid`` and ``dis_valid`` are 0 from edge F + 2 until the first
  answer or disable request after reset.
- Requests in cycles F + 1 to R are ignored and get no answer. The first
  request accepted is the one on the port in cycle R + 1, and its answer can
  come in cycle R + 8.
- The banks leave reset at edge R + 3, before that request reaches them.
- SRAM contents are kept. The error history, the disabled list, the
  counters, control, injection, the MBIST results and the line buffers take
  their reset values, and scrubbing is off.
- The ring has no reset and keeps moving through a slice reset.

The timing of ``rst_n`` is a bound rather than a budget: at most 1,000 ps from
the port to the synchroniser in every mode, with no hold check.

Port budgets
============

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The
input delay is the latest time after the reference clock at which an input
is valid, and the output delay is the time that the receiver needs before the
next edge. The minimum input and output delays are 0 in every mode.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ``func``, ``mbist``, ``capture``
     - ``shift``
     - Note
   * - ``req_*``, ``dis_ready`` (input delay)
     - 400 ps
     - 4.0 ns
     -
   * - ``ret_*``, ``dis_valid``, ``dis_line`` (output delay)
     - 400 ps
     - 4.0 ns
     - valid by 600 ps
   * - ``ring_in`` (input delay)
     - 500 ps
     - 4.0 ns
     -
   * - ``ring_out`` (output delay)
     - 500 ps
     - 4.0 ns
     -
   * - ``scan_en``, ``scan_in`` (input delay)
     - 400 ps, held constant
     - 4.0 ns
     - ``scan_en`` is 0 and ``scan_in`` is held in the at-speed modes
   * - ``scan_out`` (output delay)
     - 400 ps
     - 4.0 ns
     -
   * - ``rst_n``
     - at most 1,000 ps, no hold
     - at most 1,000 ps, no hold
     - asynchronous

The period is 1.0 ns in ``func``, ``mbist`` and ``capture``, and 10 ns in
``shift``, where every budget is 40% of the period. The sign-off SDCs of each
mode are flow/constraints/l3d_slice.sdc and l3d_slice_scan.sdc, and
``make views`` writes them out resolved, one file a mode.

Scan
====

Scan is full, with 36 chains: four at the top and four in each bank. Chain
4 + 4b + c runs from ``scan_in[4+4b+c]`` through chain c of ``u_bank<b>`` to
``scan_out[4+4b+c]``. Each chain is stitched by the placement of its flops,
so its order follows the layout, not the RTL. The map below is from the scan
shift check on the routed netlists of the release run (release-5), which
traces every chain in the database and shifts a random pattern through all
36 of them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 12 42

   * - Chain
     - Ports
     - Flops
     - Output
     - First and last flop
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,086
     - true
     - ``u_maint/u_list/first_free_q[15]`` to
       ``u_return/ret_data[64]``
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,086
     - true
     - ``u_steer/stage_line_q[0][42]`` to
       ``u_return/ret_data[235]``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,086
     - true
     - ``u_maint/g_bank[6].u_sequence/candidate_set[7]`` to
       ``u_steer/bank_cmd_data[227]``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,087
     - inverted
     - ``u_maint/u_history/history_line[50]`` to
       ``u_steer/data_q[389]``
   * - 4 + 4b
     - ``scan_in[4+4b]``, ``scan_out[4+4b]``
     - 567
     - inverted
     - ``u_bank<b>/clear_q`` to ``u_bank<b>/mnt_done``
   * - 5 + 4b
     - ``scan_in[5+4b]``, ``scan_out[5+4b]``
     - 567
     - inverted
     - ``u_bank<b>/maint_read_s2`` to ``u_bank<b>/demand_read_s2``
   * - 6 + 4b
     - ``scan_in[6+4b]``, ``scan_out[6+4b]``
     - 567
     - inverted
     - ``u_bank<b>/rsp_data[359]`` to ``u_bank<b>/expect_s2[1]``
   * - 7 + 4b
     - ``scan_in[7+4b]``, ``scan_out[7+4b]``
     - 567
     - inverted
     - ``u_bank<b>/rd_q[310]`` to ``u_bank<b>/rd_q[570]``

The flops are named above by the register bit they hold. In the netlists the
instance names carry the suffix of synthesis (for example
``u_steer/bank_cmd_data\[59\]$_DFF_P_``). The top has 4,335 scan flops and
each bank 2,268, 22,479 in all. An inverted
chain gives at ``scan_out`` the complement of the bit that entered at
``scan_in``, because its flops pass the data on through their inverting
outputs. The longest chain takes 1,084 shift cycles, 10.84 us at 100 MHz.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 1.0 ns
     - 0
     - normal operation, the MBIST select at functional
   * - ``mbist``
     - 1.0 ns
     - 0
     - the MBIST sequencer drives all 72 SRAMs
   * - ``shift``
     - 10 ns
     - 1
     - scan load and unload
   * - ``capture``
     - 1.0 ns
     - 0
     - at-speed capture, either source of the SRAM pins live

The MBIST select has no port. It is the sequencer's running register, which is
set by a configuration packet, so a tester reaches MBIST through the request
port alone. In the at-speed modes ``scan_in`` must be held steady, because the
timing of the slice assumes it.

``scan_en`` reaches 4,360 SE pins at the top and 2,272 in each bank through a
buffer tree. Timed in shift with its case analysis lifted, flat with the eight
banks and extracted parasitics (release-6, ``make scan-enable``), it must be
stable from 732.4 ps before a rising edge of ``clk`` at the slice's pin to
430.8 ps after it at SS, and from 485.7 ps before to 278.7 ps after at FF. Within the
shift budgets (a change from the mean clock arrival to 4.0 ns after it)
the setup slack at the SE pins is 4,572.8 ps and the hold slack 178.7 ps at SS. A tester that
switches between shift and capture must give ``scan_en`` at least the settle
time before the first edge in the new mode.

MBIST
=====

The MBIST runs March C- over four data backgrounds on all 72 SRAMs at once,
then writes every line poisoned (nukupuu-l3d specification, MBIST
sequencer). It is started and read by configuration packets on the request
channel, each answered on the read return after 7 cycles with status CFG_ACK.
The register fields are in the interface document (nukupuu-l3d interface,
Register map).

1. CFG_WRITE to MBIST_CTRL (0x010) with bit 0 set starts the test. A start
   while a test runs is ignored.
2. CFG_READ of MBIST_CTRL until bit 1 (done) reads 1. The test takes 10,501
   cycles. Bit 0 shows that it runs, and STATUS (0x003) bits 4 to 6 give
   running, done and fail as well.
3. MBIST_CTRL bit 2 is the overall fail. MBIST_FAIL_LO (0x012) and
   MBIST_FAIL_HI (0x013) hold one fail flag for each macro, and
   MBIST_MACRO[m] (0x040 + m) its fail flag in bit 8 and its first failing
   address in bits 7:0. Macro k of bank b is m = 9b + k, the SRAM
   ``u_bank<b>/g_macro[k].u_sram``. MBIST_CYCLES (0x011) reads the length of
   the last test. While a test runs it counts up from the start. ``fail`` and
   the per-macro results rise with the first failing compare, before done.
4. The results stay until the next start or reset.

While the test runs, READ and EVICT are answered REJECTED, FILLs are dropped
and counted in CNT_FILL_MBIST (0x008), and configuration packets are served.
Scrubbing, repair and the error history pause. The test destroys the
contents: every line reads POISONED with data 0 until it is filled, so the
tag pipeline must treat the slice as empty afterwards. A reset during the
test ends it.

Power
=====

The slice has one supply, VDD, and its ground, VSS. The top's M8 and M9
meshes are straps of 2.0 um at a 6.0 um pitch, VSS and VDD alternating, and
the chip connects to the M9 straps. We assume the chip's bumps feed each rail
at a 50 um pitch, with the VSS bumps offset from the VDD bumps by 25 um in x
and y, each bump through a 20 x 20 um pad; sign-off feeds each rail at the
points on the M9 straps under those pads, 720 for VDD and 693 for VSS
(scripts/feed_points.py; nukupuu-l3d specification, Power grid and IR drop).

The static drop limit of 2.5% of the 0.63 V supply at SS is shared between
the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Level
     - Share
     - Measured from
     - As built
   * - Bank
     - 1.0%
     - its M5 supply pins
     - 0.37% on VDD, 0.29% on VSS (release-6, bank-signoff-19)
   * - Top
     - 1.5%
     - the M9 feed points
     - 0.80% on VDD, 0.70% on VSS at the feed points (release-6,
       slice-signoff-13)
   * - Sum
     - 2.5%
     -
     -

Both levels meet their shares. The top's worst drop is 5.0 mV on VDD and 4.4 mV
on VSS (release-6).

The power of the slice on the bench's sustained workload, at TT in ``func``
with extracted parasitics, is 498.4 mW (release-6, slice-signoff-13), of which
each bank counts 59.04 mW (bank-signoff-19). Each bank's figure holds 31.5 mW for its
nine SRAMs at 3.5 mW each, so 252 mW of the slice's power is the SRAMs' share.

Views
=====

``make views`` writes the hand-off views of both levels into build/views/ from
the routed databases (build/l3d_bank and build/l3d_slice) and the committed
scripts. It builds no database, so ``make bank`` and ``make slice`` must come
first. Each view is written again when the content of its database or its
script changes. Nothing that it writes is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - l3d_slice.gds
     - the top's layout with the routed bank merged into all eight instances.
       ``make views`` first checks that the bank cell in it matches the bank's
       own GDS
   * - l3d_bank.gds
     - the bank's layout. The SRAM cells are empty, because the kit's SRAM is
       an abstract without layout
   * - l3d_slice.lef, l3d_bank.lef
     - abstracts with the pins and every routing layer blocked. The bank's
       abstract serves all eight placements, R0 and MX
   * - l3d_slice_slow.lib, _typical.lib, _fast.lib
     - the top's timing model at SS, TT and FF, with the banks timed through
       their own model of the same corner
   * - l3d_bank_slow.lib, _typical.lib, _fast.lib
     - the bank's timing model at SS, TT and FF
   * - l3d_slice.v, l3d_bank.v
     - the routed netlists. The top's instantiates ``l3d_bank``
   * - l3d_slice.spef, l3d_bank.spef
     - the extracted parasitics. The kit has one extraction rule set, so the
       same file serves SS, TT and FF
   * - l3d_slice_<mode>.sdc, l3d_bank_<mode>.sdc
     - the sign-off constraints of each of the four modes, resolved against
       the routed database and written as plain SDC
   * - l3d_slice_ring_pins.tsv
     - the ring pin order (see Ring pin order)
   * - l3d_slice_clock_slow.rpt, _fast.rpt
     - the clock insertion across both levels (see Clock)

The corners are the kit's SS (0.63 V, 100 C), TT and FF. Each Liberty view is
written in a session of its own, because with several corners loaded the fast
view took the slow clock to output. Its constraints have no driving cell on
``clk``, since the timing model would count that cell into every arc. They
set the 5% derate of sign-off and no case analysis, so each model covers every
mode. The bank's views also carry the 10% derate of its SRAMs.

The written SDCs reference the register whose clock arrival is nearest the
mean, by name, so they hold for the routed netlist of this build only.

Estimates
=========

These figures rest on the abstract, typical-only SRAM model and are
estimates:

- SRAM-pin setup slack in ``func`` and ``capture`` at SS against the 25 ps
  asked for: 35.6 ps into the SRAM inputs and 528.1 ps from ``rd_out`` into
  ``rd_q`` in the routed bank, 40.7 and 534.0 ps flat (release-6,
  ``make sram-pins``)
- the SRAM power of 3.5 mW a macro, 252 mW of the slice's 498.4 mW, and every
  IR drop figure above, since each includes it
- the SRAM timing at SS and FF, where the typical view serves both corners
  with a 10% derate (clock to output 218 ps, timed as 240 ps), and with it
  every slack on a path that starts or ends at an SRAM
