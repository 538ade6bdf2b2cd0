=========================
nukupuu-l3d specification
=========================

Design
======

nukupuu-l3d is one data slice of a server processor's 4 MB L3, which has 32
such slices. The slice holds 2,048 lines of 64 bytes in eight identical bank
partitions, each with nine 256x64 SRAM macros, 72 macros in all. Every 64-bit
word is stored with a (72,64) SEC-DED code, and the eight words of a line are
column-interleaved so that a burst of up to eight adjacent cells in a row hits
each word once. Known-bad data is stored with a poison check pattern and always
reads back as POISONED. The top steers one request per cycle into the banks,
merges one returned line per cycle, keeps a 16-entry history of corrected
errors, asks the tag pipeline to disable and migrate a line that fails again,
scrubs in the background and tests all 72 macros at once with an at-speed
March C- MBIST. The tag pipeline is to the north, the ring passes from west to
east, and the chip test controller drives scan from the south. The slice runs
at 1.0 GHz in ASAP7. The requirements estimate about 192,000 cells as placed,
22,000 in each bank and 16,000 at the top. Synthesis gives 13,688 standard
cells a bank at ``DECODE_LANES`` 8, the largest setting, so no setting comes
nearer to the bank estimate.

The error handling follows two reference documents. SEC-DED on the cache data,
background scrubbing and correctable-error thresholds are taken from "S/390 G5
fault tolerance: a historical perspective", section 4 (memory hierarchy fault
tolerance). Deleting a line after a threshold of corrected errors, and marking
uncorrectable data so that it is never used as good, are taken from "POWER4
system design for high reliability", sections "Recoverable error thresholds and
internal redundancy" and "Uncorrectable-error handling".

Ports, opcodes, return statuses, the register map and the outcome of every case
in which requests meet are specified in the interface document (nukupuu-l3d interface).

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module and sign-off configuration
     - ``l3d_slice`` (signoff/l3d_slice.toml)
   * - Bank partition
     - ``l3d_bank`` (signoff/l3d_bank.toml, designs/l3d_bank.json), instances
       ``u_bank0`` to ``u_bank7``
   * - Package
     - ``l3d_pkg`` with ``DECODE_LANES`` (8, accepted 4 to 8) and
       ``EVENT_DELAY``
   * - Clock
     - ``clk`` in every mode
   * - Reset
     - ``rst_n`` at the top (asynchronous, active low), ``rst`` at the bank
       (synchronous, active high)
   * - Modes
     - ``func``, ``mbist``, ``shift``, ``capture``
   * - Corners
     - SS 0.63 V 100 C (setup, hold, power, IR drop), FF (hold), TT
   * - Wrappers
     - ``l3d_sram_256x64``, ``l3d_clock_gate``, ``l3d_sync2``

A line index ``line[10:0]`` selects bank ``line[2:0]`` and, in that bank, SRAM
address (set) ``line[10:3]``. A line is one address across all nine macros of
its bank.

Pipeline
========

Every bank access uses all nine macros of one bank for one cycle, and the slice
takes one request per cycle, so no request ever waits and the latency is fixed.
Cycle n is the clock period that begins at rising edge n, and the request is on
the north port in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Register at its start
     - Work in the cycle
   * - 0
     - (north port)
     - request valid 400 ps after the edge, wires to the spine
   * - 1
     - ``req_q``
     - opcode decode, bank one-hot, disabled-list check, configuration access,
       choice of a maintenance operation for a bank that the request leaves
       free
   * - 2
     - ``steer_q``
     - broadcast to the eight banks through buffers only, then in the bank
       the source select (demand, line buffer or BIST) and the injection XOR
   * - 3
     - bank input register
     - data macro pins straight from flops, encode and check-bit adjust for
       the check macro, SRAM pins
   * - 4
     - (SRAM, samples at edge 4)
     - SRAM read, output straight into ``rd_q``
   * - 5
     - ``rd_q``
     - syndromes, correction, line status
   * - 6
     - bank output register
     - merge of the eight bank outputs
   * - 7
     - ``ret_q``
     - return on the north port

The latency is 7 cycles for READ, EVICT, CFG_READ, CFG_WRITE and every REJECTED
answer. FILL has no return. The limit is 8 cycles. We hold the spare cycle
back for a split decode stage or a repeater stage on the return path, and
spend it only if placed timing shows the need.

- Decode and the disabled-list compare have a cycle of their own so that the
  broadcast leaves a register and crosses up to 230 um with buffers only.
- Every bank access, demand or maintenance, happens in ``req_q`` order, at most
  one per bank in a cycle.
- CFG_READ samples its register in its ``req_q`` cycle, and the value travels a
  delay line of the same length to ``ret_q``.
- A bank access chosen in ``req_q`` cycle c gives its result to the read
  counters and FIRST_UNCORR in cycle c + ``EVENT_DELAY`` (5 at 8 lanes, 6
  below), and passes two more stages to reach the history. The top delays the
  FILL events by the same amount, so the history sees reads and writes in
  bank-access order. At most two events arrive in a cycle (one demand, one
  maintenance), always for different banks.

The (72,64) code
================

A word is 72 bits ``c[71:0]``, with data ``d[63:0]`` in ``c[63:0]`` and check
bits ``k[7:0]`` in ``c[71:64]``. Each bit has an 8-bit column of the check
matrix:

- data bits 0 to 55 take the 56 values of weight 3 in increasing order (0x07,
  0x0B, 0x0D, 0x0E, 0x13, and so on up to 0xE0)
- data bits 56 to 63 take the first eight values of weight 5 in increasing
  order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)
- check bit j has the column ``1 << j``

Check bit ``k[j]`` is the XOR over i of ``d[i] & h_i[j]``. All 72 columns
differ and have odd weight, so a single error is corrected and a double error
gives an even, non-zero syndrome that is detected.

Poison
------

A poisoned word w is stored with its check bits XORed with the pattern
``P[w]``. The patterns are the eight weight-5 values that follow those used as
columns.

.. list-table::
   :header-rows: 1

   * - Word w
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``P[w]``
     - 0x5B
     - 0x5D
     - 0x5E
     - 0x67
     - 0x6B
     - 0x6D
     - 0x6E
     - 0x73

Each pattern has odd weight and is not a column. A single upset in a poisoned
word leaves the syndrome ``P[w] ^ h``, which has even weight and is not zero, so
the word reads UNCORRECTABLE and never CORRECTED or CLEAN.

Decode
------

The syndrome is ``s = k_read ^ encode(d_read)``.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Syndrome
     - Word status
     - Returned data
   * - 0
     - CLEAN
     - ``d_read``
   * - ``P[w]``
     - POISONED
     - ``d_read``
   * - column of data bit i
     - CORRECTED
     - ``d_read`` with bit i inverted
   * - column of check bit j
     - CORRECTED
     - ``d_read``
   * - any other value
     - UNCORRECTABLE
     - ``d_read``

The line status is the highest word status in the order POISONED,
UNCORRECTABLE, CORRECTED, CLEAN. Inside a bank it is two bits (0 CLEAN,
1 CORRECTED, 2 UNCORRECTABLE, 3 POISONED), equal to the low bits of the return
status. Word w of a line is at bits ``[64w+63:64w]``.

The Python model in model/ proves these properties exhaustively over every
position of the stored row:

- every single-cell upset and every burst of 2 to 8 consecutive positions in a
  clean line reads CORRECTED with the original data
- a poisoned line reads POISONED
- a poisoned line with a single upset or such a burst never reads CORRECTED or
  CLEAN

Interleave
----------

The stored row is 576 bits. Position p (0 to 575) is bit ``p % 64`` of macro
``p / 64`` and holds codeword bit ``p / 8`` of word ``p % 8``. Seen from a macro,
bit b of macro m holds codeword bit ``8m + b / 8`` of word ``b % 8``, so
macro 8 holds every check bit. Eight consecutive positions belong to eight
different words. For example, position 83 is bit 19 of macro 1 and holds data
bit 10 of word 3.

