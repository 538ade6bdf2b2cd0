# nukupuu-l3d

nukupuu-l3d is one data slice of a 32-slice, 4 MB L3 cache, in ASAP7 at 1.0 GHz. It holds 2,048 lines of 64 bytes in
eight hardened bank partitions of nine 256x64 SRAMs (72 macros). Every 64-bit word carries a (72,64) SEC-DED code,
the eight words of a line are column-interleaved, and known-bad data is stored with a poison check pattern. The top
steers one request a cycle, merges one returned line a cycle, keeps a 16-entry corrected-error history that retires
failing lines over a disable channel, scrubs in the background and runs an at-speed March C- MBIST on all 72 macros.
The ring segment of the interconnect passes through with two register stages. Full scan is four chains per bank and
four at the top.

The specification, the interface document (what is seen at the ports and registers), the integration notes and the
design review table are in doc/.

![The routed top](runs/l3d_slice_routed.png)

The routed top of slice-eco-6 (drawn from its GDS with the final bank merged, the M8 and M9 supply mesh left
out): the two rows of four banks, the spine between them, the north wires on M7 straight down over the two middle
banks of the north row, the ring pins on the west and east edges level with the spine, and the supply stacks down
to every M5 strap of the banks. The bank is 108 x 143.64 um and the slice 467.424 x 376.920 um. The final bank
alone (bank-eco-12) is in runs/l3d_bank_routed.png, and the placed cells of both levels in
runs/l3d_bank_placed.png (bank-route-5) and runs/l3d_slice_placed.png (slice-route-6).

## Status

The design is **not signed off**. RTL freeze is declared (nukupuu-l3d specification, RTL freeze).

Release 1.0 is the run release-3 (runs/release-3.rst): `make signoff RELEASE=1` from a clean clone of commit
d3d7f00, in one work session, which built both levels from the RTL through routing and their ECO stages to GDS, ran
the command twice on each level and then the project's checks (tag v1.0 on the commit that records it). The routed
bank goes through an ECO stage in two rounds (flow/eco.tcl, runs/bank-eco.rst), whose product is bank-eco-12, and
the top, routed with its north wires on M7 (runs/slice-route-6.rst), through its own ECO stage (slice-eco-6,
runs/slice-eco.rst), which takes a delay cell out of each ring input that missed setup. release-3 rebuilt both to
the last digit of those runs' figures, so the table below names the runs in which each figure was first measured
together with release-3's. Its verdicts:

- `l3d_bank`: SIGNOFF OPEN in the recorded run bank-signoff-15, 26 checks passed (the record item not applicable,
  since the run writes the figures); SIGNOFF FAIL under the release bars in bank-release-4, 27 passed. Setup
  +33.9 ps in func and +11.4 ps in capture at SS, hold +5.9 ps at FF, no slew miss, LVS clean. Open: routing, one
  router violation (M4 spacing of `g_macro[6]` `wdata[4]` to its own SRAM's obstruction, 0.069 um where 0.072 um
  is asked), which four attempts left in place (the fourth, bank-eco-14, moved it to another net).
- `l3d_slice`: SIGNOFF OPEN in the recorded run slice-signoff-10, 25 checks passed; SIGNOFF FAIL under the release
  bars in slice-release-4, 26 passed. Slack (setup +13.0 ps at SS, hold +11.6 ps at FF), LVS, DRC, routing, IR
  drop and the record item pass. Open: electrical (60 slew misses at SS, all at the spine end of a north input's
  146 um M7 wire, which no repeater can break since no rows lie over the north banks), clocks (clock slew 65.4 ps
  at TT on three sinks of one leaf, against 60) and levels (the bank is OPEN).
