# Sign-off of one hardened slice. Port budgets are the slice's share of the
# top's, derived in the plan (Floorplan and timing budgets).
include = "signoff/rtb_slice.limits.toml"
design = "designs/rtb_slice.json"

[files]
synth = "build/rtb_slice/1_synth.v"
odb = "build/rtb_slice/6_final.odb"
gds = "build/rtb_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rtb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rtb_slice.shift.sdc"]

# Spine pins: flop to flop through top wiring
[[timing.port]]
name = ["ev_*", "crd_*", "rpl_*", "tmr_*", "reg_*", "rst_n", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Die-side pins: the top's budget plus its buffered route to the pins.
# The refetch outputs cross a slice at the top, so they leave it more.
[[timing.port]]
name = ["in_*", "rf_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rf_valid", "rf_data*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.80]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The top's timer wheel macro, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location in the layout"

[[allow]]
what = "unread_input"
names = ["in_tuser[6]", "in_tuser[7]"]
reason = "the port gives the slice, so tuser bits 7:6 (the pair number's slice bits) are not read, as the interface specification says (Ingress)"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "every slice register is either cleared by a write of any value (the RC counters) or read-only (FREE, where writes are ignored), as the interface specification says (Registers and Register ring), so the slice keeps no write data"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