Error injection
---------------

The INJECT register (nukupuu-l3d interface, Configuration) arms up to two row positions for the
next FILL, whose stored row then has the cells at those positions inverted.
One position makes a CORRECTED line, and two positions p and p + 8 (the same
word) make an UNCORRECTABLE one.

Inside the bank the flips arrive on ``cmd_flip0`` and ``cmd_flip1`` (bit 10
enable, bits 9:0 position) and apply to demand writes only. A data-bit flip is
XORed into the data ahead of the input register. The flips are registered as
well, and the check column of each flipped bit is looked up from that copy, in
parallel with the encoders, and XORed into the check bits. The stored check
bits are therefore those of the original data. A check-bit flip changes the
check bits alone. The lookup sits behind the register because from the ports it
was the longest input path.

Bank partition
==============

A bank (``l3d_bank``) contains nine ``fakeram_256x64`` macros behind
``l3d_sram_256x64``, the input register with its source select, eight encoders,
the interleave, ``rd_q``, one BIST compare (``l3d_bank_collar``) for each
macro, ``DECODE_LANES`` decoders, a 512-bit line buffer and the output
register.

The source select ahead of the input register takes the BIST operation while
``bist_mode`` is 1, else the demand access, else the maintenance operation with
the line buffer, and the injection XOR follows it. The pins of the eight data
macros, and the address and enables of all nine, connect straight to flops of
the input register. The check macro's data pins take the encoder output XORed
with the registered adjust (poison pattern or BIST constant) and the check
columns of the flips. Nothing sits between the SRAM outputs and ``rd_q``.

Ports
-----

Every input reaches a register through at most the source select and the
injection XOR, and every output leaves a register. All ports sit on the edge
that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``cmd_valid``
     - in
     - 1
     - demand access to this bank
   * - ``cmd_write``
     - in
     - 1
     - 1 for FILL, 0 for a read (READ, EVICT)
   * - ``cmd_set``
     - in
     - 8
     - line address in the bank
   * - ``cmd_data``
     - in
     - 512
     - FILL data
   * - ``cmd_poison``
     - in
     - 1
     - store the FILL poisoned
   * - ``cmd_flip0``, ``cmd_flip1``
     - in
     - 11 each
     - injection, bit 10 enable, bits 9:0 row position
   * - ``mnt_valid``
     - in
     - 1
     - maintenance operation for this bank
   * - ``mnt_op``
     - in
     - 2
     - 0 READ (loads the line buffer), 1 WRITE (writes the buffer back)
   * - ``mnt_set``
     - in
     - 8
     - line address of the maintenance operation
   * - ``mnt_done``
     - out
     - 1
     - status of a maintenance READ is valid
   * - ``mnt_status``
     - out
     - 2
     - line status of that READ
   * - ``rsp_valid``
     - out
     - 1
     - demand read result
   * - ``rsp_beat``
     - out
     - 1
     - 0 at 8 lanes, 0 then 1 below 8 lanes
   * - ``rsp_data``
     - out
     - 512
     - corrected line (below 8 lanes only this beat's words, the rest 0)
   * - ``rsp_status``
     - out
     - 2
     - status of the words in this beat
   * - ``bist_mode``
     - in
     - 1
     - source select, 1 while MBIST runs
   * - ``bist_op``
     - in
     - 2
     - 0 NOP, 1 WRITE pattern, 2 READ and compare, 3 POISON write
   * - ``bist_addr``
     - in
     - 8
     - address of the operation
   * - ``bist_background``
     - in
     - 2
     - 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
   * - ``bist_invert``
     - in
     - 1
     - March "1" data, the inverted background
   * - ``bist_clear``
     - in
     - 1
     - clears fail flags and addresses
   * - ``bist_fail``
     - out
     - 9
     - sticky fail flag of macro k at bit k
   * - ``bist_fail_addr``
     - out
     - 72
     - first failing address of macro k at ``[8k+7:8k]``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, tied to 0 in RTL and stitched by the flow

That is 578 inputs and 604 outputs, 1,182 pins. An access taken by the bank
input register at edge A reaches the SRAM at edge A + 1 and ``rd_q`` at
A + 2, and its results leave on ``rsp_*`` and ``mnt_*`` at A + 3. For a request,
A is the ``req_q`` edge plus 2.

Line buffer and maintenance
---------------------------

A maintenance READ reads the line at ``mnt_set`` and loads the corrected line
and its status into the line buffer. Its status leaves on ``mnt_done`` and
``mnt_status``, and the data never leaves the bank, so scrubbing and repair do
not use the return merge. A maintenance WRITE writes the buffer back with fresh
check bits, or poisoned with the data as buffered when the buffered status is
UNCORRECTABLE. The top never sends a WRITE for a CLEAN or POISONED buffer. The
buffer enters the data path through the source select ahead of the input
register.

BIST pattern and compare
------------------------

While ``bist_mode`` is 1 the source select feeds the BIST operation into the
input register, and while it is 0 the functional access. The same 64-bit
pattern goes to all nine macros. Bit j of the pattern at address a is given
below, and is inverted when ``bist_invert`` is 1.

.. list-table::
   :header-rows: 1

   * - Background
     - Pattern bit j at address a
   * - solid
     - 0
   * - checkerboard
     - ``(j ^ a) & 1``
   * - row stripe
     - ``a & 1``
   * - column stripe
     - ``j & 1``

Column b of every macro holds word ``b % 8``, so the pattern bit depends on
the word's parity alone. Each data word is loaded with its pattern bit in all
64 bits, and the check macro gets its pattern through the encoders and a
constant adjust (the check bits of an all-ones word, XORed with all ones), so
an all-ones word stores all-ones check bits. A POISON write stores the all-zero
line poisoned at ``bist_addr`` (data 0, adjust ``P[w]``, so check bits
``P[w]`` in every word).

A READ compares ``rd_q`` of each macro with the expected pattern of that
access in the cycle after ``rd_q`` is loaded, so the result is in at A + 3. A
mismatch sets the macro's sticky fail flag and, on the first failure since
``bist_clear``, records the address. ``bist_clear`` is registered and clears
the flags and addresses one edge later.

Reset
-----

``rst`` is synchronous. An edge that samples it high takes no access from
``cmd_*``, ``mnt_*`` or the BIST inputs, so a FILL in that cycle is not written.
The same edge clears ``rsp_valid``, ``mnt_done``, the BIST fail flags and the
first failing addresses. An access taken at edge A therefore gives its result at
A + 3 only if none of the edges A + 1 to A + 3 samples ``rst`` high. The SRAM
contents are kept, so a read taken at the first edge after reset returns the
data written before it. At the top the banks leave reset one cycle after the
steering (see Top units, Reset), so no access reaches a bank in reset there.

SRAM models
-----------

The kit's simulation model of ``fakeram_256x64`` ORs a write into the row, so
every simulation uses our own model, tb/fakeram_256x64.sv, under the same
module name. It has the kit's ports and timing. A write replaces the row, the
array starts unknown, and ``rd_out`` takes the row's value before the write in
every cycle with ``ce_in`` high. Its fault hook reads the package
``l3d_fault_pkg`` (tb/l3d_fault_pkg.sv), which holds up to four stuck cells.
For cell i, ``fault_path[i]`` names the faulty macro (%m, empty for none),
``fault_bit[i]`` the bit and ``fault_value[i]`` the value that the bit is stuck
at. A stuck bit reads the same at every address of its macro.

Top units
=========

Steering
--------

``req_q`` decodes the opcode, makes the bank one-hot from ``line[2:0]``,
checks FILLs against the disabled list, holds requests away from the banks
while MBIST runs, serves configuration and chooses the maintenance
operation. ``steer_q`` holds the demand access (``cmd_valid`` to one bank,
the other ``cmd_*`` to all) and the maintenance operation (``mnt_valid`` to
one bank) and drives them to the banks through buffers only. Its FILL data,
poison and flips load only for a FILL.

Return merge
------------

The two banks of a column face each other across the spine with the same pin
order, so their outputs merge in place. On each side of the spine the outer
column merges into the inner one on its way to the centre, and the two halves
merge into ``ret_q``. A bank's output register keeps its last value, so each
bank's outputs are masked with its ``rsp_valid`` before the merge. Tag, opcode
and configuration data follow in delay lines of the same length.

Corrected-error history
-----------------------

The history has 16 entries, each with valid, line, count (4 bits), written,
repair pending and requesting. It takes read results and writes in
bank-access order (see Pipeline), because marking written at steering counted
one soft error twice (Reference models, Decisions, 6).

- A CORRECTED result on line L (demand READ or EVICT, scrub, repair or
  confirming read) is taken only when L is not listed, is not being listed in
  that cycle, and MBIST is not running. A line handed over on the disable
  channel is listed once it is in a slot, so results of a line that waits for
  its slot are taken.
- The result of a maintenance READ is dropped when its line has been listed
  since the READ was chosen. A READ whose sequence a handshake ended is
  taken like a demand result, and a new entry from it is queued as a repair
  of its own.
- If L has an entry with written set, the count rises by one (it stops at 15)
  and written clears. A repair is queued if the count is still below the
  threshold. With threshold 0 no repair follows a counted error.
- If L has an entry with written clear, nothing changes, because this is the
  same error seen again.
- If L has no entry, one is allocated with count 1, written clear and a repair
  pending. At threshold 1 the new entry is requesting at once and has no
  repair. Replacement is round-robin over entries with neither a repair nor a
  request pending. When none is free the result is dropped and
  ``history_overflow`` is set.
- When the count reaches the threshold (CTRL, default 2, 0 for never), the
  entry turns to requesting and its pending repair is dropped.
- A CLEAN or POISONED maintenance READ of L clears the pending repair of its
  entry. The entry keeps its line, count and written flag.
- A write of L that has reached the bank (FILL, poisoned or not, or a
  maintenance WRITE) sets written.
- The disable handshake of L frees its entry. A configuration write that lists
  L frees L's entry one cycle after its ``req_q`` cycle, except the entry shown
  on the disable channel, which its own handshake frees. The placement of a
  handed-over line frees the entries of L in the cycle after the placement,
  with the results still in the update stage.
- From the cycle after an MBIST start, results and write events are dropped
  until the test ends, those of FILLs still in flight at the start included
  (Reference models, Decisions, 7). This is safe because MBIST leaves every
  line poisoned.

UNCORRECTABLE and POISONED results do not enter the history.

Repair and scrubber
-------------------

Repairs and the background scrub share the maintenance slot and run one
sequence per bank at a time, each with the bank's line buffer. A sequence runs
as follows:

- READ L into the bank's line buffer. The buffer stays reserved from this READ
  until the WRITE or the end of the sequence.
- On CLEAN or POISONED the sequence ends.
- On UNCORRECTABLE it writes the buffer back, which stores the line poisoned.
- On CORRECTED it writes the buffer back only while the history, having taken
  the result, keeps a repair pending for L. A repair whose line has reached the
  threshold therefore ends at its READ. A scrub READ becomes the repair of L
  when the history holds one for L (a new entry, a counted repeat below the
  threshold, or a repair already queued), and otherwise ends without a
  write-back. This includes a full history.
- A FILL or EVICT of L whose ``req_q`` cycle follows the READ's cancels the
  WRITE. A repair then restarts from its READ, under the same rule for its
  pending repair, and a scrub ends.
- After a repair's WRITE a confirming READ follows under the same rules. If it
  reads CORRECTED, that counts as a repeat, because written is set.
- A listing of L ends the sequence, whether by handshake, by placement or by
  configuration write (Reference models, Decisions, 1). A handshake acts from
  the cycle after its handshake cycle, a placement from the cycle after the
  one that placed the line, and a configuration write from its own ``req_q``
  cycle.
  A WRITE chosen up to that cycle is still performed and rewrites the line's
  own data, and none is chosen later.
- A listing that meets an outstanding READ of the sequence keeps the buffer
  until that READ's status arrives, and the status then ends the sequence.
  Freeing the buffer at once let the old status reach the next sequence of the
  bank (Reference models, Decisions, 4).

In every ``req_q`` cycle at most one maintenance operation is sent, to a bank
that the demand request does not use (CFG, REJECTED and empty cycles use no
bank). The order is the WRITEs and READs of running sequences first, then a new
repair, then the scrubber, and the lowest bank first within a class. The
history offers one queued repair at a time, round-robin over the entries whose
bank is idle. A bank that takes an operation offers nothing in the next cycle,
and a bank that has just ended a sequence waits a cycle before it takes new
work. Repairs run whether scrubbing is enabled or not. A demand read hands over
only its line index, never its data.

The scrubber is off after reset, and after reset it starts at line 0. When
enabled it walks lines 0 to 2047 from where it stopped and wraps, skips listed
lines, and waits while its line's bank is busy. CTRL sets the spacing of scrub READs (nukupuu-l3d interface, Register
map). They are never closer than 4 cycles, because each line passes a list
lookup and the slot candidate register before its READ.

