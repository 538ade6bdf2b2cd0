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
  ["M9", 28.86, 63.46], ["M9", 82.86, 63.46], ["M9", 136.86, 63.46], ["M9", 180.06, 63.46], ["M9", 234.06, 63.46], ["M9", 288.06, 63.46], ["M9", 331.26, 63.46], ["M9", 385.26, 63.46], ["M9", 428.46, 63.46],
  ["M9", 28.86, 113.46], ["M9", 82.86, 113.46], ["M9", 136.86, 113.46], ["M9", 180.06, 113.46], ["M9", 234.06, 113.46], ["M9", 288.06, 113.46], ["M9", 331.26, 113.46], ["M9", 385.26, 113.46], ["M9", 428.46, 113.46],
  ["M9", 28.86, 163.46], ["M9", 82.86, 163.46], ["M9", 136.86, 163.46], ["M9", 180.06, 163.46], ["M9", 234.06, 163.46], ["M9", 288.06, 163.46], ["M9", 331.26, 163.46], ["M9", 385.26, 163.46], ["M9", 428.46, 163.46],
  ["M9", 28.86, 213.46], ["M9", 82.86, 213.46], ["M9", 136.86, 213.46], ["M9", 180.06, 213.46], ["M9", 234.06, 213.46], ["M9", 288.06, 213.46], ["M9", 331.26, 213.46], ["M9", 385.26, 213.46], ["M9", 428.46, 213.46],
  ["M9", 28.86, 263.46], ["M9", 82.86, 263.46], ["M9", 136.86, 263.46], ["M9", 180.06, 263.46], ["M9", 234.06, 263.46], ["M9", 288.06, 263.46], ["M9", 331.26, 263.46], ["M9", 385.26, 263.46], ["M9", 428.46, 263.46],
  ["M9", 28.86, 313.46], ["M9", 82.86, 313.46], ["M9", 136.86, 313.46], ["M9", 180.06, 313.46], ["M9", 234.06, 313.46], ["M9", 288.06, 313.46], ["M9", 331.26, 313.46], ["M9", 385.26, 313.46], ["M9", 428.46, 313.46],
]
sources.VSS = [
  ["M9", 57.66, 88.46], ["M9", 111.66, 88.46], ["M9", 154.86, 88.46], ["M9", 208.86, 88.46], ["M9", 262.86, 88.46], ["M9", 306.06, 88.46], ["M9", 360.06, 88.46], ["M9", 414.06, 88.46], ["M9", 457.26, 88.46],
  ["M9", 57.66, 138.46], ["M9", 111.66, 138.46], ["M9", 154.86, 138.46], ["M9", 208.86, 138.46], ["M9", 262.86, 138.46], ["M9", 306.06, 138.46], ["M9", 360.06, 138.46], ["M9", 414.06, 138.46], ["M9", 457.26, 138.46],
  ["M9", 57.66, 188.46], ["M9", 111.66, 188.46], ["M9", 154.86, 188.46], ["M9", 208.86, 188.46], ["M9", 262.86, 188.46], ["M9", 306.06, 188.46], ["M9", 360.06, 188.46], ["M9", 414.06, 188.46], ["M9", 457.26, 188.46],
  ["M9", 57.66, 238.46], ["M9", 111.66, 238.46], ["M9", 154.86, 238.46], ["M9", 208.86, 238.46], ["M9", 262.86, 238.46], ["M9", 306.06, 238.46], ["M9", 360.06, 238.46], ["M9", 414.06, 238.46], ["M9", 457.26, 238.46],
  ["M9", 57.66, 288.46], ["M9", 111.66, 288.46], ["M9", 154.86, 288.46], ["M9", 208.86, 288.46], ["M9", 262.86, 288.46], ["M9", 306.06, 288.46], ["M9", 360.06, 288.46], ["M9", 414.06, 288.46], ["M9", 457.26, 288.46],
  ["M9", 57.66, 338.46], ["M9", 111.66, 338.46], ["M9", 154.86, 338.46], ["M9", 208.86, 338.46], ["M9", 262.86, 338.46], ["M9", 306.06, 338.46], ["M9", 360.06, 338.46], ["M9", 414.06, 338.46], ["M9", 457.26, 338.46],
]
