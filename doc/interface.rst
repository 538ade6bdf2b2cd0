=====================
nukupuu-l3d interface
=====================

The slice takes one request from the tag pipeline in every cycle and has no
back-pressure. It answers every request except FILL exactly once, in request
order and after a fixed latency, on the read return. It asks the tag pipeline
to disable a failing line over a valid/ready channel. Configuration travels as
packets on the request channel and is answered on the read return. The ring
passes through from west to east, and scan comes from the south.

Ports
=====

Cycle n of a port is the clock period that begins at rising edge n. An input
in cycle n is sampled at edge n + 1. Budgets count from the mean clock arrival
at the slice's registers. In the 1.0 GHz modes an input may change at the edge
and must be valid by its budget, and an output changes no earlier than the edge
and is valid by its budget. Every port is timed with a BUFx2_ASAP7_75t_R driver
and a 5 fF load.

North (tag pipeline)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 16 48

   * - Port
     - Dir
     - Width
     - Valid by
     - Use
   * - ``req_valid``
     - in
     - 1
     - 400 ps
     - a request is present
   * - ``req_opcode``
     - in
     - 3
     - 400 ps
     - opcode
   * - ``req_line``
     - in
     - 11
     - 400 ps
     - line index, or register address for CFG_READ and CFG_WRITE
   * - ``req_tag``
     - in
     - 8
     - 400 ps
     - returned with the answer
   * - ``req_data``
     - in
     - 512
     - 400 ps
     - FILL line (word w at ``[64w+63:64w]``), CFG_WRITE data in ``[63:0]``
   * - ``req_poison``
     - in
     - 1
     - 400 ps
     - store the FILL poisoned
   * - ``ret_valid``
     - out
     - 1
     - 600 ps
     - an answer is present
   * - ``ret_data``
     - out
     - 512
     - 600 ps
     - line or register value
   * - ``ret_tag``
     - out
     - 8
     - 600 ps
     - tag of the request
   * - ``ret_status``
     - out
     - 3
     - 600 ps
     - status of the answer
   * - ``dis_valid``
     - out
     - 1
     - 600 ps
     - a line should be disabled
   * - ``dis_line``
     - out
     - 11
     - 600 ps
     - that line
   * - ``dis_ready``
     - in
     - 1
     - 400 ps
     - the tag pipeline takes the line
   * - ``clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low, held low for at least 4 cycles

``ret_data``, ``ret_tag`` and ``ret_status`` carry meaning only while
``ret_valid`` is high, and ``dis_line`` only while ``dis_valid`` is high.

Ring (west to east)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 16 48

   * - Port
     - Dir
     - Width
     - Valid by
     - Use
   * - ``ring_in``
     - in
     - 288
     - 500 ps
     - ring segment from the west neighbour
   * - ``ring_out``
     - out
     - 288
     - 500 ps
     - the same bits two cycles later, to the east neighbour

A value on ``ring_in`` in cycle n appears on ``ring_out`` in cycle n + 2, bit
for bit. The ring has no reset and keeps moving while the slice is in reset.