Disabled list and disable channel
---------------------------------

The list has 32 entries (valid, line) and drives the disable channel, whose
handshake rules are in the interface document (nukupuu-l3d interface, Disable
channel).

- ``dis_valid`` and ``dis_line`` are registers. The lowest requesting history
  entry is taken only while ``dis_valid`` is low, no earlier handshake is still
  being placed, and the list has a free slot, and both then hold until the
  handshake. Picking the lowest entry in every cycle changed ``dis_line`` when
  a lower entry reached the threshold while the request waited, and
  requesting only while the list had room withdrew the request when a
  configuration write filled the list (Reference models, Decisions, 2).
- The handshake adds the line one cycle later to the lowest slot that was free
  in the handshake cycle. If a configuration write whose ``req_q`` cycle is
  the handshake cycle or the next one takes that slot, the line goes to the
  lowest free slot one cycle later. While it waits, the slot is found from the
  slots as each cycle's configuration write leaves them. The handshake frees
  the shown history entry and ends all maintenance of the line.
- A handshake whose line a configuration write has listed meanwhile adds
  nothing. One that finds the list full adds nothing and sets ``list_full``.
  Both still free the entry and end the maintenance of the line (Reference
  models, Decisions, 3).
- A configuration write that lists L acts on L as the handshake does, with
  the timing given under Corrected-error history and Repair and scrubber.
- Listed lines are still read normally, because the tag pipeline migrates
  them. The steering check in ``req_q`` marks a FILL of a listed line, and the
  bank stores it poisoned. The compare sits one edge after the port, so it
  leaves out a line whose handshake completed at the edge that loaded
  ``req_q`` (Reference models, Decisions, 8). A FILL on the port in the
  handshake cycle is therefore written normally, and one in the next cycle is
  stored poisoned.
- For the steering check, a line still waiting for its slot counts as listed
  only while the list has a free slot. A cycle with a FILL in ``req_q`` has no
  configuration write, so a waiting line with a free slot is placed in that
  cycle, and one without is dropped. A FILL of a line whose handshake finds the
  list full is therefore written normally and not counted.
- The event and scrub lookups see only the slots. A later configuration write
  can still take the last free slot from a waiting line, so its results are
  taken and the scrubber reads it. The placement, reported from a register in
  the next cycle, then frees the line's new history entry and ends its
  sequence. A result that reaches the history in the placement cycle is
  dropped by that report.
- The scrubber skips listed lines, and the history ignores them, so a handshake
  never lists a line twice.