- The project's checks on the release databases: floorplan and scan, the four-state reset and MBIST (10,501
  cycles) on the RTL and the netlists, scan shift through all 36 chains, SRAM-pin slack (35.6 ps against 25 ps, an
  estimate) and SLVT share pass; flat timing (setup -8.1 ps at SS into `u_return`; hold passes, +3.3 ps at FF) and
  clock arrivals (6 of 214 figures, the bank registers 44.1 ps ahead of the top's mean at SS) fail.

Since release 1.0, the top's ECO stage moves each register that lies more than 25 um from its clock leaf buffer to
a nearer leaf under the same parent net (runs/slice-eco.rst, slice-eco-7). Run from release-3's routed top, it
closed the top's clock item: the worst clock slew at TT is 41.0 ps against 60 (65.4 ps before), with setup
+13.4 ps and hold +12.6 ps, and its sign-off run (not recorded) leaves electrical and levels open as before. Flat
timing (-7.6 ps setup in func, -8.3 ps in capture) and clock arrivals (6 of 214) still fail. slice-eco-7 is the
top that `make signoff` now builds, but no release run has built it yet.

The disabled list has since been mended: a FILL behind a disable handshake that found the list full was stored
poisoned and counted, although the line never reached the list (the testbench's list_full run shows it at 8 and 4
lanes). The mend changes the top's RTL, so release-4 (runs/release-4.rst) lays out both levels with it. The bank's
stages read none of the changed files and rebuilt bank-eco-12. When this was written the top of release-4 had passed
its ECO stage with no router violation, and its sign-off and the project's checks on it were running.

Two earlier release runs are recorded: release-1 (runs/release-1.rst, commit cc5d60e, tag v1.0 until release-3),
which came before both ECO stages and the top's second routing (setup -62.0 ps at the top, five router violations
and an LVS short in the bank), and release-2 (runs/release-2.rst, commit 3829bda), which built the same databases
as release-3 over two work sessions but whose top verdicts were never read.

signoff/pending lists each known miss with its figure. runs/README.rst lists every run; figures that rest on the
typical-only SRAM timing view or the abstract SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, request port to return port | at most 8 cycles | 7 | bench workload (RTL), slice-signoff-8 and 10 |
| Returned lines per 1,000 cycles over 1,000 back-to-back READs | 1,000 | 1,000 | bench workload (RTL), slice-signoff-8 and 10 |
| MBIST, all 72 macros in parallel | under 12,000 cycles | 10,501 on the RTL and on the routed netlists | bench mbist, gatesim (bank-eco-12), `make mbist-netlist` (slice-eco-6 with eight bank-eco-12 netlists, zero delay) |
| MBIST reports per macro | the failing macro alone | each of three planted cells found alone, with its first address | bench mbist_fault on the RTL and on the same netlists (slice-eco-6, bank-eco-12) |
| Bench mutants | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 (survivor: the reset of `read_q` in `l3d_steer`) | bank-signoff-12 to 15, slice-signoff-8 and 10 |
| Bench coverage of lines and branches | 90% | bank 100% of 95 lines and 36 branches; slice 100% of 724 lines and 257 branches (one exclusion of 2 points) | bank-signoff-12 to 15, slice-signoff-8 and 10 |
| Bank setup slack at SS, extracted | not negative | +33.9 ps in func and mbist, +11.4 ps in capture, none missed (paths into the SRAMs are estimates on the typical-only SRAM view) | bank-signoff-12 to 15 (bank-eco-12) |
| Bank hold slack at FF | not negative | +5.9 ps, none missed (+27.3 ps at SS) | bank-signoff-12 to 15 (bank-eco-12) |
| Top setup slack at SS | not negative | +13.0 ps, none missed; flat -8.1 ps in func and mbist, -8.2 ps in capture (into `u_return`) | slice-signoff-8 and 10, `make flat-timing` (slice-eco-6, bank-eco-12; release-3) |
| Top hold slack at FF | not negative | +11.6 ps, none missed (+20.2 ps at SS); flat +3.3 ps at FF, none missed | slice-signoff-8 and 10, `make flat-timing` (slice-eco-6, bank-eco-12; release-3) |
| SRAM-pin setup slack, paths into the SRAM inputs and from `rd_out` into `rd_q`, in func and capture at SS | at least 25 ps | bank alone: 35.6 ps at `g_macro[2]` `wd_in[43]`, 528.1 ps from `rd_out`, in both modes; flat (inputs only, func): 40.7 ps on slice-eco-6; an estimate on the typical-only SRAM view | `make sram-pins` (bank-eco-12 in release-4; slice-eco-6) |
| Bank scan chains | 4, at most 1,500 flops | 4 of 567, the shift simulation passes on the final netlist | `make scan-netlist` (bank-eco-12) |
| Top scan chains | 4, at most 1,500 flops | 4 of 1,083 to 1,084; the shift simulation passes through all 36 chains of the top's netlist with eight final bank netlists, 22,479 flops | `make scan-netlist` (slice-eco-6, bank-eco-12) |
| SLVT share | at most 25% of cells | bank 12.6% (2,148 of 17,019); top 21.5% (9,099 of 42,229) | `make slvt-share` (bank-eco-12, slice-eco-6) |
| Bank utilisation of the placeable rows | 54% at the start | 53.7% with tree and hold buffers (48.1% placed) | bank-route-1 |
| Bank routing | no overflow, no violations | 1 router violation (M4 spacing of `g_macro[6]` `wdata[4]` to its SRAM, 0.069 um for 0.072); LVS clean; the ECO's incremental global route reports no overflow figure | bank-signoff-12 to 15 (bank-eco-12) |
| Top routing | no overflow | no overflow (slice-route-6), no router violation after five passes and after the ECO's four, LVS clean | slice-route-6, slice-eco-6, slice-signoff-8 and 10 |
| Top DRC | no rule beyond a stock block's | none beyond a stock block's in the 358 of 1,786 windows that the deck ran | slice-signoff-8 and 10 |
| Static IR drop at 3.5 mW per SRAM | 1.0% bank, 1.5% top | bank 0.37%; top 0.82% VDD, 0.74% VSS, fed at points on M9 under the bumps (720 for VDD, 693 for VSS, written by `scripts/feed_points.py`) | bank-signoff-12 to 15, slice-signoff-8 and 10 |
| Top clocks | 60 ps clock slew, 50 ps port skew | release-3: 65.4 ps at TT on three sinks of one leaf (missed), port skew 31.6 ps; slice-eco-7: 41.0 ps (met), port skew 31.5 ps | slice-signoff-8 and 10; slice-eco-7's sign-off run |
| Power | none set | bank 59.04 mW; top 497.2 mW with its eight banks, SRAMs at 3.5 mW each (an estimate) | bank-signoff-12 to 15, slice-signoff-8 and 10 |
| Cells per bank | about 22,000 (estimate) | 12,856 at synthesis, 17,019 routed without taps, fill and decap | bank-eco-12 |
| Cells at the top | about 16,000 (estimate) | 26,865 at synthesis, 42,229 routed without taps, fill and decap | slice-eco-6 |
| Bank outline, die | set at RTL freeze | 108 x 143.64 um; 467.424 x 376.920 um (176,181 um2) | release-1 |