Scan (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 16 48

   * - Port
     - Dir
     - Width
     - Valid by
     - Use
   * - ``scan_en``
     - in
     - 1
     - mode
     - 1 in shift, 0 in the other modes
   * - ``scan_in``
     - in
     - 36
     - 4.0 ns in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     - 4.0 ns in shift
     - chain outputs

Shift runs at 100 MHz (10 ns). In the 1.0 GHz modes the scan ports have the
north budget of 400 ps. Chains 0 to 3 are the top's, and chain 4 + 4b + c is
chain c of bank b. Every chain holds fewer than 1,500 flops.

Requests and returns
====================

A request is present in every cycle in which ``req_valid`` is high. The slice
accepts it in that cycle, with no ready signal. A request in cycle n gets its
answer in cycle n + 7 with ``ret_tag`` equal to its ``req_tag``. Answers
therefore leave in request order, at most one per cycle, and a FILL leaves a
cycle with ``ret_valid`` low.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Code
     - Opcode
     - Effect
     - Answer in cycle n + 7
   * - 0
     - READ
     - reads line ``req_line``
     - the line and its status
   * - 1
     - EVICT
     - reads the line like READ and also cancels a pending scrub or repair
       write-back of the line
     - the line and its status
   * - 2
     - FILL
     - writes ``req_data`` to the line, poisoned when ``req_poison`` is set
       or the line is listed, with any armed injection
     - none
   * - 3
     - CFG_READ
     - reads register ``req_line``
     - CFG_ACK with the value in ``ret_data[63:0]``
   * - 4
     - CFG_WRITE
     - writes ``req_data[63:0]`` to register ``req_line``
     - CFG_ACK with ``ret_data`` 0
   * - 5 to 7
     - reserved
     - nothing
     - REJECTED

A CFG_READ or CFG_WRITE of an address outside the register map changes nothing
and is answered REJECTED. Every REJECTED answer has ``ret_data`` 0, and bits
511 to 64 of every configuration answer are 0.

Return status
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Status
     - Meaning
   * - 0
     - CLEAN
     - every word read without error
   * - 1
     - CORRECTED
     - at least one word corrected, none worse
   * - 2
     - UNCORRECTABLE
     - at least one word uncorrectable, none poisoned
   * - 3
     - POISONED
     - at least one word stored poisoned
   * - 4
     - CFG_ACK
     - answer to CFG_READ or CFG_WRITE
   * - 5
     - REJECTED
     - reserved opcode, unmapped register, or READ or EVICT during MBIST
   * - 6, 7
     -
     - never sent

The data of a READ or EVICT is the stored line with every correctable word
corrected. Uncorrectable and poisoned words come back as read. A line filled
with ``req_poison`` set reads POISONED with the data as filled.

Below 8 lanes
-------------

With ``DECODE_LANES`` L below 8 (the ID register shows L), every READ and EVICT
is answered in two beats, in cycles n + 7 and n + 8, each with ``ret_valid``,
the tag and a status of its own.

- Beat 0 carries words 0 to L - 1 in place, and the other words are 0.
- Beat 1 carries words L to 7 in place, and the other words are 0.
- Each beat's status covers its own words.
- A READ or EVICT answered REJECTED during MBIST, and every configuration or
  reserved-opcode answer, has one beat.

The cycle after a READ or EVICT, answered REJECTED or not, must carry no
request that gets an answer (READ, EVICT, CFG_READ, CFG_WRITE or a reserved
opcode). A FILL or an empty cycle is allowed. The slice does not check this
rule, and the answers of a request that breaks it are undefined. Counters and
the history take a two-beat read once, by the higher of its two statuses.

Below 8 lanes the 4-lane bench runs, maintenance-heavy ones included, pass
this section. That is a result of simulation, not a proof (nukupuu-l3d
specification, Below 8 lanes).

Disable channel
===============

The slice raises ``dis_valid`` with ``dis_line`` when a line in its error
history has reached the threshold and the disabled list has a free slot. When
several lines wait, the one in the lowest history entry at that time goes
first.

- A handshake is ``dis_valid`` and ``dis_ready`` both high at a rising edge.
  The handshake cycle is the cycle that ends at that edge.
- Once ``dis_valid`` is high, it and ``dis_line`` hold until the handshake,
  also when a lower history entry reaches the threshold or a CFG_WRITE fills
  the list meanwhile. Reset is the only exception.
- ``dis_ready`` may be high at any time, and the slice never waits for it
  before raising ``dis_valid``.
- The handshake adds the line to the list in the cycle after the handshake
  cycle, in the lowest slot that was free in the handshake cycle. If a
  CFG_WRITE whose ``req_q`` cycle is the handshake cycle or the next one takes
  that slot, the line goes to the lowest free slot one cycle later, and each
  further CFG_WRITE that takes the slot it waits for delays it by another
  cycle.
- A CFG_READ of DLIST on the port in the handshake cycle does not see the
  line, and one in the next cycle does, unless a CFG_WRITE delayed it as
  above.
- The handshake frees the line's history entry and ends every scrub or repair
  of the line.
- After a handshake ``dis_valid`` stays low for at least three cycles.
- After the handshake the tag pipeline migrates the line by reading it, and the
  slice keeps serving reads of it.
- A line at the threshold that finds the list full is not requested and sets
  ``list_full``. Lines at the threshold wait until a CFG_WRITE frees a slot.

A CFG_WRITE to the list can meet a request that is already shown. The
outcomes are:

- If a CFG_WRITE whose ``req_q`` cycle is no later than the cycle after the
  handshake cycle has listed the shown line, the handshake adds nothing, also
  when a later CFG_WRITE has unlisted it again.
- If the list is full when the line is to be placed, the handshake adds
  nothing and sets ``list_full``.
- A handshake whose line is already listed adds nothing and leaves
  ``list_full`` alone, also with the list full.
- In every case the handshake still frees the history entry and ends every
  scrub or repair of the line. A CFG_WRITE that lists the shown line leaves
  its history entry in place until the handshake.

Configuration
=============

A configuration packet is a request with opcode CFG_READ or CFG_WRITE, the
register address in ``req_line`` and, for a write, the data in
``req_data[63:0]``. ``req_poison`` is ignored. The answer follows after the
same 7 cycles with the request's tag.

- A CFG_READ samples its register in its ``req_q`` cycle (cycle n + 1).
- A CFG_WRITE takes effect at the end of its ``req_q`` cycle, so the request in
  the next cycle already sees it.
- A CFG_WRITE to a read-only register changes nothing and is answered CFG_ACK.
- A read's result reaches the read counters and FIRST_UNCORR
  ``EVENT_DELAY`` cycles after its ``req_q`` cycle (5 at 8 lanes, 6 below),
  and passes two more stages to reach the history. An UNCORRECTABLE scrub or
  repair read reaches FIRST_UNCORR one cycle later than a demand read. A CFG_READ sees the
  effect of a read when it comes at least as many cycles after the read as the
  table gives, and does not see it when it comes closer behind.

  .. list-table::
     :header-rows: 1

     * - Register
       - 8 lanes
       - Below 8 lanes
     * - CNT_CORRECTED, CNT_UNCORR, CNT_POISONED, FIRST_UNCORR
       - 6
       - 7
     * - HISTORY
       - 8
       - 9
     * - STATUS bit 1 (``history_overflow``)
       - 9
       - 10

- The FILL counters count in the FILL's ``req_q`` cycle, so the next CFG_READ
  sees them.
- A CFG_WRITE to DLIST with [31] set lists the line and acts on it as a
  handshake does. FILLs of the line from the next request on are stored
  poisoned, a scrub or repair write-back of the line that has not been sent to
  its bank by the CFG_WRITE's ``req_q`` cycle is cancelled, and the history
  ignores the line. Its history entry is freed at the end of the cycle after
  the ``req_q`` cycle, so a CFG_READ two requests later sees it free, unless
  the line is shown on the disable channel (see Disable channel).

Register map
------------

Unused bits read 0. In the access column, W1C means that writing 1 clears the
bit and WC that any write clears the register.

.. list-table::
   :header-rows: 1
   :widths: 13 18 12 57

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [7:0] 0x3D, [11:8] ``DECODE_LANES``, [15:12] version 1 (0x183D at 8
       lanes)
   * - 0x001
     - CTRL
     - RW
     - [0] scrub_enable (0), [11:8] threshold (2, 0 never requests disable),
       [31:16] scrub_interval (0). Scrub reads are at least scrub_interval + 1
       cycles apart, and at least 4. With no other traffic they are exactly
       max(scrub_interval + 1, 4) cycles apart. A new threshold acts at an
       entry's next counted error, and a requesting entry keeps requesting.
   * - 0x002
     - INJECT
     - RW
     - [9:0] pos0, [12] en0, [25:16] pos1, [28] en1 (all 0)
   * - 0x003
     - STATUS
     - R, W1C
     - [0] list_full (sticky), [1] history_overflow (sticky), [4]
       mbist_running, [5] mbist_done, [6] mbist_fail
   * - 0x004
     - FIRST_UNCORR
     - R, WC
     - [63] valid, [10:0] line of the first read answered UNCORRECTABLE
       (demand, scrub or repair)
   * - 0x005
     - CNT_CORRECTED
     - R, WC
     - demand reads answered CORRECTED
   * - 0x006
     - CNT_UNCORR
     - R, WC
     - demand reads answered UNCORRECTABLE
   * - 0x007
     - CNT_POISONED
     - R, WC
     - demand reads answered POISONED
   * - 0x008
     - CNT_FILL_MBIST
     - R, WC
     - FILLs dropped during MBIST
   * - 0x009
     - CNT_FILL_DISABLED
     - R, WC
     - FILLs to a listed line, stored poisoned
   * - 0x00A
     - CNT_SCRUB
     - R, WC
     - scrub reads sent (repair reads not included)
   * - 0x010
     - MBIST_CTRL
     - RW
     - a write with [0] set starts the test, a read gives [0] running,
       [1] done, [2] fail
   * - 0x011
     - MBIST_CYCLES
     - RO
     - cycles from start to done of the last test. While a test runs it
       counts up from the start.
   * - 0x012
     - MBIST_FAIL_LO
     - RO
     - [63:0] fail flags of macros 0 to 63
   * - 0x013
     - MBIST_FAIL_HI
     - RO
     - [7:0] fail flags of macros 64 to 71
   * - 0x040 + m
     - MBIST_MACRO[m]
     - RO
     - m = 0 to 71, macro k of bank b is m = 9b + k, [8] fail, [7:0] first
       failing address
   * - 0x100 + i
     - HISTORY[i]
     - RO
     - i = 0 to 15, [31] valid, [10:0] line, [19:16] count, [20] written,
       [21] repair pending, [22] requesting
   * - 0x200 + i
     - DLIST[i]
     - RW
     - i = 0 to 31, [31] valid, [10:0] line. A write with [31] set lists the
       line (see Configuration and Disable channel). A CFG_WRITE writes its
       slot even when the line is listed in another slot. It replaces the
       slot's line, also one that a handshake placed after the slot was read
       as free.

Every counter is 32 bits and saturates. Every register takes its reset value
at reset. A free DLIST slot or HISTORY entry shows its last contents, and only
bit 31 tells whether it is valid. When a clear and an event fall in the same
cycle, the clear wins for the counters and FIRST_UNCORR, and the event wins
for the STATUS bits.

The INJECT enables arm the next FILL that is written to a bank, FILLs to listed
lines included, and clear when it takes them. A FILL dropped during MBIST
leaves them armed. Position p inverts the stored cell that holds codeword bit
``p / 8`` of word ``p % 8``, and a position above 575 flips nothing. For
example, position 83 makes data bit 10 of word 3 read CORRECTED. Two enables on
one position cancel.

MBIST
=====

A CFG_WRITE with bit 0 set to MBIST_CTRL starts the test, unless one is
running, and is answered CFG_ACK. The test runs from the request after the
start until done. MBIST_CYCLES counts from the start's ``req_q`` cycle to the
first ``req_q`` cycle that sees done and reads 10,501, against a limit of
11,999.

- Requests before the start complete normally, and a request after a CFG_READ
  that shows done is served normally.
- What requests see during the test is given in the last section.
- Scrubbing, repair and the history pause. Results that arrive during the
  test are ignored, including the writes of FILLs still in flight at the
  start, so ``written`` stays as it was. The disabled list and the disable
  channel keep working.
- Every line reads POISONED with data 0 after the test until it is filled.
- ``fail`` and the per-macro results rise with the first failing compare,
  before done.
- done, fail and the per-macro results stay until the next start or reset.
- An MBIST start drops the results of READs and FILLs on the port up to
  ``EVENT_DELAY`` cycles before it, and the history takes those of earlier
  ones.

Reset
=====

There is one clock domain and one reset. Let R be the first rising edge of
``clk`` that samples ``rst_n`` high, and F the first that samples it low.

- The first request accepted is the one on the port in cycle R + 1, which
  ``req_q`` samples at edge R + 2. Requests in cycles F + 1 to R are ignored
  and get no answer.
- ``ret_valid`` is 0 from edge F + 2 until the first answer after reset, which
  can come in cycle R + 8. ``dis_valid`` is 0 from edge F + 2 until the first
  disable request after reset.
- A request whose answer would appear in cycle F + 2 or later gets none.
- A FILL on the port in cycle F - 2 or earlier is written, and one in cycle F
  or later is lost. Whether a FILL in cycle F - 1 is written is free.
- The banks leave reset at edge R + 3, before the first accepted request
  reaches them at edge R + 4.
- SRAM contents are kept. The history, the list, counters, control, injection,
  MBIST results and line buffers take their reset values. Scrubbing is off,
  and after reset the scrubber starts at line 0.
- A reset during MBIST ends the test, and the contents are then whatever the
  test left.
- The ring keeps moving through reset.

Where requests meet
===================

Bank accesses happen in ``req_q`` order, one request per cycle, and a
maintenance operation never takes a bank that the demand request of its cycle
uses, so no request is delayed and its latency never changes. The table gives
the outcome of every case in which two requests, or a request and the slice's
own work, meet on one line or one resource. Line L is in bank ``L[2:0]``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - FILL L in cycle n, READ or EVICT L in n + 1
     - The read returns the FILL's data, with its poison and injection.
   * - READ or EVICT L in cycle n, FILL L in n + 1
     - The read returns the old data.
   * - Two FILLs of L in consecutive cycles
     - The second one's data stays.
   * - FILL L after a scrub or repair READ of L, before its write-back
     - The write-back is cancelled. A repair restarts from its READ and reads
       the FILL's data, and a scrub ends. Reads return the FILL's data.
   * - EVICT L during a scrub or repair of L
     - A write-back not yet chosen is cancelled. A repair restarts from its
       READ without counting, and a scrub ends. The EVICT returns the line's
       data, CORRECTED if it reads before the write-back and CLEAN after it
       (for a soft error).
   * - Disable handshake of L during a scrub or repair of L
     - The sequence ends. A write-back chosen in the handshake cycle or the
       cycle after it is performed, and one not chosen by then never is. A
       performed write-back rewrites the line's own corrected data (an
       uncorrectable line is stored poisoned), so the migration read returns
       the same data.
   * - CFG_WRITE that lists L during a scrub or repair of L
     - As for the handshake, from the CFG_WRITE's ``req_q`` cycle. A
       write-back chosen in that cycle is performed, and none later.
   * - Scrub of a line with an error
     - Unless one of the cases above cancels the write-back, a scrub READ
       that finds L UNCORRECTABLE stores it poisoned, and later reads return
       POISONED with the data as read. One that finds L
       CORRECTED hands it to the history, and rewrites it corrected when the
       history then keeps a repair pending for L. Otherwise the line stays as
       it is, for example when the history is full or L has reached the
       threshold.
   * - READ or EVICT L while a repair write-back of L is in flight
     - A read that reaches the bank before the write-back returns CORRECTED
       and does not count. A read after it returns CLEAN for a soft error, and
       CORRECTED that counts as a repeat for a stuck cell.
   * - Corrected errors on a line in the history
     - A CORRECTED result counts (count + 1) when a write of the line, FILL or
       write-back, has reached the bank since the entry was allocated or last
       counted. Not counted are further CORRECTED results before such a
       write, however many reads see them, results of listed lines, results
       during MBIST and results dropped because the history is full. The first CORRECTED result
       allocates the entry with count 1. UNCORRECTABLE and POISONED results do
       not enter the history. At the threshold (default 2) the line is
       requested on the disable channel.
   * - READ or EVICT of a listed line
     - Served normally, status and counters included. The history ignores the
       result, so the line is never requested or listed again.
   * - Corrected result of a handed-over line before it takes its slot
     - A line is listed once it is in a slot. Until then its CORRECTED results
       after the handshake enter the history as for any other line, and the
       first allocates a new entry with count 1 and a repair. The entry is
       freed, and its repair ended, when the line takes its slot. A line whose
       handshake finds the list full never takes one, so the entry stays.
   * - FILL of a listed line
     - A FILL in the handshake cycle or before is written normally. A FILL in
       a later cycle, or in a cycle after a CFG_WRITE that listed the line, is
       stored poisoned and counted in CNT_FILL_DISABLED, and reads of the
       line then return POISONED with the FILL's data. A handshake that finds
       the list full lists nothing, so FILLs of its line are written
       normally.
   * - Scrubber and listed lines
     - The scrubber skips listed lines. CNT_SCRUB rises once for each line
       that it reads.
   * - Scrub and repair on one bank
     - One sequence at a time in a bank. Its line buffer stays reserved from
       its READ to its write-back or end, and a repair for that bank waits
       until the sequence ends. A write-back always writes the line that its
       READ read.
   * - Several repairs waiting
     - Repairs come before the scrubber. Their order among themselves is free.
   * - READ, EVICT or FILL during MBIST
     - READ and EVICT are answered REJECTED, and FILLs are dropped and counted
       in CNT_FILL_MBIST.
   * - Configuration during MBIST
     - Served normally. A second start is ignored and answered CFG_ACK.
   * - MBIST start during a pending write-back
     - The start cancels every scrub and repair and frees the line buffers,
       so no write-back happens after the test. The line reads POISONED
       afterwards. History entries keep line and count but lose their pending
       repairs.
   * - Request in the first cycle after reset
     - The first accepted request (see Reset) is served like any other, with
       the SRAM contents from before the reset.
   * - Below 8 lanes, requests in the cycle after a READ or EVICT
     - The spacing rule of Below 8 lanes applies. A FILL in that cycle is
       served normally.
   * - Two lines waiting to be disabled
     - The one in the lower history entry is shown first, and the other after
       the first handshake.