MBIST sequencer
---------------

A CFG_WRITE of 1 to MBIST_CTRL bit 0 starts the test in its ``req_q`` cycle,
unless a test is running. The start cancels every maintenance sequence, frees
every line buffer, clears the pending repairs (entries keep line and count)
and clears the fail flags. The sequencer then runs March C- on all 72 macros
at once, one operation per cycle, over the four backgrounds in the order
solid, checkerboard, row stripe, column stripe::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The cycle count follows from the structure:

- one background takes 10 operations per address, 10 x 256 = 2,560 cycles
- four backgrounds take 4 x 2,560 = 10,240 cycles
- the final pass writes every line poisoned in 256 cycles, 10,496 operations
  in all
- four idle cycles let the last poison write reach the macros, so the
  sequencer runs for 10,500 cycles
- MBIST_CYCLES counts from the start's ``req_q`` cycle to the first ``req_q``
  cycle that sees done, which adds the start cycle itself: 10,501 cycles
  against the limit of 11,999

The mbist run of the testbench measures 10,501 cycles in RTL simulation and
reads the same value from MBIST_CYCLES. MBIST destroys the contents, so every
line reads POISONED (data 0) until it is filled. While the test runs no
maintenance is sent, and what requests see is given in the interface document
(nukupuu-l3d interface, MBIST). Macro k of bank b reports as macro m = 9b + k.

Configuration decoder
---------------------

The decoder serves CFG_READ and CFG_WRITE in their ``req_q`` cycle. A write
takes effect at the edge that ends that cycle. The registers fall in the blocks
below, and their fields are given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Addresses
     - Block
   * - 0x000 to 0x00A
     - identity, control, injection, status, error capture, counters
   * - 0x010 to 0x013
     - MBIST control, cycle count and fail flags
   * - 0x040 to 0x087
     - MBIST result of each macro
   * - 0x100 to 0x10F
     - history entries
   * - 0x200 to 0x21F
     - disabled list

Ring
----

Two ``l3d_ring_stage`` instances (``u_ring_west`` and ``u_ring_east``) pass
the 288-bit ring segment through exactly two register stages, one at each end
of the spine. The stages have no reset and no clock
gate, so the ring keeps moving through a slice reset.

Reset
-----

``rst_n`` passes ``l3d_sync2`` (two flops, no asynchronous clear) and becomes
the top's active-high reset. One more register stage drives the banks'
``rst``, so the banks leave reset one cycle after the top. The RTL has one such
register for each bank, and synthesis merges the eight into one because they
hold the same value. SRAM contents are kept, and every other state returns to
its reset value. The cycle-exact rules are in the interface document
(nukupuu-l3d interface, Reset).

Clock gates
-----------

Wide registers that load only now and then have an ``l3d_clock_gate`` (ICGx1
with ``scan_en`` as test enable):

- the FILL data, poison and flips in ``steer_q``
- the stages of the configuration data delay line and the data of ``ret_q``
- the bank's input data register (writes only), ``rd_q`` (reads only), the
  bank output register and the line buffer
- CTRL, INJECT and each counter

The request data register in ``req_q`` has no gate, because its enable would
come straight from a port.

Below 8 lanes
=============

With ``DECODE_LANES`` L below 8, ``rd_q`` holds a read's row for two cycles. A
bank decodes words 0 to L - 1 from it for beat 0 at A + 3 and words L to 7 for
beat 1 at A + 4, with the same L decoders and a registered beat select. A
maintenance READ loads the low words into the line buffer at A + 3 and the high
words and the line status at A + 4, so ``mnt_done`` comes at A + 4 and
``EVENT_DELAY`` is 6.

A READ or EVICT then returns in two beats, and the cycle after it must carry
no request that gets an answer. The interface document gives both rules
(nukupuu-l3d interface, Below 8 lanes). The peak return bandwidth halves.

Inside a bank a read, demand or maintenance, must not follow a read of the same
bank in the next cycle, because the later read would reload ``rd_q`` and take
the decoders while the earlier one still needs them for beat 1. A FILL or a
maintenance WRITE may follow a read, because a write does not load ``rd_q``.
The spacing rule at the port keeps demand reads apart, and a bank that takes a
maintenance operation takes no other in the next cycle.

Below 8 lanes the maintenance slot keeps its READs apart from demand reads. It
drops the bank of the previous cycle's demand READ or EVICT, and the bank of a
READ or EVICT that is on the request port now and will be in ``req_q`` next.
The port decode only picks among three candidates ranked from registers, which
keeps the north input path short. At 8 lanes none of this logic is built.

``make lanes4`` builds the bench with the package set to 4 lanes and runs eight
of its runs, and all eight pass. The failures that the first 4-lane builds
showed in races and workload came from the testbench: a scrub aimed at a cycle
in which the slot must drop its bank, and a scoreboard that matched the two
beats of a line against different stored rows. The design is built, and is to
be signed off, at 8 lanes.

Clocks and modes
================

There is one clock, ``clk``, at 1.0 GHz, and four modes set by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - MBIST select (``bist_mode``)
   * - ``func``
     - 1.0 ns
     - 0
     - functional
   * - ``mbist``
     - 1.0 ns
     - 0
     - MBIST
   * - ``shift``
     - 10 ns
     - 1
     - free
   * - ``capture``
     - 1.0 ns
     - 0
     - free

At the top the MBIST select has no port, so the case analysis holds the
``bist_mode`` pins of the banks, which the sequencer's running register drives.
Every mode has 30 ps setup and 8 ps hold uncertainty and 5% OCV, early and
late, on cells and nets. The SRAM has only a typical view, so its instances
carry 10% instead, and its 218 ps clock to output is timed as 240 ps.

Clock distribution
------------------

We start from the data that crosses between register groups. The north port
registers feed ``u_steer``, which broadcasts into the eight banks, whose
outputs the return columns in ``u_return`` merge into ``ret_q``; the ring
stages exchange data only with each other and the ports, and the maintenance
unit talks to ``u_steer`` and ``u_return``. Every crossing between the top and
a bank therefore has one end at a bank register and one at a spine register,
so the banks' registers must be clocked with the spine's registers, and each
bank's clock pin must lead them by the bank's own insertion delay.

- ``clk`` enters at the middle of the north edge. No cell sits over the north
  row, so the pin's wire runs 146 um down on M7 to a BUFx24 in the spine below
  it (``clock_input_buffer``). Both the bank trunk and the register tree start
  at that buffer's output.
- The bank trunk is a tree of matched BUFx24 stages on the spine's centre
  line: one midway between the outer bank clock pins, one midway between each
  pair of columns, one at each column. The bank clock pins sit at the east end
  of each bank (x = 109.9, 228.3, 346.7 and 465.0 um), column k's two pins
  facing each other across the spine, and each column buffer drives both,
  43 um above and below it. Every bank pin sees the same cells and the same
  lengths of wire, so the eight pins arrive together at every corner and for
  any wire estimate. The trunk's seven nets keep a free track on each side
  (a spacing rule on M4 to M7): in slice-route-4 the two halves routed with
  equal lengths on M4 but 27.9 and 15.7 fF, from the signal wires beside
  them, and the bank pins spread over 53 ps at SS.