`DECODE_LANES` is 8, the largest setting, which comes nearest the estimate of 22,000 cells a bank. At 4 lanes all
eight runs of `make lanes4` pass.

## Tools

The project needs the installed tools of this machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog 13,
KLayout, OpenSTA (`sta`), Python 3 with pytest, and Rumur for `make model`. `.ci/run` installs the Debian packages it
uses.

## Building and testing

`build/` holds every result. Make it a link to a folder outside the checkout (for example under /var/cache) before
a long run.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model tests, the bench, mutants and coverage through `signoff`, the bank flow through placement, the floorplan and scan check, the scan shift, SLVT and four-state reset checks, and `signoff run --early` on both levels |
| `make signoff` | Both levels from a clean checkout through routing and the ECO stage to GDS, `signoff run` on each, then the project's checks on the routed databases: floorplan, reset, MBIST, four-state reset and scan shift through all 36 chains on the routed netlists, flat timing, SRAM-pin slack, scan enable timing, SLVT share and clock arrivals. The top is placed against views of the placed bank while the bank routes, reads the routed bank's views from its clock tree on, and the final bank's views in its ECO stage, whose GDS holds the final bank's; the bank's ECO and sign-off run beside the top's clock tree and routing, and the checks beside the top's sign-off. A verdict other than PASS or a failed check does not stop the later phases, and make fails at the end if any phase failed. `make signoff RELEASE=1` runs the command twice on each level, side by side: with `--record`, which writes the level's figures to runs/signoff.csv, and with the release bars (`--release`) into build/signoff-release/, since the command takes the two flags only in separate runs. It runs outside CI |
| `make model` | The code proofs and the two Murphi models (outside CI, about 2 minutes) |
| `make bank-place`, `make bank-route`, `make bank` | The bank partition through placement, to its routed GDS, or through the two rounds of the ECO stage to its final GDS |
| `make slice-place`, `make slice-route`, `make slice` | The top through placement, to its routed GDS (from the routed bank's views), or through its ECO stage against the final bank's views to its final GDS with the final bank merged (the top's product) |
| `make flat-timing`, `make sram-pins`, `make scan-enable`, `make slvt-share`, `make scan-slice`, `make reset-check` | One of the project's own checks, each first run on a bad input that it must reject |
| `make netlist-checks` | MBIST (`make mbist-netlist`), the four-state reset (`make reset-netlist`) and the scan shift (`make scan-netlist`) on the routed netlists, rules in flow/netlist_checks.mk, each first run on a bad input that it must reject |
| `make lanes4` | The bench at 4 decode lanes, from a copy of the RTL |
| `make pictures` | The layout pictures in runs/ |
| `make views` | The hand-off views of both levels from the routed databases into build/views/: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the ring pin order and the clock insertion (nukupuu-l3d integration notes, Views) |

Stages are redone when the content of their inputs changes: each depends on a checksum stamp under build/stamps.
