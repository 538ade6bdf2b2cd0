=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and again after its encodings, register map and maintenance rules were
settled. Each fault found is a row below, with the fix now in the
specification and the run that shows it. R14 was found later, on the placed
bank, and is kept here under the same rules. R19 to R23 come from a review of
the redrawn clock structure and top grid. Their corrected figures are in the
specification, and the other fixes are still to be made.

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
   * - R19
     - The balance is set at SS alone. After ``clock_input_buffer`` the bank
       side is the trunk (three BUFx24 and 274 um of wire, 150 to 250 ps at
       SS and 67 to 75% of that at FF) and the bank's 228.6 ps (147.4 ps at
       FF). The top side is the BUFx12f chain (15.6 ps a stage at SS, 9.4 ps
       at FF) and the register tree. With the kit's LVT views on a stand-in
       of the trunk and chain, bank registers that match the top's mean at
       SS come 10 to 27 ps after it at FF if the register tree speeds up
       like the bank's (to 0.645), and up to 34 ps if it speeds up like a
       chain of cells (to 0.60). The FF target of 40 ps then leaves only 13
       to 30 ps for the SS offset in that direction, not the 25 ps allowed,
       and the broadcast's hold at the bank inputs loses the drift with
       nothing kept in hand.
     - medium
     - ``clock_balance.tcl`` measures the error at SS and at FF, with each
       corner's bank insertion from its own view, and trims the chain until
       the mean of the two errors is within 6 ps. The bank registers then
       sit about half the drift ahead of the top's mean at SS and behind it
       at FF. The SS offset target becomes 20 ps (R21).
     - open: clock arrival check at SS and FF on the routed levels of the
       new structure (clock-arrivals-1 measured the old one)
   * - R20
     - A request bit into a ``req_q`` flop at the late end of the north port
       group at FF. The group mean may sit 30 ps after the top's mean, its
       flops spread 31 ps past that mean (clock-arrivals-1, old tree), the
       late derate
       on the capture clock adds about 20 ps (5% of about 400 ps), and hold
       uncertainty and the flop's hold add 17 ps. The input path needs about
       100 ps at FF against the 40 ps that 140 um of M7 gives. The plan sets
       only the group mean against those 40 ps, and does not say at which
       corner the mean is taken.
     - medium
     - Every budget counts from the mean arrival of its own corner. The
       budget table gets a hold row for the north inputs: minimum input
       delay zero, about 60 ps of hold delay at FF on each of the 536
       request inputs, taken as about 100 ps of the 600 ps setup budget at
       SS. The sentence deriving the 30 ps group target from the 40 ps of
       wire is replaced by this row.
     - open: hold at FF on the north inputs in flat timing, and the count
       of hold buffers on them in the routed top
   * - R21
     - OCV on the clock paths after ``clock_input_buffer``, 5% a side at SS.
       The broadcast and the return lose 38 to 52 ps (trunk and bank
       insertion, 380 to 520 ps a side), the north ports 25 to 30 ps (the
       whole insertion on one side) and the ring stages 15 to 40 ps (the
       register tree below its root). The plan leaves the two bank
       crossings about 60 ps and takes a tenth of the insertion, which leaves
       8 to 22 ps, less than the 25 ps SS offset that the targets allow. The
       ring and the north ports keep far more than their OCV.
     - low
     - The derivation counts what each level already holds. Each level
       times its own side against the ideal mean, so flat timing adds only
       5% of the trunk (8 to 15 ps at SS), drops 5% of the common part
       (3 to 5 ps) and gets back one 30 ps setup uncertainty. A crossing
       that just meets both levels keeps at least 20 ps less the offset, so
       the SS offset target becomes 20 ps. For hold only 8 ps comes back, so
       the budget table gets minimum delays for the bank ports that keep
       40 ps of hold margin between the levels at FF (the FF target and 5%
       of the trunk, less that 8 ps).
     - open: flat timing across both levels at SS and FF on the new
       structure
   * - R22
     - Worst path on VSS, from the feed points to the pins of ``u_bank4``:
       spreading from a bump fed at one point (7.9 mV), the 88 um south
       strip without a bump (21 mV), V8 (0.3 mV), then 4.0 ohm of stack and
       2 to 10 ohm of M5 for the 2.2 mA that the check draws at the middle
       of each pin (12.5 mV in the stand-in). 39.2 mV against 9.45 mV. The
       first two terms alone are 29 mV on VSS, more than the whole 2.5%
       (15.75 mV), so the new split between the levels that the plan offered
       cannot work, and the full bump set alone reads 23.0 and 31.4 mV.
       The plan also said a 50 um grid gives 54 points a rail on the die
       (it gives 70 VSS and 72 VDD).
     - high
     - All three changes together. Each bump is fed over its footprint, the
       M9 straps of its rail within 20 x 20 um (about 1.1 mV of spreading).
       Every bump of the 50 um grid over the die is a feed point, which
       leaves at most 39 um of edge strip (4.1 mV on VSS, 3.1 mV on VDD). The bank's LEF
       gives each M5 strap one pin shape per 6 um between the M8 straps of
       its rail, so the check draws 0.19 mA beside each stack (about 1.5
       mV). About 7 mV on VSS and 6 mV on VDD, an estimate on the abstract
       SRAM model. The split option is struck and the count of bumps
       corrected in the specification.
     - open: IR check of the top with the three changes (slice-grid-1 shows
       the fault)
   * - R23
     - The stack landings are wide shapes, which need 0.072 um of spacing.
       An M6 row of stacks blocks about 11 tracks (0.70 um), so the 48 rows
       of a bank take about 530 of its 2,244 M6 tracks, not 470. On M7 a
       stack column blocks three to five tracks, about 130 to 190 a bank,
       not 42. About 67 of the 288 ring bits and 7 to 12% of the north
       wires start in a blocked track and must jog within 6 um of the
       edge. The spine loses the same quarter of its M6, and the
       plan's 3,400 wires at 46.5 tracks a micron fill 73 um, not the 85 um
       stated. The stack count of 21 x 24 is 504, not about 520.
     - low
     - Counts corrected in the specification: about 530 M6 and 130 to 190
       M7 tracks a bank, 79 um of the 85.32 um spine once the stacks are
       counted, and the 516 (VDD) and 527 (VSS) stacks a bank that
       slice-grid-1 counted under 24 or 25 M8 straps. Pins stay where they
       are, and the bits that start in a blocked track jog.
     - open: detailed route of the top with the new stacks (slice-grid-1 did
       not route)
   * - R24
     - Every port buffer of both levels is an HB3xp67 delay cell. The flow
       inserts port buffers with the smallest buffer it may use, and the
       DONT_USE list leaves the HB cells free for hold repair. A bank's
       broadcast input then takes 405 ps at SS (flat-timing-3), which looked
       like a hold cell, and the top's output buffers drive their port wires
       at up to 960 ps of slew (slice-route-3).
     - high
     - Port buffers are BUFx4f on both levels, named to the flow, and hold
       repair is kept off the top's output port buffers so that it cannot
       turn them into delay cells.
     - bank-route-3 (1,172 BUFx4f port buffers); open for the top until
       slice-route-4 is signed off
   * - R25
     - The RTL ties ``scan_out`` low, but in the netlists each chain ends on
       a data flop, twelve of them without a reset (the four top chains and
       chain 3 of every bank). After reset those ``scan_out`` ports stay
       unknown for the whole run, and top chain 2 follows request data.
     - medium
     - Each of the 36 ``scan_out`` ports passes its chain's end through an
       AND gate with ``scan_en``, added where the chains are stitched, so a
       port is low whenever ``scan_en`` is, as in the RTL.
     - four-state reset on the routed netlists (netlist-checks-1 shows the
       fault; open until slice-route-4's netlist is checked)