- The register tree is built by the tree builder from the clock input's net,
  without dummy loads and with a buffer at least every 60 um. The builder
  holds no limit on a leaf's extent, so a leaf net whose sinks span more than
  80 um (x plus y) is cut at its widest gap, each part with a buffer of its
  own at its centre (one leaf of slice-route-4 spanned 171 um and gave 98 ps
  of clock slew at TT). On the routed top, the ECO stage moves each register
  more than 25 um (x plus y) from its leaf buffer to a leaf under the same
  parent net whose buffer is at least 10 um nearer, if that leaf drives fewer
  sinks than the largest (three registers 27 to 47 um from their buffer read
  65 ps of clock slew at TT in slice-eco-6; after the move the worst clock slew
  at TT was 41 ps, in slice-eco-7). The same stage takes out a split leaf's
  buffer that stands more than 60 um from its level net's driver, and puts
  each of its registers on the nearest leaf of the same gate, since such a
  stub slows every leaf of that net (up to 202 ps of slew in release-5). A
  clock gate whose registers' mean arrival at SS lies more than half its
  leaf stage after the top's mean takes its clock from its leaf buffer's
  input net. A chain of
  BUFx12f stages at its root delays it until the mean register arrival is the
  latest bank pin plus the bank's mean insertion delay at SS.
- The bank's views carry that mean insertion, measured on the routed bank with
  its extracted parasitics (228.6 ps at SS in bank-route-2). It is the bank's
  register tree alone: the SRAM clock pins hang on their own buffers at the
  band's edge, each on the tap of the register tree that brings it closest to
  the register mean.
- The balance is set on placement estimates at the tree stage and set again on
  the global routes, where the chain's first stage or the bank trunk's root is
  resized, a step at a time, until the mean of the errors at SS and at FF is
  under 6 ps (Design review, R19). The routed levels are checked against the targets below by the
  clock arrival check.

.. list-table:: Clock targets, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Bank insertion, clock pin to mean register arrival
     - at most 270 ps
     - at most 170 ps
   * - Spread of the bank's register arrivals
     - at most 60 ps
     - at most 40 ps
   * - Spread of the eight bank clock pins at the top
     - at most 10 ps
     - at most 10 ps
   * - Mean of each top register group against the top's mean
     - within 30 ps
     - within 30 ps
   * - Bank registers (pin plus insertion) against the top's mean
     - within 20 ps
     - within 40 ps
   * - Bank registers as the top's views give them against flat timing
     - within 10 ps
     - within 10 ps
   * - Spread of two register groups that exchange data, taken together
     - at most 120 ps
     - at most 120 ps

The limits come from the crossings. Hold at the north inputs has a minimum
input delay of zero from the mean arrival, so a port register clocked later
than the mean needs that much more data delay, and the 140 um from the pins
give about 40 ps at FF. The broadcast and the return cross up to 230 um of
wire, which keeps their hold paths long, but their setup budgets (500 and
600 ps) leave about 60 ps, of which OCV on the uncommon clock paths takes
about a tenth of their insertion. At FF the trunk, which is mostly wire, speeds
up less than the chain and the bank's tree, which are mostly cells, so the
bank registers may drift from the top's by more there than at SS.

In the at-speed modes the scan inputs are held as well as ``scan_en``. They
reach only the SI pins at the head of each chain, which ``scan_en`` masks, but
chains 4 to 35 run from the ports straight into the banks, whose timing views
keep their scan arcs in every mode.

Scan
====

Scan is full, with four chains in each bank and four at the top, each under
1,500 flops and stitched by location. Chains 0 to 3 belong to the top, and
chain 4 + 4b + c is chain c of bank b, on ``scan_in[4+4b+c]`` and
``scan_out[4+4b+c]``. Shift runs at 100 MHz.

The synthesized bank has 2,270 flops, 567 or 568 a chain. Counted from the
RTL, the top has about 4,200 (``req_q`` 547, ``steer_q`` 570, ``ret_q`` 525,
the ring 576, delay lines about 510, and about 1,450 in the history, list,
sequences, configuration, MBIST and reset), about 1,050 a chain. The top count
is an estimate until synthesis, and the scan check uses the inserted counts.

Floorplan
=========

::

              north pins on M7 over the middle of the north row
      +---------+---------+---------+---------+
      | u_bank0 | u_bank1 | u_bank2 | u_bank3 |  R0, ports on the south edge
      +---------+---------+---------+---------+
  ring| spine: north port registers, steering| ring
   in | a repeater and merge at each column  | out
      | control units, ring stages at ends   |
      +---------+---------+---------+---------+
      | u_bank4 | u_bank5 | u_bank6 | u_bank7 |  MX, ports on the north edge
      +---------+---------+---------+---------+
              scan pins on the south edge

Column k holds ``u_bank<k>`` and ``u_bank<k+4>``. One bank abstract serves all
eight placements.

Bank outline
------------

- The macros are 16.72 x 42 um with their pins on M4 along one 42 um edge. They
  sit at the far edge of the bank in two rows, five above and four below.
  Columns are mirrored in pairs, MY, R0 MY, R0 and R0 from west to east, so
  that two pin edges face one routing channel, and five columns then need
  three channels. The lower row leaves the second column empty, which joins
  the west channel into one wide path down to the band for the westmost
  columns. Upper macros 0 to 4 sit in columns 0 to 4, lower macros 5 to 8 in
  columns 0, 2, 3 and 4.
- Channels are for wiring alone and hold no rows, because rows that narrow get
  no tap cells. Every cell, ``rd_q`` and the BIST compares included, sits in
  the logic band along the port edge. Utilization is standard-cell area over
  the rows of the band, the only placeable rows.
- The width is five macros and three channels of about 8.1 um, 108 um (250
  sites of 0.432 um). With the macro corners on the 0.432 um grid the channels
  are 8.34, 8.34 and 7.47 um wide.
- The band is sized for the cells it must hold once the clock tree is built
  and hold is repaired (table below, counted in run bank-route-1 at RTL
  freeze). At 54% the cells need 2,441.8 / 0.54 = 4,521.9 um2 of rows,
  41.87 um at 108 um width. Rounded up to whole 0.54 um row pairs, the band is
  78 pairs, 42.12 um, which puts the start at 53.7%. The first plan, from the
  synthesized netlist with estimates for scan, port and hold buffers, came to
  2,431.3 um2 and the same 78 pairs.
- A macro blocks M1 to M4, so a pin can only leave into its channel, and over
  a macro only M5 is free, running vertically. With the rows stacked directly,
  every SRAM net had to run down its channel to the band, and the lower half of
  a channel between mirrored pairs took about 556 nets on about 400 tracks
  (R15). A routing gap above each macro row lets a net leave its channel
  sideways on M2 and M4 and drop to the band on M5 over the macros, so a
  channel carries each net only to the nearest gap, about 140 nets at most.
- The lower macro row starts at the first 2.16 um step (row and M4 pitch) at
  least 4 um above the band, 47.52 um, which leaves 5.40 um for the wires that
  fan out of the channels into the band. The upper row starts at the first
  step at least 6 um above the lower row's top, 97.20 um, which leaves a gap of
  7.68 um (160 M4 and 213 M2 tracks). Above the upper row a gap of 4.32 um is
  left, and the total, 143.52 um, rounded up to a whole row pair gives
  143.64 um (266 row pairs), so that the MX copies keep their rails.
- The bank is therefore 108 x 143.64 um.
- Global route keeps 90% of the M5 tracks and 75% of the others. Over the
  field M5 carries only long straight wires, and with 75% it filled there and
  spilled onto the blocked layers (run bank-grt-3).
- RTL freeze is declared (see RTL freeze), and this outline is the one derived at
  freeze.
- The 1,182 ports sit on M5 along the 108 um south edge. The M5 supply straps
  leave 2,088 of the 0.048 um tracks free, and the ports spread evenly over
  them, so 57% of the free tracks carry a port.
- The data ports are ordered by macro, west to east in the macro order 0, 5,
  1, 2, 6, 3, 7, 4, 8, so that each macro's ``cmd_data`` and ``rsp_data`` bits,
  its ``bist_fail`` flag and its ``bist_fail_addr`` byte lie under its column.
  Bit i of a line is held by macro (i % 64) / 8 at column 8 (i % 8) + i / 64,
  and the bits of a macro follow its columns. The control ports come last, at
  the east end. In name order every data bit crossed the band sideways
  (run bank-grt-2).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Band content (run bank-route-1)
     - Cells
     - Area (um2)
   * - Placed standard cells (synthesis, scan flops, port buffers, repair)
     - 14,379
     - 2,187.8
   * - Clock tree buffers
     - 231
     - 71.5
   * - Hold buffers
     - 1,788
     - 182.5
   * - Cell area counted
     - 16,398
     - 2,441.8

