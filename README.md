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

The routed top of release-6 (drawn from its GDS with the final bank merged, the M8 and M9 supply mesh left
out): the two rows of four banks, the spine between them, the north wires on M7 straight down over the two middle
banks of the north row, the ring pins on the west and east edges level with the spine, and the supply stacks down
to every M5 strap of the banks. The bank is 108 x 143.64 um and the slice 467.424 x 376.920 um. The final bank
alone (bank-eco-12, rebuilt in release-6) is in runs/l3d_bank_routed.png, and the placed cells of both levels in
runs/l3d_bank_placed.png and runs/l3d_slice_placed.png (release-5, whose placement release-6 keeps).

## Status

The design is **not signed off**. RTL freeze is declared (nukupuu-l3d specification, RTL freeze).

The current layout is release-6 (runs/release-6.rst): release-5's routed databases of both levels, the bank
through its two ECO rounds and the top through its two (runs/slice-eco.rst). Each level's recorded sign-off run
came first, then its release run, which judges the figures just recorded. `make signoff` from a clean clone
(runs/rebuild-1.rst) rebuilt both levels to the same figures: bank-signoff-20 and 21 OPEN on routing,
slice-signoff-14 OPEN on electrical and levels, all three passing record, with flat timing and clock arrivals
failing as listed below.

- `l3d_bank`: bank-signoff-19 (recorded) SIGNOFF OPEN, 26 checks passed; bank-release-8 SIGNOFF FAIL under the
  release bars, 27 passed. Setup +33.9 ps in func and +11.4 ps in capture at SS, hold +5.9 ps at FF, no slew miss,
  LVS clean. Open: one router violation (M4 spacing of `g_macro[6]` `wdata[4]` to its own SRAM's obstruction,
  0.069 um where 0.072 um is asked).
- `l3d_slice`: slice-signoff-13 (recorded) SIGNOFF OPEN, 26 checks passed; slice-release-7 SIGNOFF FAIL under the release bars, 27 passed, on the same two open items; record passes. Setup +9.8 ps
  at SS in func, mbist and capture, hold +10.1 ps at FF and +13.0 ps at SS, clock slew 35.0 ps at TT, port skew
  27.3 ps at SS; routing, LVS, DRC, IR drop and power pass. Open: electrical, 31 slew misses at SS on 16 north
  input ports and the first cells behind the north inputs, whose M7 wires cross the north banks where no repeater
  can stand (worst 0.389 ns), none at TT or FF; and levels, since the bank is OPEN.
- The project's checks on these databases: floorplan and scan, the four-state reset and MBIST (10,501 cycles) on
  the RTL and the netlists, scan shift through all 36 chains, SRAM-pin slack (35.6 ps into the SRAMs and 528.1 ps
  from `rd_out` in the bank, 40.7 and 534.0 ps flat, estimates), scan enable timing and SLVT share pass. Flat
  timing misses setup by 4.5 ps at SS in capture on one path (`u_mbist/bist_mode` into `u_bank7/data_q[13]`), and
  meets func and mbist (+4.4 ps) and hold (+3.3 ps at FF). Clock arrivals miss 6 of 214 figures: the bank
  registers run 44.1 ps ahead of the top's mean at SS, the eight bank pins spread over 15.7 ps at SS and 14.8 ps at
  FF, and the Liberty views and flat timing differ by up to 19.6 ps.

Release 1.0 is release-3 (runs/release-3.rst, tag v1.0). Every release run is recorded in runs/.

