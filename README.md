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

![The routed bank partition](runs/l3d_bank_routed.png)

The routed bank partition (run bank-route-3, drawn from its GDS): the logic band along the port edge, the nine
SRAMs in two rows above it with routing gaps between the rows, the lower row's empty slot beside the west channel,
and the SRAM nets coming down on M5 over the macros and in the channels. The bank is 108 x 143.64 um. Its placed
cells are in runs/l3d_bank_placed.png, and runs/l3d_slice_placed.png is the placed top of slice-route-2, with its
logic gathered in the middle of the 85.32 um spine and the ring stages at its two ends.

![The routed top](runs/l3d_slice_routed.png)

The routed top (run slice-route-4, drawn from its GDS with the routed bank merged, the M8 and M9 supply mesh left
out): the two rows of four banks, the spine between them, the north wires on M7 over the two middle banks of the
north row, the ring pins on the west and east edges level with the spine, and the supply stacks down to every M5
strap of the banks.

## Status

The design is **not signed off**. RTL freeze is declared (nukupuu-l3d specification, RTL freeze).

The bank partition was last built from a clean checkout (bank-route-5, commit 9149d12), with the flow's scan
inputs timed as sign-off times them. Its full `signoff run` (bank-signoff-7, recorded in runs/signoff.csv) is OPEN:
23 checks pass, gatesim, drc, grid, IR drop, equivalence, crossings and mutants among them; routing (5 router
violations at SRAM pins between the macro rows), LVS (one short of an SRAM write enable to VDD), slack (setup
-14.9 ps at SS on two SRAM write-data pins behind the encoder, an estimate on the typical-only SRAM view; hold
passes at +1.3 ps) and electrical (77 slew misses at SS, on the scan enables of `data_q` and `buffer_data`) are
open with their figures in signoff/pending. The SRAM-pin slack check was last run on bank-route-4 (-7.7 ps
against 25 ps, an estimate). The top has not yet been routed against this bank; the top figures below are from
slice-route-4, against bank-route-3.

The top was built again on a changed flow (slice-route-4): a matched clock trunk to the bank pins and a register
tree balanced on the bank's measured insertion, trimmed again on global route (slice-clock-1); M8 and M9 straps of
2.0 um at 6.0 um and via stacks of seven cuts a level (slice-grid-1); ring pins level with the spine (slice-place-4);
plain port buffers; and `scan_out` gated by `scan_en`. Global route left no overflow and the detailed router no
violation after four passes, and the top's routing and LVS checks pass for the first time. Its sign-off checks, run
alone before the full run, leave slack (setup -120.9 ps at SS, hold -26.2 ps at FF), electrical (252 slew misses)
and IR drop (2.87% VSS, 4.02% VDD against 1.5%, fed at every bump over the die as a pad) open; the full recorded run
(slice-signoff-3, 70 min on twelve jobs) passes 23 checks, DRC among them (no rule beyond a stock block's in the
358 windows drawn), and fails clocks (98.3 ps of clock slew at TT on one leaf net whose sinks span 161 um). With the bank's supply pins split every
6 um, a change not yet in the flow, the drop is 0.99% and 1.06% (slice-ir-2). The clock arrival check fails 7 of
214 figures (10 on slice-route-3): the bank registers come 36.6 ps before the top's mean at SS (164.7 ps before),
and the routed trunk spreads the bank pins over 53 ps. Flat timing (in slice-route-4) reads setup -432.4 ps at SS
on the broadcast into `u_bank4`, where the bank's own hold cell at its input meets 1.36 ns of slew, and hold
-30.6 ps at FF. MBIST passed on the routed top with the routed banks of bank-route-2 in 10,501 cycles
(netlist-checks-1), and the four-state reset passes on slice-route-4's netlists.