The floorplan check adds the tree and hold buffers, 254.0 um2, to the cells of
a placed database before it compares the utilization with 54%.

Die
---

- Width is 4 x 108 + 3 x 10.368 = 463.1 um, with plain channels of 10.368 um
  between the columns (the limit is 12 um), on the 0.432 um site grid.
- Height is 2 x 143.64 + 85.32 = 372.60 um with a spine of 85.32 um (whole row
  pairs).
- 2.16 um of margin at each edge for pins gives a die of 467.424 x 376.920 um,
  176,181 um2 (run slice-route-1).
- The spine is set by its horizontal routing. The plan counted about 1,480
  wires a side at its busiest cross-section (broadcast about 585, one merged
  return about 520, the MBIST results of four banks and some control) and a
  40.5 um spine. The placed top has 26,700 cells and about 6,100 repair
  buffers rather than the 16,000 cells estimated, and about 3,400 wires cross
  the spine beside its middle (run top-4). At 46.5 usable tracks a micron on
  M2, M4 and M6, with a third of M2 and M4 left to the cells, they fill about
  73 um. The stacks of the top grid take about a quarter of the M6 tracks in
  the spine as well (Stacks to the banks), which leaves 42.9 tracks a micron
  and raises this to about 79 um of the 85.32 um.
- The 1,075 north pins (536 request, 524 return, 13 disable, clock and reset)
  take 206.4 um of the north edge on M7 at one pin every third 0.064 um track,
  centred on the die from over ``u_bank1`` to over ``u_bank2``.
- The ring pins are on M6 on the west (``ring_in``) and east (``ring_out``)
  edges, bit i of both at the same height, so that slices abut. Each side is
  55.3 um long at one pin every third track, centred on the spine's height, and
  the two stages stand in fences at the spine's ends beside them.

Spine
-----

- The broadcast from ``u_steer`` reaches the banks through the repair
  buffers of the flow. A repeater at each column for every net that reaches
  two or more banks (571 nets, 2,284 buffers) was tried and left out: its top
  reached global route with no overflow but 65 ps worse setup there than the
  top without it (slice-route-4).
- The return needs no repeaters of its own. Each column's merge is a module of
  its own (``u_return/g_column[k]``) whose gates take the two banks' pins of
  that column, so they stand at the column and drive the trunk one column
  pitch (118.4 um) to the next column or to ``ret_q``.
- The other units are placed by their connections. Fences for the return
  merge and repeaters in a middle band and for the maintenance unit,
  configuration and MBIST in a south band made global placement diverge after
  50 minutes (run slice-place-4), so only the two ring stages keep fences, at
  the spine's ends.

Layers
------

Banks route M1 to M5 and the top M1 to M7. M8 and M9 carry power. North wires
cross the north row on M7, about 146 um with no repeater. On the routed top,
the ECO stage gives an output whose slew at SS exceeds 288 ps a BUFx12f in
the spine's top row, right under its pin. The broadcast and return trunks
use the spine and M6 over the bank edges next to it. The ring runs along the spine on M6
between its stages, level with its pins. Over the south row its pins had to
leave the die edge on M6 alone, where the M5 to M8 supply stacks block part of
the tracks, and every overflow of the top's global route lay there (run
slice-place-4).

Timing budgets
==============

Every budget counts from the mean clock arrival at the registers, the same
reference that the balanced top tree uses.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - North inputs to ``req_q``
     - input delay 400 ps, leaving 600 ps for about 140 um on M7 to the spine
   * - ``ret_q`` and ``dis_*`` to north outputs
     - output delay 400 ps, leaving 600 ps
   * - ``ring_in`` to the first stage, second stage to ``ring_out``
     - input and output delay 500 ps
   * - First ring stage to second
     - one cycle for about 460 um of M6 along the spine (5.5 kohm and 81 fF
       by the kit's layer values, about 0.2 ns unbuffered). Repeaters, where
       the resizer adds them, stand in the spine rows under the wire
   * - Broadcast, ``steer_q`` to the bank input pins
     - 500 ps including 95 ps clock to output at SS, up to 230 um from the
       centre of the spine, of which the buffered wire needs about 300 ps
   * - Bank inputs
     - input delay 0.50 ns, so 500 ps inside the bank for the source select
       and the injection XOR to the input register
   * - Bank inputs (hold)
     - minimum input delay 40 ps in every mode: the bank adds no hold delay
       at its pins, and the top holds the broadcast that long against the
       bank's view, where the wire already gives most of it (Design review,
       R21). The scan inputs have the same budgets, in the flow's
       constraints as well, so that hold repair at the first flop of each
       chain sees the 500 ps setup budget that sign-off times it with
   * - Bank outputs
     - output delay 0.60 ns, so valid 400 ps after the clock
   * - Return, bank outputs to ``ret_q``
     - 600 ps for up to 230 um and the merge of about 4,100 wires
   * - SRAM inputs (``func``)
     - 25 ps setup slack, so 1,000 ps less 30 ps uncertainty, 50 ps SRAM setup
       and the slack leaves about 895 ps. The data macros need only clock to
       output and wire, and the check macro adds the encoder and the adjust
       XOR
   * - SRAM inputs (hold, every corner)
     - 50 ps SRAM hold, met with about five hold buffers on each input
   * - SRAM outputs to ``rd_q``
     - 25 ps setup slack, so 1,000 ps less 240 ps clock to output, 30 ps
       uncertainty and the slack leaves 705 ps for the wire and the setup of
       ``rd_q``, with no logic on the path

The bank input budget was 0.60 ns at first. The placed bank then missed by
84 ps on its input muxes, while the broadcast needs only about 300 ps of its
budget, so 100 ps moved into the bank (Design review, R14).

The BIST source select sits ahead of the input register, so it is off the
SRAM paths, which the fixed latency cannot pipeline. These paths still need a
check of our own in the at-speed modes (see Verification). It runs func and
capture. Capture leaves the MBIST select free, so it times both sources of
every SRAM input at 1 GHz and covers mbist. The mbist session cannot stand in
for it, because the case analysis holds the enable of the data register's
clock gate at 1, and the timer then times no path of the registers behind
that gate, so every ``wd_in`` pin shows unconstrained there. Shift is left
out, since every flop takes its scan input and the SRAM inputs have 10 ns.

Power grid and IR drop
======================

- Banks have M1 and M2 rails and M5 straps, 0.12 um wide at a 5.4 um pitch
  for each rail, which are also their supply pins (21 a rail).
- The top has M5 straps in the spine and M8 and M9 meshes over the whole die,
  with stacked vias down to every M5 strap of the banks and the spine.
- Each rail is fed on M9 under the chip's bumps. We take a 50 um bump pitch
  for each rail, with the VSS grid offset from the VDD grid by 25 um in x and
  y and the VDD grid centred on the die. Such a grid puts 70 VSS and 72 VDD
  bumps over the die, and every one of them feeds the slice. A bump lands on
  a pad of 20 x 20 um, which meets three or four M9 straps of its rail, so the
  IR check feeds each bump at points on those straps, at the pad's middle and
  9 um above and below it. The first runs fed 54 bumps a rail at one point
  each (slice-ir-1, slice-grid-1), which left the south 88 um of the die
  without a VSS bump and put all of a bump's current into one strap.
- Every SRAM is counted at 3.5 mW (31.5 mW in a bank, 252 mW in the slice).