signoff/pending lists each known miss with its figure. runs/README.rst lists every run; figures that rest on the
typical-only SRAM timing view or the abstract SRAM model are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Read latency, request port to return port | at most 8 cycles | 7 | bench workload (RTL), slice-signoff-13 |
| Returned lines per 1,000 cycles over 1,000 back-to-back READs | 1,000 | 1,000 | bench workload (RTL), slice-signoff-13 |
| MBIST, all 72 macros in parallel | under 12,000 cycles | 10,501 on the RTL and on the routed netlists | bench mbist, gatesim (bank-eco-12), `make mbist-netlist` (release-6, the top with eight final bank netlists, zero delay) |
| MBIST reports per macro | the failing macro alone | each of three planted cells found alone, with its first address | bench mbist_fault on the RTL and on the same netlists (release-6) |
| Bench mutants | 26 of 30, and 14 of 20 in control logic | bank 30 of 30 and 20 of 20; slice 30 of 30 and 19 of 20 (survivor: the reset of `read_q` in `l3d_steer`) | bank-signoff-19, slice-signoff-13 |
| Bench coverage of lines and branches | 90% | bank 100%; slice 100% (one exclusion of 2 points) | bank-signoff-19, slice-signoff-13 |
| Bank setup slack at SS, extracted | not negative | +33.9 ps in func and mbist, +11.4 ps in capture, none missed (paths into the SRAMs are estimates on the typical-only SRAM view) | bank-signoff-12 to 17 (bank-eco-12) |
| Bank hold slack at FF | not negative | +5.9 ps, none missed (+27.3 ps at SS) | bank-signoff-12 to 17 (bank-eco-12) |
| Top setup slack at SS | not negative | +9.8 ps in func, mbist and capture, none missed; flat +4.4 ps in func and mbist, -4.5 ps in capture on one path into `u_bank7` (missed) | slice-signoff-13, `make flat-timing` (release-6) |
| Top hold slack at FF | not negative | +10.1 ps, none missed (+13.0 ps at SS); flat +3.3 ps at FF, none missed | slice-signoff-13, `make flat-timing` (release-6) |
| SRAM-pin setup slack, paths into the SRAM inputs and from `rd_out` into `rd_q`, in func and capture at SS | at least 25 ps | bank alone 35.6 ps at `g_macro[2]` `wd_in[43]` and 528.1 ps from `rd_out`; flat 40.7 and 534.0 ps; an estimate on the typical-only SRAM view | `make sram-pins` (release-6) |
| Scan enable in shift, every SE pin | setup and hold slack not negative | 22,536 SE pins timed flat; settle 732.4 ps before a clk edge at SS, hold 430.8 ps after it; SE setup slack 4,575.3 ps, hold 178.4 ps | `make scan-enable` (release-6) |
| Bank scan chains | 4, at most 1,500 flops | 4 of 567, the shift simulation passes on the final netlist | `make scan-netlist` (release-6) |
| Top scan chains | 4, at most 1,500 flops | 4 of 1,086 to 1,087; the shift simulation passes through all 36 chains of the top's netlist with eight final bank netlists, 22,489 flops | `make scan-netlist` (release-6) |
| SLVT share | at most 25% of cells | bank 12.6% (2,148 of 17,019); top 20.1% (9,463 of 47,024) | `make slvt-share` (release-6) |
| Bank utilisation of the placeable rows | 54% at the start | 53.7% with tree and hold buffers (48.1% placed) | bank-route-1 |
| Bank routing | no overflow, no violations | 1 router violation (M4 spacing of `g_macro[6]` `wdata[4]` to its SRAM, 0.069 um for 0.072); LVS clean; the ECO's incremental global route reports no overflow figure | bank-signoff-12 to 17 (bank-eco-12) |
| Top routing | no overflow | no router violation after five optimization passes and after both ECO rounds, LVS clean | release-6, slice-signoff-13 |
| Top DRC | no rule beyond a stock block's | none beyond a stock block's in the 358 of 1,786 windows that the deck ran | slice-signoff-13 |
| Static IR drop at 3.5 mW per SRAM | 1.0% bank, 1.5% top | bank 0.37%; top 0.80% VDD, 0.70% VSS, fed at points on M9 under the bumps (720 for VDD, 693 for VSS, written by `scripts/feed_points.py`) | bank-signoff-19, slice-signoff-13 |
| Top clocks | 60 ps clock slew, 50 ps port skew | 35.0 ps clock slew at TT, port skew 27.3 ps at SS and 26.2 ps at FF | slice-signoff-13 |
| Power | none set | bank 59.04 mW; top 498.4 mW with its eight banks, SRAMs at 3.5 mW each (an estimate) | bank-signoff-19, slice-signoff-13 |
| Cells per bank | about 22,000 (estimate) | 12,856 at synthesis, 17,019 routed without taps, fill and decap | bank-eco-12, release-6 |
| Cells at the top | about 16,000 (estimate) | 27,698 at synthesis, 47,024 routed without taps, fill and decap | release-6 |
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
| `make signoff` | Both levels from a clean checkout through routing and the ECO stages to GDS, `signoff run` on each, then the project's checks on the routed databases: floorplan, reset, MBIST, four-state reset and scan shift through all 36 chains on the routed netlists, flat timing, SRAM-pin slack, scan enable timing, SLVT share and clock arrivals. The top is placed against views of the placed bank while the bank routes, reads the routed bank's views from its clock tree on, and the final bank's views in its two ECO rounds, whose GDS holds the final bank's. The bank's ECO and sign-off run beside the top's clock tree and routing, and the top's sign-off and the checks start when the top is done. A verdict other than PASS or a failed check does not stop the other runs, and make fails at the end if any failed. `make signoff RELEASE=1` runs the command twice on each level: with `--record`, which writes the level's figures to runs/signoff.csv, then with the release bars (`--release`) into build/signoff-release/, so that the release run judges the figures just recorded. It runs outside CI |
| `make model` | The code proofs and the two Murphi models (outside CI, about 2 minutes) |
| `make bank-place`, `make bank-route`, `make bank` | The bank partition through placement, to its routed GDS, or through the two rounds of the ECO stage to its final GDS |
| `make slice-place`, `make slice-route`, `make slice` | The top through placement, to its routed GDS (from the routed bank's views), or through the two rounds of its ECO stage against the final bank's views to its final GDS with the final bank merged (the top's product) |
| `make flat-timing`, `make sram-pins`, `make scan-enable`, `make slvt-share`, `make scan-slice`, `make reset-check` | One of the project's own checks, each first run on a bad input that it must reject |
| `make netlist-checks` | MBIST (`make mbist-netlist`), the four-state reset (`make reset-netlist`) and the scan shift (`make scan-netlist`) on the routed netlists, rules in flow/netlist_checks.mk, each first run on a bad input that it must reject |
| `make lanes4` | The bench at 4 decode lanes, from a copy of the RTL |
| `make pictures` | The layout pictures in runs/ |
| `make views` | The hand-off views of both levels from the routed databases into build/views/: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the ring pin order and the clock insertion (nukupuu-l3d integration notes, Views) |

Stages are redone when the content of their inputs changes: each depends on a checksum stamp under build/stamps.
