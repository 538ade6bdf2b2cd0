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