The static drop limit of 2.5% per rail is split between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured from
   * - Bank
     - 1.0%
     - 6.3 mV
     - its M5 supply pins
   * - Top
     - 1.5%
     - 9.45 mV
     - the M9 feed points
   * - Sum
     - 2.5%
     - 15.75 mV
     -

Current
-------

A bank draws 58.95 mW in its own sign-off run (bank-signoff-3), 93.6 mA at
0.63 V, and the spine about 24 mW (slice-ir-1). A rail therefore carries about
787 mA, 0.50 W on 0.176 mm2 (2.8 W/mm2), and a bump 14.6 mA on average. These
figures rest on the abstract SRAM model at 3.5 mW a macro, so they are
estimates.

We use the resistances that the IR check applies: 0.40 ohm/sq on M7, M8 and
M9, 0.38 on M6 and 0.46 on M5, and per cut 11.8 ohm on V5, 8.2 on V6 and V7 and
6.3 on V8. The technology LEF gives M8 and M9 no resistance. The platform's
extraction rules, which the flow uses, give 0.34 and 0.36 ohm/sq there, so the
figures below are up to 19% pessimistic on the mesh.

M8 and M9 mesh
--------------

- A strap on M8 or M9 may be at most 2.0 um wide, and two straps whose facing
  edges are longer than 1 um must be 1.0 um apart (M8.S.8, M9.S.8). The widest
  mesh is therefore 2.0 um straps with VSS and VDD alternating every 3.0 um, a
  6.0 um pitch for each rail, and each rail gets a third of both layers.
- A strap is 0.20 ohm/um. As a sheet, one rail's mesh is 1.2 ohm/sq in each
  direction. The first grid (1.6 um straps at 10.8 um) was 2.7 ohm/sq.
- Where an M8 and an M9 strap of one rail cross, 17 x 18 V8 cuts at a 0.114 um
  pitch give 0.02 ohm.

Stacks to the banks
-------------------

- Every M8 strap joins each bank M5 strap of its rail below it by a stack of
  V5, V6 and V7. M6 may be at most 0.64 um tall (M6.W.2), and V7 needs 11 nm of
  M7 beyond its end cuts (V7.M7.EN.1). Seven cuts at a 0.078 um pitch span
  0.50 um, and the M6 and M7 landings are 0.522 um tall. At that pitch a
  0.12 um strap has room for one column of cuts.
- A stack is 11.8/7 + 8.2/7 + 8.2/7 = 4.0 ohm. A bank has 21 straps of each
  rail under 24 or 25 M8 straps of that rail, 516 (VDD) and 527 (VSS) stacks
  in slice-grid-1, about 8 mohm in parallel.
- A horizontal M6 track is cut at every strap that carries a stack, so each
  stack row costs about eleven M6 tracks across the whole bank (0.522 um of
  landing, the 0.072 um spacing that a wide shape needs on each side and a
  wire width, 0.70 um at the 0.064 um pitch). The 48 rows of a bank take
  about 530 of its 2,244 M6 tracks (24%), and the ring over the south row and
  the trunks along the spine edges use the rest. The first grid's 1.536 um
  landings took about 660 (30%). On M7 a landing is a wide shape as well, so
  each stack column blocks three to five tracks over its strap, about 130 to
  190 of the 1,687 M7 tracks over a bank (8 to 11%).

Estimate of the drop
--------------------

Three terms add at the worst bank pin.

- Spreading from a bump into the mesh. A bump feeds a cell of about 50 x 50 um.
  As a disc of radius a = 28 um fed at r0 = 1 um, the drop is
  R I / 2π x (ln(a/r0) - 1/2) = 1.2 x 14.6 mA / 2π x 2.8 = 7.9 mV.
- The die beyond the last row of bumps. The VSS points leave 88 um between
  their south row and the die edge, the VDD points 63 um. The current of that
  strip flows north on M9 alone, J R b² / 2 with J = 4.5 uA/um2, so
  21 mV on VSS and 11 mV on VDD.
- Entry into the bank. The IR check draws a bank's current at one node on each
  supply pin shape, which is the middle of each M5 strap and its far end, 42
  nodes a rail and about 2.2 mA each. From the middle the current runs along
  the strap (3.9 ohm/um) to the nearest stack. The nearest M8 strap is 0.4 to
  0.8 um away for VSS and 2.2 to 2.6 um for VDD, so the path is 2 to 10 ohm of
  M5 and 4.0 ohm of stack, 13 to 31 mV if all the current took it. The far
  ends share the load. With the whole of M9 as the source, the stand-in
  analysis of run slice-grid-1 read 12.5 mV (VSS) and 22.9 mV (VDD) for this
  term.

The sum is about 30 to 40 mV a rail. The IR check measured 39.2 mV on VSS and
39.1 mV on VDD (6.2%, run slice-grid-1), at the pins of ``u_bank4``, four times
the top's 9.45 mV. No layout of M8 and M9 meets the share, for three reasons:

- M9 is as thin as the lower layers in this kit, so even the widest mesh
  spreads a bump's current at 1.2 ohm/sq. The spreading term alone nears the
  share.
- The VSS feed points leave the south 88 um of the die without a bump. If the
  chip's bump grid runs on past the slice, 70 VSS and 72 VDD bumps lie over
  the die, not 54, and the drop falls to 23.0 and 31.4 mV (stand-in analysis
  of slice-grid-1).
- A bank pin of 0.12 um takes only seven cuts a stack, and the check draws the
  current at the middle of each pin.

The share can be met only by a change outside the top grid: bumps modelled as
pads, the full set of VSS bumps over the die and more supply pin shapes on the
bank's M5 straps (Design review, R22). The first two are now the feed model
above. The third changes the abstract that the top's grid connects to, and is
open. A new split of the 2.5% between the levels cannot help,
because the spreading and the unbumped strip alone give 29 mV on VSS, more than
the whole 15.75 mV.

Protocol model
==============

The scrubber and repairs read a line and write it later while FILLs, EVICTs,
disables and demand reads pass, so ``make model`` checks two Murphi models of
that part, written before the RTL. They run outside CI.

- The pipeline model holds the steering stage with the maintenance slot, the
  bank accesses cycle by cycle with a result delay, the history with its
  written flag, the repair and scrub sequences with the line buffers, the
  disabled list with the disable channel, soft upsets, one stuck cell and an
  MBIST start, at two lines in each of two banks, the smallest size at which
  requests collide. Its slot choice is free, so the properties hold for every
  order that the RTL may pick.
- The list model holds the disabled list and the disable channel against
  configuration writes to the list, at message level.

Together they check that the SRAM never holds data older than the last FILL,
that no write-back goes to a listed line, that one soft error never requests a
disable, that ``dis_valid`` and ``dis_line`` hold until the handshake, that
every request is answered, that no line is listed twice or keeps a history
entry once listed, that no maintenance status arrives without an outstanding
read, and that no state is stuck.

The models leave out the following:

- The result delay is 2 cycles, not the ``EVENT_DELAY`` of 5 or 6. Two cycles
  already let a FILL and an EVICT fall between a read and its result.
- The pipeline model has no configuration writes to the list and no liveness
  property. Both are in the list model, where the history and the sequences
  are abstract.
- A line is a version with a status, not the code itself, and a stuck cell
  reads CORRECTED on every read of an unpoisoned line.
- Reset, the scrubber's walk order and interval, the counters and the
  two-beat return below 8 lanes are not modelled.

The rules that writing the models forced are stated in this specification
and, where they show at the ports, in the interface document. Their notes
list each counterexample as a case for the testbench (Reference models,
Counterexamples as bench cases).

Verification
============