signoff/pending lists each known miss with its figure. The figures below come from the runs named, which
runs/README.rst lists; figures that rest on the typical-only SRAM timing view or the abstract SRAM model are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, request port to return port | at most 8 cycles | 7 | bench workload (RTL) |
| Returned lines per 1,000 cycles over 1,000 back-to-back READs | 1,000 | 1,000 | bench workload (RTL) |
| MBIST, all 72 macros in parallel | under 12,000 cycles | 10,501 on the RTL and on the routed netlists | bench mbist (RTL), gatesim (routed bank), `scripts/mbist_netlist.sh` (routed top with routed banks, netlist-checks-1) |
| MBIST reports per macro | the failing macro alone | each of three planted cells found alone, with its first address | bench mbist_fault (RTL and the same netlists, netlist-checks-1) |
| Bench mutants | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20 (28 of 30 by the slice bench alone, which binds at a release); slice 30 of 30 and 19 of 20 (survivor: the reset of `read_q` in `l3d_steer`) | bank-signoff-3; slice-route-3 sign-off |
| Bench coverage of lines and branches | 90% | 100% of 724 lines, 100% of 257 branches (one exclusion of 2 points) | signoff coverage on the frozen RTL |
| Bank setup slack at SS, extracted | not negative | -14.9 ps (func, mbist and capture, `flip_q` to an SRAM write-data pin), 2 endpoints, an estimate on the typical-only SRAM view | bank-signoff-7 (bank-route-5) |
| Bank hold slack at FF | not negative | +1.3 ps, none missed | bank-signoff-7 (bank-route-5) |
| Top setup slack at SS | not negative | -120.9 ps (`u_steer` to a `u_config` clock gate), 633 endpoints; flat -432.4 ps (the broadcast into `u_bank4`) | slice-route-4 |
| Top hold slack at FF | not negative | -26.2 ps (`u_bank2` to `u_return`), 243 endpoints; -34.1 ps at SS; flat -30.6 ps | slice-route-4 |
| SRAM-pin setup slack in func at SS | at least 25 ps | +8.2 ps in the routed bank (bank-route-3; +77.3 ps in bank-route-2), an estimate on the typical-only SRAM view | `scripts/sram_pin_slack.tcl` |
| Bank scan chains | 4, at most 1,500 flops | 4 of 567, shift simulation passes on the routed netlist | `make scan-bank` on bank-route-1 |
| Top scan chains | 4, at most 1,500 flops | 4 of 1,083 to 1,084; the shift simulation passes through all 36 chains of the routed netlists | `scripts/scan_shift.py` on slice-route-3 and bank-route-2 |
| SLVT share | at most 25% of cells | bank 12.4% routed (bank-route-3); top 20.6% routed (slice-route-3) | `scripts/slvt_share.py` |
| Bank utilisation of the placeable rows | 54% at the start | 53.7% with tree and hold buffers (48.1% placed) | bank-route-1 |
| Bank routing | no overflow, no violations | 211 overflow in the final congestion report; 5 router violations, one LVS short | bank-route-5, bank-signoff-7 |
| Top routing | no overflow | no overflow, no router violation after four passes, LVS clean | slice-route-4 |
| Top DRC | no rule beyond a stock block's | none beyond a stock block's in the 358 of 1,786 windows that the deck ran (slice-route-3 broke four, two of them at the old via stacks) | slice-signoff-3 |
| Static IR drop at 3.5 mW per SRAM | 1.0% bank, 1.5% top | bank 0.41% VDD, 0.35% VSS; top 4.02% VDD, 2.87% VSS fed at every bump over the die as a 20 um pad; 1.06% and 0.99% with the bank's supply pins split every 6 um, not yet in the flow | bank-signoff-5, slice-route-4, slice-ir-2 |
| Cells per bank | about 22,000 (estimate) | 12,865 at synthesis (bank-route-1), 17,345 routed with taps (bank-route-2) | bank-route-1, bank-route-2 |
| Cells at the top | about 16,000 (estimate) | 26,873 at synthesis, 39,798 after the tree and hold repair, besides 2,790 taps | slice-route-3 |
| Bank outline, die | set at RTL freeze | 108 x 143.64 um; 467.424 x 376.920 um (176,181 um2) | bank-route-1, slice-route-3 |

`DECODE_LANES` is 8, the largest setting, which comes nearest the estimate of 22,000 cells a bank. At 4 lanes all
seven runs of `make lanes4` pass.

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
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then the project's checks on the routed databases: floorplan, reset, MBIST, four-state reset and scan shift through all 36 chains on the routed netlists, flat timing, SRAM-pin slack, SLVT share and clock arrivals. The top is placed against views of the placed bank while the bank routes, and reads the routed bank's views from its clock tree on; the bank's sign-off runs beside the top's routing, and the checks beside the top's sign-off. A verdict other than PASS or a failed check does not stop the later phases, and make fails at the end if any phase failed. `make signoff RELEASE=1` runs the command twice on each level, side by side: with `--record`, which writes the level's figures to runs/signoff.csv, and with the release bars (`--release`) into build/signoff-release/, since the command takes the two flags only in separate runs. It runs outside CI |
| `make model` | The code proofs and the two Murphi models (outside CI, about 2 minutes) |
| `make bank-place`, `make bank` | The bank partition through placement, or to GDS |
| `make slice-place`, `make slice` | The top through placement, or to GDS, from the bank's views |
| `make slice-eco` | The ECO stage on the routed top (flow/slice/eco.tcl) into the flow variant `eco`; not the top's product, since its first run ended worse than the routed top at global route (runs/slice-eco-1.rst) |
| `make flat-timing`, `make sram-pins`, `make slvt-share`, `make scan-slice`, `make reset-check` | One of the project's own checks, each first run on a bad input that it must reject |
| `make netlist-checks` | MBIST (`make mbist-netlist`), the four-state reset (`make reset-netlist`) and the scan shift (`make scan-netlist`) on the routed netlists, rules in flow/netlist_checks.mk, each first run on a bad input that it must reject |
| `make lanes4` | The bench at 4 decode lanes, from a copy of the RTL |
| `make pictures` | The layout pictures in runs/ |
| `make views` | The hand-off views of both levels from the routed databases into build/views/: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the ring pin order and the clock insertion (nukupuu-l3d integration notes, Views) |

Stages are redone when the content of their inputs changes: each depends on a checksum stamp under build/stamps.
