include = "signoff/l3d_slice.limits.toml"
design = "designs/l3d_slice.json"
# The top holds eight banks of about 17,000 cells and 72 SRAMs, so every tool gets four times its time-out.
patience = 4

[files]
synth = "build/l3d_slice/results/asap7/l3d_slice/base/1_2_yosys.v"
odb = "build/l3d_slice/results/asap7/l3d_slice/eco2/6_final.odb"
gds = "build/l3d_slice/results/asap7/l3d_slice/eco2/6_final_bank.gds"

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

# The bank's views come from its final database, after its ECO (make signoff-slice).
[[macro]]
name = "l3d_bank"
lef = "build/l3d_bank/results/asap7/l3d_bank/eco/l3d_bank.lef"
gds = "build/l3d_bank/results/asap7/l3d_bank/eco/6_final.gds"
lib = { slow = "build/l3d_bank/results/asap7/l3d_bank/eco/l3d_bank_slow.lib", typical = "build/l3d_bank/results/asap7/l3d_bank/eco/l3d_bank_typical.lib", fast = "build/l3d_bank/results/asap7/l3d_bank/eco/l3d_bank_fast.lib" }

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
  ["M9", 29.66, 4.46], ["M9", 29.66, 13.46], ["M9", 29.66, 22.46], ["M9", 35.66, 4.46], ["M9", 35.66, 13.46], ["M9", 35.66, 22.46], ["M9", 41.66, 4.46], ["M9", 41.66, 13.46], ["M9", 41.66, 22.46],
  ["M9", 77.66, 4.46], ["M9", 77.66, 13.46], ["M9", 77.66, 22.46], ["M9", 83.66, 4.46], ["M9", 83.66, 13.46], ["M9", 83.66, 22.46], ["M9", 89.66, 4.46], ["M9", 89.66, 13.46], ["M9", 89.66, 22.46],
  ["M9", 125.66, 4.46], ["M9", 125.66, 13.46], ["M9", 125.66, 22.46], ["M9", 131.66, 4.46], ["M9", 131.66, 13.46], ["M9", 131.66, 22.46], ["M9", 137.66, 4.46], ["M9", 137.66, 13.46], ["M9", 137.66, 22.46], ["M9", 143.66, 4.46], ["M9", 143.66, 13.46], ["M9", 143.66, 22.46],
  ["M9", 179.66, 4.46], ["M9", 179.66, 13.46], ["M9", 179.66, 22.46], ["M9", 185.66, 4.46], ["M9", 185.66, 13.46], ["M9", 185.66, 22.46], ["M9", 191.66, 4.46], ["M9", 191.66, 13.46], ["M9", 191.66, 22.46],
  ["M9", 227.66, 4.46], ["M9", 227.66, 13.46], ["M9", 227.66, 22.46], ["M9", 233.66, 4.46], ["M9", 233.66, 13.46], ["M9", 233.66, 22.46], ["M9", 239.66, 4.46], ["M9", 239.66, 13.46], ["M9", 239.66, 22.46],
  ["M9", 275.66, 4.46], ["M9", 275.66, 13.46], ["M9", 275.66, 22.46], ["M9", 281.66, 4.46], ["M9", 281.66, 13.46], ["M9", 281.66, 22.46], ["M9", 287.66, 4.46], ["M9", 287.66, 13.46], ["M9", 287.66, 22.46], ["M9", 293.66, 4.46], ["M9", 293.66, 13.46], ["M9", 293.66, 22.46],
  ["M9", 329.66, 4.46], ["M9", 329.66, 13.46], ["M9", 329.66, 22.46], ["M9", 335.66, 4.46], ["M9", 335.66, 13.46], ["M9", 335.66, 22.46], ["M9", 341.66, 4.46], ["M9", 341.66, 13.46], ["M9", 341.66, 22.46],
  ["M9", 377.66, 4.46], ["M9", 377.66, 13.46], ["M9", 377.66, 22.46], ["M9", 383.66, 4.46], ["M9", 383.66, 13.46], ["M9", 383.66, 22.46], ["M9", 389.66, 4.46], ["M9", 389.66, 13.46], ["M9", 389.66, 22.46],
  ["M9", 425.66, 4.46], ["M9", 425.66, 13.46], ["M9", 425.66, 22.46], ["M9", 431.66, 4.46], ["M9", 431.66, 13.46], ["M9", 431.66, 22.46], ["M9", 437.66, 4.46], ["M9", 437.66, 13.46], ["M9", 437.66, 22.46], ["M9", 443.66, 4.46], ["M9", 443.66, 13.46], ["M9", 443.66, 22.46],
  ["M9", 29.66, 54.46], ["M9", 29.66, 63.46], ["M9", 29.66, 72.46], ["M9", 35.66, 54.46], ["M9", 35.66, 63.46], ["M9", 35.66, 72.46], ["M9", 41.66, 54.46], ["M9", 41.66, 63.46], ["M9", 41.66, 72.46],
  ["M9", 77.66, 54.46], ["M9", 77.66, 63.46], ["M9", 77.66, 72.46], ["M9", 83.66, 54.46], ["M9", 83.66, 63.46], ["M9", 83.66, 72.46], ["M9", 89.66, 54.46], ["M9", 89.66, 63.46], ["M9", 89.66, 72.46],
  ["M9", 125.66, 54.46], ["M9", 125.66, 63.46], ["M9", 125.66, 72.46], ["M9", 131.66, 54.46], ["M9", 131.66, 63.46], ["M9", 131.66, 72.46], ["M9", 137.66, 54.46], ["M9", 137.66, 63.46], ["M9", 137.66, 72.46], ["M9", 143.66, 54.46], ["M9", 143.66, 63.46], ["M9", 143.66, 72.46],
  ["M9", 179.66, 54.46], ["M9", 179.66, 63.46], ["M9", 179.66, 72.46], ["M9", 185.66, 54.46], ["M9", 185.66, 63.46], ["M9", 185.66, 72.46], ["M9", 191.66, 54.46], ["M9", 191.66, 63.46], ["M9", 191.66, 72.46],
  ["M9", 227.66, 54.46], ["M9", 227.66, 63.46], ["M9", 227.66, 72.46], ["M9", 233.66, 54.46], ["M9", 233.66, 63.46], ["M9", 233.66, 72.46], ["M9", 239.66, 54.46], ["M9", 239.66, 63.46], ["M9", 239.66, 72.46],
  ["M9", 275.66, 54.46], ["M9", 275.66, 63.46], ["M9", 275.66, 72.46], ["M9", 281.66, 54.46], ["M9", 281.66, 63.46], ["M9", 281.66, 72.46], ["M9", 287.66, 54.46], ["M9", 287.66, 63.46], ["M9", 287.66, 72.46], ["M9", 293.66, 54.46], ["M9", 293.66, 63.46], ["M9", 293.66, 72.46],
  ["M9", 329.66, 54.46], ["M9", 329.66, 63.46], ["M9", 329.66, 72.46], ["M9", 335.66, 54.46], ["M9", 335.66, 63.46], ["M9", 335.66, 72.46], ["M9", 341.66, 54.46], ["M9", 341.66, 63.46], ["M9", 341.66, 72.46],
  ["M9", 377.66, 54.46], ["M9", 377.66, 63.46], ["M9", 377.66, 72.46], ["M9", 383.66, 54.46], ["M9", 383.66, 63.46], ["M9", 383.66, 72.46], ["M9", 389.66, 54.46], ["M9", 389.66, 63.46], ["M9", 389.66, 72.46],
  ["M9", 425.66, 54.46], ["M9", 425.66, 63.46], ["M9", 425.66, 72.46], ["M9", 431.66, 54.46], ["M9", 431.66, 63.46], ["M9", 431.66, 72.46], ["M9", 437.66, 54.46], ["M9", 437.66, 63.46], ["M9", 437.66, 72.46], ["M9", 443.66, 54.46], ["M9", 443.66, 63.46], ["M9", 443.66, 72.46],
  ["M9", 29.66, 104.46], ["M9", 29.66, 113.46], ["M9", 29.66, 122.46], ["M9", 35.66, 104.46], ["M9", 35.66, 113.46], ["M9", 35.66, 122.46], ["M9", 41.66, 104.46], ["M9", 41.66, 113.46], ["M9", 41.66, 122.46],
  ["M9", 77.66, 104.46], ["M9", 77.66, 113.46], ["M9", 77.66, 122.46], ["M9", 83.66, 104.46], ["M9", 83.66, 113.46], ["M9", 83.66, 122.46], ["M9", 89.66, 104.46], ["M9", 89.66, 113.46], ["M9", 89.66, 122.46],
  ["M9", 125.66, 104.46], ["M9", 125.66, 113.46], ["M9", 125.66, 122.46], ["M9", 131.66, 104.46], ["M9", 131.66, 113.46], ["M9", 131.66, 122.46], ["M9", 137.66, 104.46], ["M9", 137.66, 113.46], ["M9", 137.66, 122.46], ["M9", 143.66, 104.46], ["M9", 143.66, 113.46], ["M9", 143.66, 122.46],
  ["M9", 179.66, 104.46], ["M9", 179.66, 113.46], ["M9", 179.66, 122.46], ["M9", 185.66, 104.46], ["M9", 185.66, 113.46], ["M9", 185.66, 122.46], ["M9", 191.66, 104.46], ["M9", 191.66, 113.46], ["M9", 191.66, 122.46],
  ["M9", 227.66, 104.46], ["M9", 227.66, 113.46], ["M9", 227.66, 122.46], ["M9", 233.66, 104.46], ["M9", 233.66, 113.46], ["M9", 233.66, 122.46], ["M9", 239.66, 104.46], ["M9", 239.66, 113.46], ["M9", 239.66, 122.46],
  ["M9", 275.66, 104.46], ["M9", 275.66, 113.46], ["M9", 275.66, 122.46], ["M9", 281.66, 104.46], ["M9", 281.66, 113.46], ["M9", 281.66, 122.46], ["M9", 287.66, 104.46], ["M9", 287.66, 113.46], ["M9", 287.66, 122.46], ["M9", 293.66, 104.46], ["M9", 293.66, 113.46], ["M9", 293.66, 122.46],
  ["M9", 329.66, 104.46], ["M9", 329.66, 113.46], ["M9", 329.66, 122.46], ["M9", 335.66, 104.46], ["M9", 335.66, 113.46], ["M9", 335.66, 122.46], ["M9", 341.66, 104.46], ["M9", 341.66, 113.46], ["M9", 341.66, 122.46],
  ["M9", 377.66, 104.46], ["M9", 377.66, 113.46], ["M9", 377.66, 122.46], ["M9", 383.66, 104.46], ["M9", 383.66, 113.46], ["M9", 383.66, 122.46], ["M9", 389.66, 104.46], ["M9", 389.66, 113.46], ["M9", 389.66, 122.46],
  ["M9", 425.66, 104.46], ["M9", 425.66, 113.46], ["M9", 425.66, 122.46], ["M9", 431.66, 104.46], ["M9", 431.66, 113.46], ["M9", 431.66, 122.46], ["M9", 437.66, 104.46], ["M9", 437.66, 113.46], ["M9", 437.66, 122.46], ["M9", 443.66, 104.46], ["M9", 443.66, 113.46], ["M9", 443.66, 122.46],
  ["M9", 29.66, 154.46], ["M9", 29.66, 163.46], ["M9", 29.66, 172.46], ["M9", 35.66, 154.46], ["M9", 35.66, 163.46], ["M9", 35.66, 172.46], ["M9", 41.66, 154.46], ["M9", 41.66, 163.46], ["M9", 41.66, 172.46],
  ["M9", 77.66, 154.46], ["M9", 77.66, 163.46], ["M9", 77.66, 172.46], ["M9", 83.66, 154.46], ["M9", 83.66, 163.46], ["M9", 83.66, 172.46], ["M9", 89.66, 154.46], ["M9", 89.66, 163.46], ["M9", 89.66, 172.46],
  ["M9", 125.66, 154.46], ["M9", 125.66, 163.46], ["M9", 125.66, 172.46], ["M9", 131.66, 154.46], ["M9", 131.66, 163.46], ["M9", 131.66, 172.46], ["M9", 137.66, 154.46], ["M9", 137.66, 163.46], ["M9", 137.66, 172.46], ["M9", 143.66, 154.46], ["M9", 143.66, 163.46], ["M9", 143.66, 172.46],
  ["M9", 179.66, 154.46], ["M9", 179.66, 163.46], ["M9", 179.66, 172.46], ["M9", 185.66, 154.46], ["M9", 185.66, 163.46], ["M9", 185.66, 172.46], ["M9", 191.66, 154.46], ["M9", 191.66, 163.46], ["M9", 191.66, 172.46],
  ["M9", 227.66, 154.46], ["M9", 227.66, 163.46], ["M9", 227.66, 172.46], ["M9", 233.66, 154.46], ["M9", 233.66, 163.46], ["M9", 233.66, 172.46], ["M9", 239.66, 154.46], ["M9", 239.66, 163.46], ["M9", 239.66, 172.46],
  ["M9", 275.66, 154.46], ["M9", 275.66, 163.46], ["M9", 275.66, 172.46], ["M9", 281.66, 154.46], ["M9", 281.66, 163.46], ["M9", 281.66, 172.46], ["M9", 287.66, 154.46], ["M9", 287.66, 163.46], ["M9", 287.66, 172.46], ["M9", 293.66, 154.46], ["M9", 293.66, 163.46], ["M9", 293.66, 172.46],
  ["M9", 329.66, 154.46], ["M9", 329.66, 163.46], ["M9", 329.66, 172.46], ["M9", 335.66, 154.46], ["M9", 335.66, 163.46], ["M9", 335.66, 172.46], ["M9", 341.66, 154.46], ["M9", 341.66, 163.46], ["M9", 341.66, 172.46],
  ["M9", 377.66, 154.46], ["M9", 377.66, 163.46], ["M9", 377.66, 172.46], ["M9", 383.66, 154.46], ["M9", 383.66, 163.46], ["M9", 383.66, 172.46], ["M9", 389.66, 154.46], ["M9", 389.66, 163.46], ["M9", 389.66, 172.46],
  ["M9", 425.66, 154.46], ["M9", 425.66, 163.46], ["M9", 425.66, 172.46], ["M9", 431.66, 154.46], ["M9", 431.66, 163.46], ["M9", 431.66, 172.46], ["M9", 437.66, 154.46], ["M9", 437.66, 163.46], ["M9", 437.66, 172.46], ["M9", 443.66, 154.46], ["M9", 443.66, 163.46], ["M9", 443.66, 172.46],
  ["M9", 29.66, 204.46], ["M9", 29.66, 213.46], ["M9", 29.66, 222.46], ["M9", 35.66, 204.46], ["M9", 35.66, 213.46], ["M9", 35.66, 222.46], ["M9", 41.66, 204.46], ["M9", 41.66, 213.46], ["M9", 41.66, 222.46],
  ["M9", 77.66, 204.46], ["M9", 77.66, 213.46], ["M9", 77.66, 222.46], ["M9", 83.66, 204.46], ["M9", 83.66, 213.46], ["M9", 83.66, 222.46], ["M9", 89.66, 204.46], ["M9", 89.66, 213.46], ["M9", 89.66, 222.46],
  ["M9", 125.66, 204.46], ["M9", 125.66, 213.46], ["M9", 125.66, 222.46], ["M9", 131.66, 204.46], ["M9", 131.66, 213.46], ["M9", 131.66, 222.46], ["M9", 137.66, 204.46], ["M9", 137.66, 213.46], ["M9", 137.66, 222.46], ["M9", 143.66, 204.46], ["M9", 143.66, 213.46], ["M9", 143.66, 222.46],
  ["M9", 179.66, 204.46], ["M9", 179.66, 213.46], ["M9", 179.66, 222.46], ["M9", 185.66, 204.46], ["M9", 185.66, 213.46], ["M9", 185.66, 222.46], ["M9", 191.66, 204.46], ["M9", 191.66, 213.46], ["M9", 191.66, 222.46],
  ["M9", 227.66, 204.46], ["M9", 227.66, 213.46], ["M9", 227.66, 222.46], ["M9", 233.66, 204.46], ["M9", 233.66, 213.46], ["M9", 233.66, 222.46], ["M9", 239.66, 204.46], ["M9", 239.66, 213.46], ["M9", 239.66, 222.46],
  ["M9", 275.66, 204.46], ["M9", 275.66, 213.46], ["M9", 275.66, 222.46], ["M9", 281.66, 204.46], ["M9", 281.66, 213.46], ["M9", 281.66, 222.46], ["M9", 287.66, 204.46], ["M9", 287.66, 213.46], ["M9", 287.66, 222.46], ["M9", 293.66, 204.46], ["M9", 293.66, 213.46], ["M9", 293.66, 222.46],
  ["M9", 329.66, 204.46], ["M9", 329.66, 213.46], ["M9", 329.66, 222.46], ["M9", 335.66, 204.46], ["M9", 335.66, 213.46], ["M9", 335.66, 222.46], ["M9", 341.66, 204.46], ["M9", 341.66, 213.46], ["M9", 341.66, 222.46],
  ["M9", 377.66, 204.46], ["M9", 377.66, 213.46], ["M9", 377.66, 222.46], ["M9", 383.66, 204.46], ["M9", 383.66, 213.46], ["M9", 383.66, 222.46], ["M9", 389.66, 204.46], ["M9", 389.66, 213.46], ["M9", 389.66, 222.46],
  ["M9", 425.66, 204.46], ["M9", 425.66, 213.46], ["M9", 425.66, 222.46], ["M9", 431.66, 204.46], ["M9", 431.66, 213.46], ["M9", 431.66, 222.46], ["M9", 437.66, 204.46], ["M9", 437.66, 213.46], ["M9", 437.66, 222.46], ["M9", 443.66, 204.46], ["M9", 443.66, 213.46], ["M9", 443.66, 222.46],
  ["M9", 29.66, 254.46], ["M9", 29.66, 263.46], ["M9", 29.66, 272.46], ["M9", 35.66, 254.46], ["M9", 35.66, 263.46], ["M9", 35.66, 272.46], ["M9", 41.66, 254.46], ["M9", 41.66, 263.46], ["M9", 41.66, 272.46],
  ["M9", 77.66, 254.46], ["M9", 77.66, 263.46], ["M9", 77.66, 272.46], ["M9", 83.66, 254.46], ["M9", 83.66, 263.46], ["M9", 83.66, 272.46], ["M9", 89.66, 254.46], ["M9", 89.66, 263.46], ["M9", 89.66, 272.46],
  ["M9", 125.66, 254.46], ["M9", 125.66, 263.46], ["M9", 125.66, 272.46], ["M9", 131.66, 254.46], ["M9", 131.66, 263.46], ["M9", 131.66, 272.46], ["M9", 137.66, 254.46], ["M9", 137.66, 263.46], ["M9", 137.66, 272.46], ["M9", 143.66, 254.46], ["M9", 143.66, 263.46], ["M9", 143.66, 272.46],
  ["M9", 179.66, 254.46], ["M9", 179.66, 263.46], ["M9", 179.66, 272.46], ["M9", 185.66, 254.46], ["M9", 185.66, 263.46], ["M9", 185.66, 272.46], ["M9", 191.66, 254.46], ["M9", 191.66, 263.46], ["M9", 191.66, 272.46],
  ["M9", 227.66, 254.46], ["M9", 227.66, 263.46], ["M9", 227.66, 272.46], ["M9", 233.66, 254.46], ["M9", 233.66, 263.46], ["M9", 233.66, 272.46], ["M9", 239.66, 254.46], ["M9", 239.66, 263.46], ["M9", 239.66, 272.46],
  ["M9", 275.66, 254.46], ["M9", 275.66, 263.46], ["M9", 275.66, 272.46], ["M9", 281.66, 254.46], ["M9", 281.66, 263.46], ["M9", 281.66, 272.46], ["M9", 287.66, 254.46], ["M9", 287.66, 263.46], ["M9", 287.66, 272.46], ["M9", 293.66, 254.46], ["M9", 293.66, 263.46], ["M9", 293.66, 272.46],
  ["M9", 329.66, 254.46], ["M9", 329.66, 263.46], ["M9", 329.66, 272.46], ["M9", 335.66, 254.46], ["M9", 335.66, 263.46], ["M9", 335.66, 272.46], ["M9", 341.66, 254.46], ["M9", 341.66, 263.46], ["M9", 341.66, 272.46],
  ["M9", 377.66, 254.46], ["M9", 377.66, 263.46], ["M9", 377.66, 272.46], ["M9", 383.66, 254.46], ["M9", 383.66, 263.46], ["M9", 383.66, 272.46], ["M9", 389.66, 254.46], ["M9", 389.66, 263.46], ["M9", 389.66, 272.46],
  ["M9", 425.66, 254.46], ["M9", 425.66, 263.46], ["M9", 425.66, 272.46], ["M9", 431.66, 254.46], ["M9", 431.66, 263.46], ["M9", 431.66, 272.46], ["M9", 437.66, 254.46], ["M9", 437.66, 263.46], ["M9", 437.66, 272.46], ["M9", 443.66, 254.46], ["M9", 443.66, 263.46], ["M9", 443.66, 272.46],
  ["M9", 29.66, 304.46], ["M9", 29.66, 313.46], ["M9", 29.66, 322.46], ["M9", 35.66, 304.46], ["M9", 35.66, 313.46], ["M9", 35.66, 322.46], ["M9", 41.66, 304.46], ["M9", 41.66, 313.46], ["M9", 41.66, 322.46],
  ["M9", 77.66, 304.46], ["M9", 77.66, 313.46], ["M9", 77.66, 322.46], ["M9", 83.66, 304.46], ["M9", 83.66, 313.46], ["M9", 83.66, 322.46], ["M9", 89.66, 304.46], ["M9", 89.66, 313.46], ["M9", 89.66, 322.46],
  ["M9", 125.66, 304.46], ["M9", 125.66, 313.46], ["M9", 125.66, 322.46], ["M9", 131.66, 304.46], ["M9", 131.66, 313.46], ["M9", 131.66, 322.46], ["M9", 137.66, 304.46], ["M9", 137.66, 313.46], ["M9", 137.66, 322.46], ["M9", 143.66, 304.46], ["M9", 143.66, 313.46], ["M9", 143.66, 322.46],
  ["M9", 179.66, 304.46], ["M9", 179.66, 313.46], ["M9", 179.66, 322.46], ["M9", 185.66, 304.46], ["M9", 185.66, 313.46], ["M9", 185.66, 322.46], ["M9", 191.66, 304.46], ["M9", 191.66, 313.46], ["M9", 191.66, 322.46],
  ["M9", 227.66, 304.46], ["M9", 227.66, 313.46], ["M9", 227.66, 322.46], ["M9", 233.66, 304.46], ["M9", 233.66, 313.46], ["M9", 233.66, 322.46], ["M9", 239.66, 304.46], ["M9", 239.66, 313.46], ["M9", 239.66, 322.46],
  ["M9", 275.66, 304.46], ["M9", 275.66, 313.46], ["M9", 275.66, 322.46], ["M9", 281.66, 304.46], ["M9", 281.66, 313.46], ["M9", 281.66, 322.46], ["M9", 287.66, 304.46], ["M9", 287.66, 313.46], ["M9", 287.66, 322.46], ["M9", 293.66, 304.46], ["M9", 293.66, 313.46], ["M9", 293.66, 322.46],
  ["M9", 329.66, 304.46], ["M9", 329.66, 313.46], ["M9", 329.66, 322.46], ["M9", 335.66, 304.46], ["M9", 335.66, 313.46], ["M9", 335.66, 322.46], ["M9", 341.66, 304.46], ["M9", 341.66, 313.46], ["M9", 341.66, 322.46],
  ["M9", 377.66, 304.46], ["M9", 377.66, 313.46], ["M9", 377.66, 322.46], ["M9", 383.66, 304.46], ["M9", 383.66, 313.46], ["M9", 383.66, 322.46], ["M9", 389.66, 304.46], ["M9", 389.66, 313.46], ["M9", 389.66, 322.46],
  ["M9", 425.66, 304.46], ["M9", 425.66, 313.46], ["M9", 425.66, 322.46], ["M9", 431.66, 304.46], ["M9", 431.66, 313.46], ["M9", 431.66, 322.46], ["M9", 437.66, 304.46], ["M9", 437.66, 313.46], ["M9", 437.66, 322.46], ["M9", 443.66, 304.46], ["M9", 443.66, 313.46], ["M9", 443.66, 322.46],
  ["M9", 29.66, 354.46], ["M9", 29.66, 363.46], ["M9", 29.66, 372.46], ["M9", 35.66, 354.46], ["M9", 35.66, 363.46], ["M9", 35.66, 372.46], ["M9", 41.66, 354.46], ["M9", 41.66, 363.46], ["M9", 41.66, 372.46],
  ["M9", 77.66, 354.46], ["M9", 77.66, 363.46], ["M9", 77.66, 372.46], ["M9", 83.66, 354.46], ["M9", 83.66, 363.46], ["M9", 83.66, 372.46], ["M9", 89.66, 354.46], ["M9", 89.66, 363.46], ["M9", 89.66, 372.46],
  ["M9", 125.66, 354.46], ["M9", 125.66, 363.46], ["M9", 125.66, 372.46], ["M9", 131.66, 354.46], ["M9", 131.66, 363.46], ["M9", 131.66, 372.46], ["M9", 137.66, 354.46], ["M9", 137.66, 363.46], ["M9", 137.66, 372.46], ["M9", 143.66, 354.46], ["M9", 143.66, 363.46], ["M9", 143.66, 372.46],
  ["M9", 179.66, 354.46], ["M9", 179.66, 363.46], ["M9", 179.66, 372.46], ["M9", 185.66, 354.46], ["M9", 185.66, 363.46], ["M9", 185.66, 372.46], ["M9", 191.66, 354.46], ["M9", 191.66, 363.46], ["M9", 191.66, 372.46],
  ["M9", 227.66, 354.46], ["M9", 227.66, 363.46], ["M9", 227.66, 372.46], ["M9", 233.66, 354.46], ["M9", 233.66, 363.46], ["M9", 233.66, 372.46], ["M9", 239.66, 354.46], ["M9", 239.66, 363.46], ["M9", 239.66, 372.46],
  ["M9", 275.66, 354.46], ["M9", 275.66, 363.46], ["M9", 275.66, 372.46], ["M9", 281.66, 354.46], ["M9", 281.66, 363.46], ["M9", 281.66, 372.46], ["M9", 287.66, 354.46], ["M9", 287.66, 363.46], ["M9", 287.66, 372.46], ["M9", 293.66, 354.46], ["M9", 293.66, 363.46], ["M9", 293.66, 372.46],
  ["M9", 329.66, 354.46], ["M9", 329.66, 363.46], ["M9", 329.66, 372.46], ["M9", 335.66, 354.46], ["M9", 335.66, 363.46], ["M9", 335.66, 372.46], ["M9", 341.66, 354.46], ["M9", 341.66, 363.46], ["M9", 341.66, 372.46],
  ["M9", 377.66, 354.46], ["M9", 377.66, 363.46], ["M9", 377.66, 372.46], ["M9", 383.66, 354.46], ["M9", 383.66, 363.46], ["M9", 383.66, 372.46], ["M9", 389.66, 354.46], ["M9", 389.66, 363.46], ["M9", 389.66, 372.46],
  ["M9", 425.66, 354.46], ["M9", 425.66, 363.46], ["M9", 425.66, 372.46], ["M9", 431.66, 354.46], ["M9", 431.66, 363.46], ["M9", 431.66, 372.46], ["M9", 437.66, 354.46], ["M9", 437.66, 363.46], ["M9", 437.66, 372.46], ["M9", 443.66, 354.46], ["M9", 443.66, 363.46], ["M9", 443.66, 372.46],
]
sources.VSS = [
  ["M9", 2.66, 29.46], ["M9", 2.66, 38.46], ["M9", 2.66, 47.46], ["M9", 8.66, 29.46], ["M9", 8.66, 38.46], ["M9", 8.66, 47.46], ["M9", 14.66, 29.46], ["M9", 14.66, 38.46], ["M9", 14.66, 47.46],
  ["M9", 50.66, 29.46], ["M9", 50.66, 38.46], ["M9", 50.66, 47.46], ["M9", 56.66, 29.46], ["M9", 56.66, 38.46], ["M9", 56.66, 47.46], ["M9", 62.66, 29.46], ["M9", 62.66, 38.46], ["M9", 62.66, 47.46], ["M9", 68.66, 29.46], ["M9", 68.66, 38.46], ["M9", 68.66, 47.46],
  ["M9", 104.66, 29.46], ["M9", 104.66, 38.46], ["M9", 104.66, 47.46], ["M9", 110.66, 29.46], ["M9", 110.66, 38.46], ["M9", 110.66, 47.46], ["M9", 116.66, 29.46], ["M9", 116.66, 38.46], ["M9", 116.66, 47.46],
  ["M9", 152.66, 29.46], ["M9", 152.66, 38.46], ["M9", 152.66, 47.46], ["M9", 158.66, 29.46], ["M9", 158.66, 38.46], ["M9", 158.66, 47.46], ["M9", 164.66, 29.46], ["M9", 164.66, 38.46], ["M9", 164.66, 47.46],
  ["M9", 200.66, 29.46], ["M9", 200.66, 38.46], ["M9", 200.66, 47.46], ["M9", 206.66, 29.46], ["M9", 206.66, 38.46], ["M9", 206.66, 47.46], ["M9", 212.66, 29.46], ["M9", 212.66, 38.46], ["M9", 212.66, 47.46], ["M9", 218.66, 29.46], ["M9", 218.66, 38.46], ["M9", 218.66, 47.46],
  ["M9", 254.66, 29.46], ["M9", 254.66, 38.46], ["M9", 254.66, 47.46], ["M9", 260.66, 29.46], ["M9", 260.66, 38.46], ["M9", 260.66, 47.46], ["M9", 266.66, 29.46], ["M9", 266.66, 38.46], ["M9", 266.66, 47.46],
  ["M9", 302.66, 29.46], ["M9", 302.66, 38.46], ["M9", 302.66, 47.46], ["M9", 308.66, 29.46], ["M9", 308.66, 38.46], ["M9", 308.66, 47.46], ["M9", 314.66, 29.46], ["M9", 314.66, 38.46], ["M9", 314.66, 47.46],
  ["M9", 350.66, 29.46], ["M9", 350.66, 38.46], ["M9", 350.66, 47.46], ["M9", 356.66, 29.46], ["M9", 356.66, 38.46], ["M9", 356.66, 47.46], ["M9", 362.66, 29.46], ["M9", 362.66, 38.46], ["M9", 362.66, 47.46], ["M9", 368.66, 29.46], ["M9", 368.66, 38.46], ["M9", 368.66, 47.46],
  ["M9", 404.66, 29.46], ["M9", 404.66, 38.46], ["M9", 404.66, 47.46], ["M9", 410.66, 29.46], ["M9", 410.66, 38.46], ["M9", 410.66, 47.46], ["M9", 416.66, 29.46], ["M9", 416.66, 38.46], ["M9", 416.66, 47.46],
  ["M9", 452.66, 29.46], ["M9", 452.66, 38.46], ["M9", 452.66, 47.46], ["M9", 458.66, 29.46], ["M9", 458.66, 38.46], ["M9", 458.66, 47.46], ["M9", 464.66, 29.46], ["M9", 464.66, 38.46], ["M9", 464.66, 47.46],
  ["M9", 2.66, 79.46], ["M9", 2.66, 88.46], ["M9", 2.66, 97.46], ["M9", 8.66, 79.46], ["M9", 8.66, 88.46], ["M9", 8.66, 97.46], ["M9", 14.66, 79.46], ["M9", 14.66, 88.46], ["M9", 14.66, 97.46],
  ["M9", 50.66, 79.46], ["M9", 50.66, 88.46], ["M9", 50.66, 97.46], ["M9", 56.66, 79.46], ["M9", 56.66, 88.46], ["M9", 56.66, 97.46], ["M9", 62.66, 79.46], ["M9", 62.66, 88.46], ["M9", 62.66, 97.46], ["M9", 68.66, 79.46], ["M9", 68.66, 88.46], ["M9", 68.66, 97.46],
  ["M9", 104.66, 79.46], ["M9", 104.66, 88.46], ["M9", 104.66, 97.46], ["M9", 110.66, 79.46], ["M9", 110.66, 88.46], ["M9", 110.66, 97.46], ["M9", 116.66, 79.46], ["M9", 116.66, 88.46], ["M9", 116.66, 97.46],
  ["M9", 152.66, 79.46], ["M9", 152.66, 88.46], ["M9", 152.66, 97.46], ["M9", 158.66, 79.46], ["M9", 158.66, 88.46], ["M9", 158.66, 97.46], ["M9", 164.66, 79.46], ["M9", 164.66, 88.46], ["M9", 164.66, 97.46],
  ["M9", 200.66, 79.46], ["M9", 200.66, 88.46], ["M9", 200.66, 97.46], ["M9", 206.66, 79.46], ["M9", 206.66, 88.46], ["M9", 206.66, 97.46], ["M9", 212.66, 79.46], ["M9", 212.66, 88.46], ["M9", 212.66, 97.46], ["M9", 218.66, 79.46], ["M9", 218.66, 88.46], ["M9", 218.66, 97.46],
  ["M9", 254.66, 79.46], ["M9", 254.66, 88.46], ["M9", 254.66, 97.46], ["M9", 260.66, 79.46], ["M9", 260.66, 88.46], ["M9", 260.66, 97.46], ["M9", 266.66, 79.46], ["M9", 266.66, 88.46], ["M9", 266.66, 97.46],
  ["M9", 302.66, 79.46], ["M9", 302.66, 88.46], ["M9", 302.66, 97.46], ["M9", 308.66, 79.46], ["M9", 308.66, 88.46], ["M9", 308.66, 97.46], ["M9", 314.66, 79.46], ["M9", 314.66, 88.46], ["M9", 314.66, 97.46],
  ["M9", 350.66, 79.46], ["M9", 350.66, 88.46], ["M9", 350.66, 97.46], ["M9", 356.66, 79.46], ["M9", 356.66, 88.46], ["M9", 356.66, 97.46], ["M9", 362.66, 79.46], ["M9", 362.66, 88.46], ["M9", 362.66, 97.46], ["M9", 368.66, 79.46], ["M9", 368.66, 88.46], ["M9", 368.66, 97.46],
  ["M9", 404.66, 79.46], ["M9", 404.66, 88.46], ["M9", 404.66, 97.46], ["M9", 410.66, 79.46], ["M9", 410.66, 88.46], ["M9", 410.66, 97.46], ["M9", 416.66, 79.46], ["M9", 416.66, 88.46], ["M9", 416.66, 97.46],
  ["M9", 452.66, 79.46], ["M9", 452.66, 88.46], ["M9", 452.66, 97.46], ["M9", 458.66, 79.46], ["M9", 458.66, 88.46], ["M9", 458.66, 97.46], ["M9", 464.66, 79.46], ["M9", 464.66, 88.46], ["M9", 464.66, 97.46],
  ["M9", 2.66, 129.46], ["M9", 2.66, 138.46], ["M9", 2.66, 147.46], ["M9", 8.66, 129.46], ["M9", 8.66, 138.46], ["M9", 8.66, 147.46], ["M9", 14.66, 129.46], ["M9", 14.66, 138.46], ["M9", 14.66, 147.46],
  ["M9", 50.66, 129.46], ["M9", 50.66, 138.46], ["M9", 50.66, 147.46], ["M9", 56.66, 129.46], ["M9", 56.66, 138.46], ["M9", 56.66, 147.46], ["M9", 62.66, 129.46], ["M9", 62.66, 138.46], ["M9", 62.66, 147.46], ["M9", 68.66, 129.46], ["M9", 68.66, 138.46], ["M9", 68.66, 147.46],
  ["M9", 104.66, 129.46], ["M9", 104.66, 138.46], ["M9", 104.66, 147.46], ["M9", 110.66, 129.46], ["M9", 110.66, 138.46], ["M9", 110.66, 147.46], ["M9", 116.66, 129.46], ["M9", 116.66, 138.46], ["M9", 116.66, 147.46],
  ["M9", 152.66, 129.46], ["M9", 152.66, 138.46], ["M9", 152.66, 147.46], ["M9", 158.66, 129.46], ["M9", 158.66, 138.46], ["M9", 158.66, 147.46], ["M9", 164.66, 129.46], ["M9", 164.66, 138.46], ["M9", 164.66, 147.46],
  ["M9", 200.66, 129.46], ["M9", 200.66, 138.46], ["M9", 200.66, 147.46], ["M9", 206.66, 129.46], ["M9", 206.66, 138.46], ["M9", 206.66, 147.46], ["M9", 212.66, 129.46], ["M9", 212.66, 138.46], ["M9", 212.66, 147.46], ["M9", 218.66, 129.46], ["M9", 218.66, 138.46], ["M9", 218.66, 147.46],
  ["M9", 254.66, 129.46], ["M9", 254.66, 138.46], ["M9", 254.66, 147.46], ["M9", 260.66, 129.46], ["M9", 260.66, 138.46], ["M9", 260.66, 147.46], ["M9", 266.66, 129.46], ["M9", 266.66, 138.46], ["M9", 266.66, 147.46],
  ["M9", 302.66, 129.46], ["M9", 302.66, 138.46], ["M9", 302.66, 147.46], ["M9", 308.66, 129.46], ["M9", 308.66, 138.46], ["M9", 308.66, 147.46], ["M9", 314.66, 129.46], ["M9", 314.66, 138.46], ["M9", 314.66, 147.46],
  ["M9", 350.66, 129.46], ["M9", 350.66, 138.46], ["M9", 350.66, 147.46], ["M9", 356.66, 129.46], ["M9", 356.66, 138.46], ["M9", 356.66, 147.46], ["M9", 362.66, 129.46], ["M9", 362.66, 138.46], ["M9", 362.66, 147.46], ["M9", 368.66, 129.46], ["M9", 368.66, 138.46], ["M9", 368.66, 147.46],
  ["M9", 404.66, 129.46], ["M9", 404.66, 138.46], ["M9", 404.66, 147.46], ["M9", 410.66, 129.46], ["M9", 410.66, 138.46], ["M9", 410.66, 147.46], ["M9", 416.66, 129.46], ["M9", 416.66, 138.46], ["M9", 416.66, 147.46],
  ["M9", 452.66, 129.46], ["M9", 452.66, 138.46], ["M9", 452.66, 147.46], ["M9", 458.66, 129.46], ["M9", 458.66, 138.46], ["M9", 458.66, 147.46], ["M9", 464.66, 129.46], ["M9", 464.66, 138.46], ["M9", 464.66, 147.46],
  ["M9", 2.66, 179.46], ["M9", 2.66, 188.46], ["M9", 2.66, 197.46], ["M9", 8.66, 179.46], ["M9", 8.66, 188.46], ["M9", 8.66, 197.46], ["M9", 14.66, 179.46], ["M9", 14.66, 188.46], ["M9", 14.66, 197.46],
  ["M9", 50.66, 179.46], ["M9", 50.66, 188.46], ["M9", 50.66, 197.46], ["M9", 56.66, 179.46], ["M9", 56.66, 188.46], ["M9", 56.66, 197.46], ["M9", 62.66, 179.46], ["M9", 62.66, 188.46], ["M9", 62.66, 197.46], ["M9", 68.66, 179.46], ["M9", 68.66, 188.46], ["M9", 68.66, 197.46],
  ["M9", 104.66, 179.46], ["M9", 104.66, 188.46], ["M9", 104.66, 197.46], ["M9", 110.66, 179.46], ["M9", 110.66, 188.46], ["M9", 110.66, 197.46], ["M9", 116.66, 179.46], ["M9", 116.66, 188.46], ["M9", 116.66, 197.46],
  ["M9", 152.66, 179.46], ["M9", 152.66, 188.46], ["M9", 152.66, 197.46], ["M9", 158.66, 179.46], ["M9", 158.66, 188.46], ["M9", 158.66, 197.46], ["M9", 164.66, 179.46], ["M9", 164.66, 188.46], ["M9", 164.66, 197.46],
  ["M9", 200.66, 179.46], ["M9", 200.66, 188.46], ["M9", 200.66, 197.46], ["M9", 206.66, 179.46], ["M9", 206.66, 188.46], ["M9", 206.66, 197.46], ["M9", 212.66, 179.46], ["M9", 212.66, 188.46], ["M9", 212.66, 197.46], ["M9", 218.66, 179.46], ["M9", 218.66, 188.46], ["M9", 218.66, 197.46],
  ["M9", 254.66, 179.46], ["M9", 254.66, 188.46], ["M9", 254.66, 197.46], ["M9", 260.66, 179.46], ["M9", 260.66, 188.46], ["M9", 260.66, 197.46], ["M9", 266.66, 179.46], ["M9", 266.66, 188.46], ["M9", 266.66, 197.46],
  ["M9", 302.66, 179.46], ["M9", 302.66, 188.46], ["M9", 302.66, 197.46], ["M9", 308.66, 179.46], ["M9", 308.66, 188.46], ["M9", 308.66, 197.46], ["M9", 314.66, 179.46], ["M9", 314.66, 188.46], ["M9", 314.66, 197.46],
  ["M9", 350.66, 179.46], ["M9", 350.66, 188.46], ["M9", 350.66, 197.46], ["M9", 356.66, 179.46], ["M9", 356.66, 188.46], ["M9", 356.66, 197.46], ["M9", 362.66, 179.46], ["M9", 362.66, 188.46], ["M9", 362.66, 197.46], ["M9", 368.66, 179.46], ["M9", 368.66, 188.46], ["M9", 368.66, 197.46],
  ["M9", 404.66, 179.46], ["M9", 404.66, 188.46], ["M9", 404.66, 197.46], ["M9", 410.66, 179.46], ["M9", 410.66, 188.46], ["M9", 410.66, 197.46], ["M9", 416.66, 179.46], ["M9", 416.66, 188.46], ["M9", 416.66, 197.46],
  ["M9", 452.66, 179.46], ["M9", 452.66, 188.46], ["M9", 452.66, 197.46], ["M9", 458.66, 179.46], ["M9", 458.66, 188.46], ["M9", 458.66, 197.46], ["M9", 464.66, 179.46], ["M9", 464.66, 188.46], ["M9", 464.66, 197.46],
  ["M9", 2.66, 229.46], ["M9", 2.66, 238.46], ["M9", 2.66, 247.46], ["M9", 8.66, 229.46], ["M9", 8.66, 238.46], ["M9", 8.66, 247.46], ["M9", 14.66, 229.46], ["M9", 14.66, 238.46], ["M9", 14.66, 247.46],
  ["M9", 50.66, 229.46], ["M9", 50.66, 238.46], ["M9", 50.66, 247.46], ["M9", 56.66, 229.46], ["M9", 56.66, 238.46], ["M9", 56.66, 247.46], ["M9", 62.66, 229.46], ["M9", 62.66, 238.46], ["M9", 62.66, 247.46], ["M9", 68.66, 229.46], ["M9", 68.66, 238.46], ["M9", 68.66, 247.46],
  ["M9", 104.66, 229.46], ["M9", 104.66, 238.46], ["M9", 104.66, 247.46], ["M9", 110.66, 229.46], ["M9", 110.66, 238.46], ["M9", 110.66, 247.46], ["M9", 116.66, 229.46], ["M9", 116.66, 238.46], ["M9", 116.66, 247.46],
  ["M9", 152.66, 229.46], ["M9", 152.66, 238.46], ["M9", 152.66, 247.46], ["M9", 158.66, 229.46], ["M9", 158.66, 238.46], ["M9", 158.66, 247.46], ["M9", 164.66, 229.46], ["M9", 164.66, 238.46], ["M9", 164.66, 247.46],
  ["M9", 200.66, 229.46], ["M9", 200.66, 238.46], ["M9", 200.66, 247.46], ["M9", 206.66, 229.46], ["M9", 206.66, 238.46], ["M9", 206.66, 247.46], ["M9", 212.66, 229.46], ["M9", 212.66, 238.46], ["M9", 212.66, 247.46], ["M9", 218.66, 229.46], ["M9", 218.66, 238.46], ["M9", 218.66, 247.46],
  ["M9", 254.66, 229.46], ["M9", 254.66, 238.46], ["M9", 254.66, 247.46], ["M9", 260.66, 229.46], ["M9", 260.66, 238.46], ["M9", 260.66, 247.46], ["M9", 266.66, 229.46], ["M9", 266.66, 238.46], ["M9", 266.66, 247.46],
  ["M9", 302.66, 229.46], ["M9", 302.66, 238.46], ["M9", 302.66, 247.46], ["M9", 308.66, 229.46], ["M9", 308.66, 238.46], ["M9", 308.66, 247.46], ["M9", 314.66, 229.46], ["M9", 314.66, 238.46], ["M9", 314.66, 247.46],
  ["M9", 350.66, 229.46], ["M9", 350.66, 238.46], ["M9", 350.66, 247.46], ["M9", 356.66, 229.46], ["M9", 356.66, 238.46], ["M9", 356.66, 247.46], ["M9", 362.66, 229.46], ["M9", 362.66, 238.46], ["M9", 362.66, 247.46], ["M9", 368.66, 229.46], ["M9", 368.66, 238.46], ["M9", 368.66, 247.46],
  ["M9", 404.66, 229.46], ["M9", 404.66, 238.46], ["M9", 404.66, 247.46], ["M9", 410.66, 229.46], ["M9", 410.66, 238.46], ["M9", 410.66, 247.46], ["M9", 416.66, 229.46], ["M9", 416.66, 238.46], ["M9", 416.66, 247.46],
  ["M9", 452.66, 229.46], ["M9", 452.66, 238.46], ["M9", 452.66, 247.46], ["M9", 458.66, 229.46], ["M9", 458.66, 238.46], ["M9", 458.66, 247.46], ["M9", 464.66, 229.46], ["M9", 464.66, 238.46], ["M9", 464.66, 247.46],
  ["M9", 2.66, 279.46], ["M9", 2.66, 288.46], ["M9", 2.66, 297.46], ["M9", 8.66, 279.46], ["M9", 8.66, 288.46], ["M9", 8.66, 297.46], ["M9", 14.66, 279.46], ["M9", 14.66, 288.46], ["M9", 14.66, 297.46],
  ["M9", 50.66, 279.46], ["M9", 50.66, 288.46], ["M9", 50.66, 297.46], ["M9", 56.66, 279.46], ["M9", 56.66, 288.46], ["M9", 56.66, 297.46], ["M9", 62.66, 279.46], ["M9", 62.66, 288.46], ["M9", 62.66, 297.46], ["M9", 68.66, 279.46], ["M9", 68.66, 288.46], ["M9", 68.66, 297.46],
  ["M9", 104.66, 279.46], ["M9", 104.66, 288.46], ["M9", 104.66, 297.46], ["M9", 110.66, 279.46], ["M9", 110.66, 288.46], ["M9", 110.66, 297.46], ["M9", 116.66, 279.46], ["M9", 116.66, 288.46], ["M9", 116.66, 297.46],
  ["M9", 152.66, 279.46], ["M9", 152.66, 288.46], ["M9", 152.66, 297.46], ["M9", 158.66, 279.46], ["M9", 158.66, 288.46], ["M9", 158.66, 297.46], ["M9", 164.66, 279.46], ["M9", 164.66, 288.46], ["M9", 164.66, 297.46],
  ["M9", 200.66, 279.46], ["M9", 200.66, 288.46], ["M9", 200.66, 297.46], ["M9", 206.66, 279.46], ["M9", 206.66, 288.46], ["M9", 206.66, 297.46], ["M9", 212.66, 279.46], ["M9", 212.66, 288.46], ["M9", 212.66, 297.46], ["M9", 218.66, 279.46], ["M9", 218.66, 288.46], ["M9", 218.66, 297.46],
  ["M9", 254.66, 279.46], ["M9", 254.66, 288.46], ["M9", 254.66, 297.46], ["M9", 260.66, 279.46], ["M9", 260.66, 288.46], ["M9", 260.66, 297.46], ["M9", 266.66, 279.46], ["M9", 266.66, 288.46], ["M9", 266.66, 297.46],
  ["M9", 302.66, 279.46], ["M9", 302.66, 288.46], ["M9", 302.66, 297.46], ["M9", 308.66, 279.46], ["M9", 308.66, 288.46], ["M9", 308.66, 297.46], ["M9", 314.66, 279.46], ["M9", 314.66, 288.46], ["M9", 314.66, 297.46],
  ["M9", 350.66, 279.46], ["M9", 350.66, 288.46], ["M9", 350.66, 297.46], ["M9", 356.66, 279.46], ["M9", 356.66, 288.46], ["M9", 356.66, 297.46], ["M9", 362.66, 279.46], ["M9", 362.66, 288.46], ["M9", 362.66, 297.46], ["M9", 368.66, 279.46], ["M9", 368.66, 288.46], ["M9", 368.66, 297.46],
  ["M9", 404.66, 279.46], ["M9", 404.66, 288.46], ["M9", 404.66, 297.46], ["M9", 410.66, 279.46], ["M9", 410.66, 288.46], ["M9", 410.66, 297.46], ["M9", 416.66, 279.46], ["M9", 416.66, 288.46], ["M9", 416.66, 297.46],
  ["M9", 452.66, 279.46], ["M9", 452.66, 288.46], ["M9", 452.66, 297.46], ["M9", 458.66, 279.46], ["M9", 458.66, 288.46], ["M9", 458.66, 297.46], ["M9", 464.66, 279.46], ["M9", 464.66, 288.46], ["M9", 464.66, 297.46],
  ["M9", 2.66, 329.46], ["M9", 2.66, 338.46], ["M9", 2.66, 347.46], ["M9", 8.66, 329.46], ["M9", 8.66, 338.46], ["M9", 8.66, 347.46], ["M9", 14.66, 329.46], ["M9", 14.66, 338.46], ["M9", 14.66, 347.46],
  ["M9", 50.66, 329.46], ["M9", 50.66, 338.46], ["M9", 50.66, 347.46], ["M9", 56.66, 329.46], ["M9", 56.66, 338.46], ["M9", 56.66, 347.46], ["M9", 62.66, 329.46], ["M9", 62.66, 338.46], ["M9", 62.66, 347.46], ["M9", 68.66, 329.46], ["M9", 68.66, 338.46], ["M9", 68.66, 347.46],
  ["M9", 104.66, 329.46], ["M9", 104.66, 338.46], ["M9", 104.66, 347.46], ["M9", 110.66, 329.46], ["M9", 110.66, 338.46], ["M9", 110.66, 347.46], ["M9", 116.66, 329.46], ["M9", 116.66, 338.46], ["M9", 116.66, 347.46],
  ["M9", 152.66, 329.46], ["M9", 152.66, 338.46], ["M9", 152.66, 347.46], ["M9", 158.66, 329.46], ["M9", 158.66, 338.46], ["M9", 158.66, 347.46], ["M9", 164.66, 329.46], ["M9", 164.66, 338.46], ["M9", 164.66, 347.46],
  ["M9", 200.66, 329.46], ["M9", 200.66, 338.46], ["M9", 200.66, 347.46], ["M9", 206.66, 329.46], ["M9", 206.66, 338.46], ["M9", 206.66, 347.46], ["M9", 212.66, 329.46], ["M9", 212.66, 338.46], ["M9", 212.66, 347.46], ["M9", 218.66, 329.46], ["M9", 218.66, 338.46], ["M9", 218.66, 347.46],
  ["M9", 254.66, 329.46], ["M9", 254.66, 338.46], ["M9", 254.66, 347.46], ["M9", 260.66, 329.46], ["M9", 260.66, 338.46], ["M9", 260.66, 347.46], ["M9", 266.66, 329.46], ["M9", 266.66, 338.46], ["M9", 266.66, 347.46],
  ["M9", 302.66, 329.46], ["M9", 302.66, 338.46], ["M9", 302.66, 347.46], ["M9", 308.66, 329.46], ["M9", 308.66, 338.46], ["M9", 308.66, 347.46], ["M9", 314.66, 329.46], ["M9", 314.66, 338.46], ["M9", 314.66, 347.46],
  ["M9", 350.66, 329.46], ["M9", 350.66, 338.46], ["M9", 350.66, 347.46], ["M9", 356.66, 329.46], ["M9", 356.66, 338.46], ["M9", 356.66, 347.46], ["M9", 362.66, 329.46], ["M9", 362.66, 338.46], ["M9", 362.66, 347.46], ["M9", 368.66, 329.46], ["M9", 368.66, 338.46], ["M9", 368.66, 347.46],
  ["M9", 404.66, 329.46], ["M9", 404.66, 338.46], ["M9", 404.66, 347.46], ["M9", 410.66, 329.46], ["M9", 410.66, 338.46], ["M9", 410.66, 347.46], ["M9", 416.66, 329.46], ["M9", 416.66, 338.46], ["M9", 416.66, 347.46],
  ["M9", 452.66, 329.46], ["M9", 452.66, 338.46], ["M9", 452.66, 347.46], ["M9", 458.66, 329.46], ["M9", 458.66, 338.46], ["M9", 458.66, 347.46], ["M9", 464.66, 329.46], ["M9", 464.66, 338.46], ["M9", 464.66, 347.46],
]