The self-checking testbench drives the north ports and checks every return
against its own model of this specification. It has one run for each plusarg
``+test=NAME``, and the races and history runs also run with a second seed.
The sign-off configuration allows twelve runs, so the settle test follows the
history run of the second seed in the same run (``+then=settle``), after a
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - workload
     - sustained mixed READ, EVICT and FILL traffic on random lines with
       injected errors, so that repairs run, all returns checked, read latency
       and throughput, activity for power
   * - mbist
     - MBIST on all 72 macros passes, MBIST_CYCLES, every line POISONED
       afterwards, READ and EVICT REJECTED and FILL dropped and counted during
       the test, configuration served, a start during a pending write-back,
       results unchanged by later reads of every bank
   * - mbist_fault
     - stuck bits through ``l3d_fault_pkg``, one macro at a time and then four
       macros at once: MBIST fails on those macros alone, each with its first
       failing address (also for a cell that fails last at address 255), and
       the next start clears every flag
   * - mbist_clear
     - stuck cells in a data macro and a check-bit macro fail a test, and the
       next start clears MBIST_FAIL_LO, MBIST_FAIL_HI and every MBIST_MACRO
       word for the requests right behind it
   * - ecc
     - injected single flips on every position class, bursts, double flips,
       poisoned FILLs with and without flips, ones then zeros on one line, and
       in each word a stuck cell with two flips whose syndrome is the word's
       poison pattern, which reads POISONED
   * - history
     - counting, threshold, disable handshake, full list, stuck cells with
       scrubbing off and under back-to-back traffic, EVICT during a repair,
       migration reads of listed lines
   * - settle
     - a repair READ that finds its line POISONED ends the repair, and one that
       finds it CORRECTED while the demand read of that cycle is POISONED does
       not, so the line is written back. Sixteen settled entries can all be
       replaced, without ``history_overflow``
   * - races
     - every case in which requests meet on one line or one bank buffer, as
       listed in the interface document, and the maintenance sequences of
       every bank against the scrubber, listings and FILLs
   * - config
     - every register, access type and reset value, unmapped addresses and
       reserved opcodes
   * - reset
     - reset alone in mid-traffic, outputs low, state cleared and SRAM kept,
       a request in the first accepted cycle
   * - list_full
     - a disable handshake that meets DLIST writes taking the free slots
       before, in and after the handshake cycle: the line is placed a cycle
       late, or the handshake adds nothing and sets ``list_full``, a FILL
       behind the handshake is stored poisoned and counted only when the line
       is placed, and a corrected read whose result meets the dropped
       placement is counted in a new history entry; corrected reads of the
       handed-over line whose results reach the history while it waits for a
       slot that DLIST writes then take each leave a new entry of count 1 with
       its repair, and a line that does take its slot keeps no entry

The slice delays the banks' reset behind its own, so the bank's reset rules
(Bank partition, Reset) never show at the slice's ports. A small bench of the
bank alone (tb/l3d_bank_tb.sv, run ``reset``), which the bank's sign-off
configuration adds to the slice bench, checks them at the bank's ports: resets
of one to four cycles in a stream of reads, with a FILL, a maintenance READ and
a READ in the reset cycles, and a read in the first cycle after reset. It is
written for 8 lanes.

The bench prints three figures. At ``DECODE_LANES`` 8 in RTL simulation they
are:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured as
     - Result
   * - ``read_latency_cycles`` (workload)
     - port cycle of the request to port cycle of its return, on an idle
       pipeline
     - 7
   * - ``read_lines_per_kcycle`` (workload)
     - returns per 1,000 cycles over 1,200 back-to-back READs, from the first
       return to the last inclusive
     - 1,000
   * - ``mbist_cycles`` (mbist)
     - the start's ``req_q`` cycle to the first ``req_q`` cycle that sees
       done, equal to MBIST_CYCLES, at most 11,999
     - 10,501

Checks of our own cover what the sign-off command does not measure. Each
first runs on a bad input in tests/cases, which it must reject.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Limit
     - Runs in
   * - SRAM-pin setup slack (``make sram-pins``), at every SRAM pin: the
       paths that end at its inputs and those that start at ``rd_out`` into
       ``rd_q``, in func and capture at SS, in the bank alone and flat
     - at least 25 ps, every pin timed
     - ``make signoff``
   * - Scan enable timing (``make scan-enable``), shift with the case
       analysis on ``scan_en`` lifted, each level alone and flat, at SS and
       FF
     - setup and hold slack at least 0 against the port budgets of
       ``scan_en``, every SE pin timed
     - ``make signoff``
   * - Flat timing (``make flat-timing``), the top's netlist with the bank's
       for all eight instances and their SPEF, every mode at SS and FF, one
       session each
     - setup and hold slack at least 0 with the SDC's uncertainty, 72 SRAMs
       linked, every driven net annotated
     - ``make signoff``
   * - Scan shift (``make scan-bank``, ``make scan-slice``), a random pattern
       through every chain in Icarus, chains traced in the database
     - 4 chains in a bank, 36 at the top, each of at most 1,500 flops, every
       chain shifts as traced
     - CI (bank, placed), ``make signoff``
   * - SLVT share (``make slvt-share``), taps, fill and decap left out
     - at most 25% of cells
     - CI (bank, placed), ``make signoff``
   * - Floorplan and scan settings (``make floorplan-check``)
     - utilization, channel widths, pin sides, macro orientation, chains and
       routing layers
     - CI, ``make signoff``
   * - Four-state reset (``make reset-check``), the RTL in Icarus with the
       SRAM arrays unknown
     - ``ret_valid``, ``dis_valid`` and ``scan_out`` known from the second
       edge after reset, ``ret_tag``, ``ret_status`` and ``dis_line`` known
       while valid, over 200 idle cycles and a short request sequence
     - CI, ``make signoff``
   * - Four-state reset on the routed netlists (``make reset-netlist``), the
       same bench in Icarus on the routed top with the eight routed banks and
       the kit's cell models
     - as for the RTL
     - ``make signoff``
   * - MBIST on the routed netlists (``make mbist-netlist``), the routed top
       with the eight routed banks, the SRAM model and the kit's cell models
       (our stand-ins for its scan flop and clock gate) in Verilator at zero
       delay, from random register and memory contents
     - the bench's ``mbist`` and ``mbist_fault`` runs pass, with the same
       ``mbist_cycles`` as the RTL built with the same models
     - ``make signoff``

The sign-off command's gatesim runs every bench run on the synthesized and the
final netlist of a level, at zero delay. For the bank it places the bank's
netlist in all eight bank instances under the top's RTL. For the top it takes
the top's netlist with the bank's RTL, so the run of the routed top with the
routed banks is our own (``make mbist-netlist``). ``make netlist-checks`` runs
it with the four-state reset and the scan shift on the routed databases.

RTL freeze
==========

The RTL is frozen as of commit 5a0e81c, the last change to rtl/. Its last
changes came from runs and tests: the flips behind the bank input register and
the shallow clock-gate enable (setup after the tree, run bank-grt-2), the
maintenance unit's cross-spine loops (placed top timing) and its Icarus
rewrites (four-state reset check), and the return merge chained by column
(top global route, design review R18). Any later change needs a reason from a
report, a review or a failing test, and a row in the design review table.

At freeze the bank is 12,865 cells at synthesis, 14,379 placed and 16,398 with
its tree and hold buffers, and its outline is 108 x 143.64 um (15,513 um2). The
die is 467.424 x 376.920 um (176,181 um2). The top still misses setup at the
slow corner inside the configuration and maintenance paths; that miss is open
and listed, and it is to be closed in the layout or by a reviewed change.

Estimates
=========

These figures rest on the abstract, typical-only SRAM model or on cell counts
before synthesis, and are estimates until the placed design replaces them:

- SRAM clock to output 218 ps (240 ps timed), setup and hold 50 ps
- 3.5 mW per SRAM and every IR drop figure that includes it
- the requirements' cell counts of 22,000 a bank and 16,000 at the top, and the
  top's area derived from them
- the top's flop count, taken from the RTL before synthesis
- the allowances for scan, port and hold buffers in the bank's band
