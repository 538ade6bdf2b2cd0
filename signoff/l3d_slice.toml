include = "signoff/l3d_slice.limits.toml"
design = "designs/l3d_slice.json"
# The top holds eight banks of about 17,000 cells and 72 SRAMs, so every tool gets four times its time-out.
patience = 4

[files]
synth = "build/l3d_slice/results/asap7/l3d_slice/base/1_2_yosys.v"
odb = "build/l3d_slice/results/asap7/l3d_slice/base/6_final.odb"
gds = "build/l3d_slice/results/asap7/l3d_slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/l3d_slice.sdc", "flow/constraints/l3d_slice_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/l3d_slice.sdc", "flow/constraints/l3d_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l3d_slice.sdc", "flow/constraints/l3d_slice_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/l3d_slice.sdc", "flow/constraints/l3d_slice_scan.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The bank's views come from its routed database (make signoff-slice).
[[macro]]
name = "l3d_bank"
lef = "build/l3d_bank/results/asap7/l3d_bank/base/l3d_bank.lef"
gds = "build/l3d_bank/results/asap7/l3d_bank/base/6_final.gds"
lib = { slow = "build/l3d_bank/results/asap7/l3d_bank/base/l3d_bank_slow.lib", typical = "build/l3d_bank/results/asap7/l3d_bank/base/l3d_bank_typical.lib", fast = "build/l3d_bank/results/asap7/l3d_bank/base/l3d_bank_fast.lib" }

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n comes from outside, asynchronous to clk, and enters only through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the synchroniser's flops sit in a scan chain, so rst_n is held static by the tester"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "l3d_config"
text = ["end else if (counter_q[i] != '1) begin"]
reason = "the hold arm of the 32-bit saturating statistics counters needs 2^32 - 1 counted events first, over four seconds of traffic at 1 GHz, and the counters cannot be preset"

# POWER
# Each rail is fed at points on M9 under the chip's bumps (nukupuu-l3d specification, Power grid and IR
# drop). The points below are generated: written by scripts/feed_points.py, which says how they are
# placed.
[power]
sources.VDD = [
  ["M9", 35.66, 63.46], ["M9", 83.66, 63.46], ["M9", 131.66, 63.46], ["M9", 185.66, 63.46], ["M9", 233.66, 63.46], ["M9", 281.66, 63.46], ["M9", 335.66, 63.46], ["M9", 383.66, 63.46], ["M9", 431.66, 63.46],
  ["M9", 35.66, 113.46], ["M9", 83.66, 113.46], ["M9", 131.66, 113.46], ["M9", 185.66, 113.46], ["M9", 233.66, 113.46], ["M9", 281.66, 113.46], ["M9", 335.66, 113.46], ["M9", 383.66, 113.46], ["M9", 431.66, 113.46],
  ["M9", 35.66, 163.46], ["M9", 83.66, 163.46], ["M9", 131.66, 163.46], ["M9", 185.66, 163.46], ["M9", 233.66, 163.46], ["M9", 281.66, 163.46], ["M9", 335.66, 163.46], ["M9", 383.66, 163.46], ["M9", 431.66, 163.46],
  ["M9", 35.66, 213.46], ["M9", 83.66, 213.46], ["M9", 131.66, 213.46], ["M9", 185.66, 213.46], ["M9", 233.66, 213.46], ["M9", 281.66, 213.46], ["M9", 335.66, 213.46], ["M9", 383.66, 213.46], ["M9", 431.66, 213.46],
  ["M9", 35.66, 263.46], ["M9", 83.66, 263.46], ["M9", 131.66, 263.46], ["M9", 185.66, 263.46], ["M9", 233.66, 263.46], ["M9", 281.66, 263.46], ["M9", 335.66, 263.46], ["M9", 383.66, 263.46], ["M9", 431.66, 263.46],
  ["M9", 35.66, 313.46], ["M9", 83.66, 313.46], ["M9", 131.66, 313.46], ["M9", 185.66, 313.46], ["M9", 233.66, 313.46], ["M9", 281.66, 313.46], ["M9", 335.66, 313.46], ["M9", 383.66, 313.46], ["M9", 431.66, 313.46],
]
sources.VSS = [
  ["M9", 56.66, 88.46], ["M9", 110.66, 88.46], ["M9", 158.66, 88.46], ["M9", 206.66, 88.46], ["M9", 260.66, 88.46], ["M9", 308.66, 88.46], ["M9", 356.66, 88.46], ["M9", 410.66, 88.46], ["M9", 458.66, 88.46],
  ["M9", 56.66, 138.46], ["M9", 110.66, 138.46], ["M9", 158.66, 138.46], ["M9", 206.66, 138.46], ["M9", 260.66, 138.46], ["M9", 308.66, 138.46], ["M9", 356.66, 138.46], ["M9", 410.66, 138.46], ["M9", 458.66, 138.46],
  ["M9", 56.66, 188.46], ["M9", 110.66, 188.46], ["M9", 158.66, 188.46], ["M9", 206.66, 188.46], ["M9", 260.66, 188.46], ["M9", 308.66, 188.46], ["M9", 356.66, 188.46], ["M9", 410.66, 188.46], ["M9", 458.66, 188.46],
  ["M9", 56.66, 238.46], ["M9", 110.66, 238.46], ["M9", 158.66, 238.46], ["M9", 206.66, 238.46], ["M9", 260.66, 238.46], ["M9", 308.66, 238.46], ["M9", 356.66, 238.46], ["M9", 410.66, 238.46], ["M9", 458.66, 238.46],
  ["M9", 56.66, 288.46], ["M9", 110.66, 288.46], ["M9", 158.66, 288.46], ["M9", 206.66, 288.46], ["M9", 260.66, 288.46], ["M9", 308.66, 288.46], ["M9", 356.66, 288.46], ["M9", 410.66, 288.46], ["M9", 458.66, 288.46],
  ["M9", 56.66, 338.46], ["M9", 110.66, 338.46], ["M9", 158.66, 338.46], ["M9", 206.66, 338.46], ["M9", 260.66, 338.46], ["M9", 308.66, 338.46], ["M9", 356.66, 338.46], ["M9", 410.66, 338.46], ["M9", 458.66, 338.46],
]
