=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and again after its encodings, register map and maintenance rules were
settled. Each fault found is a row below, with the fix now in the
specification and the run that shows it. R14 was found later, on the placed
bank, and is kept here under the same rules.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's model of ``fakeram_256x64`` ORs a write into the row and
       starts at X. A FILL of all ones, a FILL of all zeros and a READ return
       all ones as CLEAN. March C- element (r1,w0) leaves ones, so MBIST fails
       on all 72 macros in RTL and netlist simulation.
     - high
     - Our own model of the macro (same ports and timing, a write replaces the
       row, the array starts unknown) is named as its model in every
       simulation.
     - ecc (ones, then zeros, read zeros), mbist on RTL and on the final
       netlist
   * - R2
     - One soft error in line L. READ L answers CORRECTED (count 1), then
       EVICT L and FILL L come one cycle apart. The FILL marks L as rewritten
       at steering before the EVICT's CORRECTED status arrives, so the count
       reaches 2 and a good line is disabled. A READ in flight while a repair
       write-back passes does the same.
     - high
     - The history takes rewrites and read results in bank-access order, so a
       read that sampled the row before the rewrite never counts as a repeat.
     - history (EVICT then FILL, and READ during a repair write-back, of a
       line with one injected error, no ``dis_valid``), make model
   * - R3
     - READ L with a corrected error in cycle 0, FILL L with new data in
       cycle 1. The corrected old line reaches the scrubber after the FILL has
       passed steering, the guard never sees the FILL, and the old data is
       written over the new.
     - high
     - A demand read hands over only the line index. The repair reads the
       line into the bank's line buffer itself, and the guard starts at that
       read.
     - races (READ with an injected error, FILL, READ returns the FILL's
       data), make model
   * - R4
     - FILL L, start MBIST, FILL M during MBIST (dropped). MBIST ends with
       every line zero with valid check bits, so READ L and READ M return
       zeros as CLEAN although their data is lost.
     - high
     - The last MBIST pass writes every line poisoned, and the specification
       states that MBIST destroys the contents.
     - mbist (FILL, MBIST, READ returns POISONED, a FILL during MBIST is
       dropped and counted)
   * - R5
     - Seventeen lines with stuck cells, met in one pass of the scrubber,
       thrash the 16-entry round-robin history, so no count reaches 2. A
       read-mostly line with a stuck cell, with scrubbing off (its reset
       state) or under full load, is never rewritten, so no error counts as a
       repeat.
     - medium
     - Every corrected error queues a repair (read, guarded write-back,
       confirming read), whether scrubbing is on or not. A CORRECTED
       confirming read is the repeat, so an entry has to live only a few
       cycles. Repairs take a maintenance slot in any bank that the demand
       request leaves free and keep the line in the bank, so they progress at
       full load.
     - history (stuck cell on a read-mostly line with scrubbing off, stuck
       lines in one bank listed until the list is full, a stuck cell under
       back-to-back requests)
   * - R6
     - At ``DECODE_LANES`` 4, READ A in cycle 0, nothing in cycle 1, READ B in
       cycle 2. A scrub read or a CFG_READ in the gap overwrites ``rd_q``
       before A's second half is decoded, or lands on the return port with
       A's second beat.
     - medium
     - Steering tracks the return port's beats, and the cycle after a READ
       or EVICT carries no request that gets an answer. ``rd_q`` holds the
       row for both beats, so a bank must take no read in the cycle after a
       read, and a maintenance read may go only to a bank whose decoders are
       free. Below 8 lanes the slot drops the bank of the previous cycle's
       demand read and of the read now on the request port.
     - make lanes4: history, ecc, reset, config and mbist pass at 4 lanes;
       races and workload still fail on two other causes (open)
   * - R7
     - Nine 16.72 x 42 um macros in two rows need five columns and three
       common pin channels. At 10 um channels that is 113.6 um against a
       108 um outline, and 6 um rows beside the macros get no taps, so the
       logic band would hold every cell at about 130% of its rows.
     - high
     - Channels are routing only, about 8 um with the halos, for a 108 um
       width. Every cell sits in the logic band, and utilization counts only
       the placement rows left after macros, halos and channel blockages. At
       54% in the band, sized from the synthesized bank with room for scan,
       port and hold buffers, a bank was 108 x 129.6 um, and 108 x 141.48 um
       once the routing gaps of R15 were added. The outline is fixed at RTL
       freeze.
     - floorplan check in CI (utilization of the placeable rows, channel
       widths, taps), ``signoff run --early`` on the placed bank
   * - R8
     - Decode, the 32-entry disabled-list compare, the FILL check and the
       slot mux take about 465 ps at SS after ``req_q``, and the wire to the
       farthest bank adds about 155 ps. That is about 650 ps with OCV against
       a 550 ps bank input budget.
     - medium
     - A second steering register (``steer_q``), so the broadcast leaves a
       register through buffers only. The latency is 7 of the 8 cycles
       allowed. The bank port budgets count from the mean clock arrival, the
       reference of the balanced top tree. The input budget is now 0.50 ns
       (R14).
     - placed timing of the broadcast, flat timing across both levels,
       workload (read_latency_cycles is 7)
   * - R9
     - A FILL of L presented in the cycle of L's disable handshake is
       dropped, so the migration read returns the old data as good.
     - high
     - A FILL in or before the handshake cycle is written normally. A later
       FILL of a listed line is stored poisoned and counted, never dropped.
     - races (FILL in the handshake cycle, the migration READ returns its
       data, a FILL one cycle later reads POISONED and is counted), make
       model
   * - R10
     - A repair overwrites the bank's line buffer between a scrub's read and
       its write-back, and writes one line's data into another.
     - high
     - The line buffer is reserved from a maintenance READ to its write-back
       or cancel, and a repair takes a bank only while its buffer is free.
     - races (scrub and repair of two lines of one bank), make model
   * - R11
     - A write-back paused by MBIST resumes after the test and restores old
       data as good.
     - high
     - The MBIST start cancels every scrub and repair and frees the line
       buffers.
     - mbist (start during a pending write-back, the line reads POISONED
       after the test)
   * - R12
     - An EVICT during a repair makes one soft error count as a repeat and
       lists a healthy line.
     - high
     - A confirming read counts only after a write-back or FILL has reached
       the bank (the written flag). An EVICT cancel restarts the repair from
       its READ without counting.
     - history (EVICT during the repair of a line with one injected error,
       count stays 1, no ``dis_valid``), make model
   * - R13
     - Migrating a listed line reads it with its stuck cell, so the history
       requests its disable again and the list fills with duplicates.
     - medium
     - The history ignores listed lines, the handshake frees the line's
       entry, and a line is never listed twice.
     - history (migration reads of a listed line with a stuck cell, no second
       request, one list entry), make model
   * - R14
     - The placed bank with a 0.60 ns input budget misses setup by 84 ps
       (WNS -84 ps) on 522 endpoints, the ``data_q`` flops and clock-gate
       enables behind the source select and the injection XOR. The broadcast
       from ``steer_q`` through buffers needs only about 300 ps of the top's
       600 ps.
     - medium
     - Bank budgets of 0.50 ns for inputs and 0.60 ns for outputs, so the
       broadcast keeps 500 ps and the bank gets 500 ps to its input register.
     - placed bank timing, flat timing across both levels
   * - R15
     - Global route of the placed bank does not converge. The macros block
       M1 to M4, so every SRAM net must run down its pin channel to the band,
       and the lower half of a channel between mirrored pairs carries about
       556 nets on about 400 vertical tracks.
     - high
     - A routing gap of 7.68 um between the macro rows and of 4.32 um above
       the upper row, so that a net leaves its channel sideways at the
       nearest gap and drops to the band on M5 over the macros, and 5.40 um
       above the band. The empty slot of the lower row moves to the second
       column, beside the west channel. Ports are ordered by macro, and global
       route keeps 90% of M5. The bank grows to 108 x 143.64 um. Turning
       the macros so their pins face the band was set aside, because their M4 supply bars would then run
       parallel to the M5 straps and could no longer be reached from M5
       without straps laid over each bar.
     - bank global route (run bank-grt-1 shows the fault, bank-grt-2 and
       bank-grt-3 the steps of the fix)
   * - R16
     - The 40.5 um spine cannot carry the top's horizontal wiring. About
       3,400 wires cross it beside its middle against the 1,480 planned,
       because the top has 26,700 cells and about 6,100 repair buffers
       rather than 16,000 cells. Trial global routes overflowed by 469,000
       and more.
     - high
     - A spine of 85.32 um, which makes the die 467.424 x 376.920 um. A fence
       around the control units and holding M6 back in the spine were tried
       and made it worse.
     - top global route (runs top-3 to top-5, slice-place-3)
   * - R17
     - Hold repair stalls on paths from ``scan_in`` straight into the first
       flop of a chain. A port's minimum arrival counts from a reference
       register, and at FF with the derates it needs about 65 ps of delay,
       which three BUFx2 did not give; the bank's tree stage ended at the
       buffer limit (RSZ-0060).
     - medium
     - The HB delay cells, which the platform bars with every other xp
       cell, are freed for hold repair at both levels.
     - tree stage of the bank (bank-grt-4 fails, bank-route-1 passes with
       1,025 hold buffers and no hold miss)
   * - R18
     - The return merge of the four columns was written as one expression,
       which synthesis mapped to 448 OR4 gates in the middle of the spine.
       Both 512-bit bundles of each side then ran to the centre, and 1,728
       of the 3,482 nets crossing the spine's middle were the merge's. Global
       route of the top overflowed there by 5,064.
     - high
     - Each column is a module of its own, kept by the hierarchical
       synthesis, and the outer column of each side merges into the inner
       one, as the return merge section states. The nets crossing the
       spine's middle fell to 2,047 on the placed top.
     - top global route (slice-route-1 shows the fault, slice-route-2 the
       fix)
