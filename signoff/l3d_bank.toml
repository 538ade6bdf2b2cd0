include = "signoff/l3d_bank.limits.toml"
design = "designs/l3d_bank.json"

[files]
synth = "build/l3d_bank/results/asap7/l3d_bank/base/1_2_yosys.v"
odb = "build/l3d_bank/results/asap7/l3d_bank/eco/6_final.odb"
gds = "build/l3d_bank/results/asap7/l3d_bank/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/l3d_bank.sdc", "flow/constraints/l3d_bank_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/l3d_bank.sdc", "flow/constraints/l3d_bank_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l3d_bank.sdc", "flow/constraints/l3d_bank_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/l3d_bank.sdc", "flow/constraints/l3d_bank_scan.sdc"]

# PORT BUDGETS
# Every bank port is registered inside. The broadcast from steer_q arrives by 500 ps and changes
# no earlier than 40 ps, which the top holds against the bank's view, and the outputs leave by
# 400 ps for the return merge at the top.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.04, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.4, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# BANK BENCH
# The slice holds the banks in reset a cycle longer than its steering, so their reset shows only here.
[[extra_bench]]
top = "l3d_bank_tb"
files = ["tb/l3d_fault_pkg.sv", "tb/l3d_bank_tb.sv"]
plusargs = ["+test=reset"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after global placement; the RTL ties scan_out low"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rsp_beat"]
reason = "at 8 decode lanes every line returns in a single beat, so rsp_beat is 0; the port is live below 8 lanes and stays so that one bank interface serves every lane count"
