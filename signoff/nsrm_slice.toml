# Slice partition, as the flow builds it
include = "signoff/nsrm_slice.limits.toml"
design = "designs/nsrm_slice.json"

[files]
synth = "build/nsrm_slice/synth.v"
odb = "build/nsrm_slice/final.odb"
gds = "build/nsrm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/nsrm_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/nsrm_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets: 350 ps inside the slice for every boundary path, the rest of
# the period for the top's wire between its station and the slice pin
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the four chains by location after global placement"

[[extra_bench]]
top = "nsrm_bind_tb"
files = ["rtl/top/*.sv", "tb/nsrm_tb.sv", "tb/nsrm_link_checker.sv", "tb/nsrm_bind_tb.sv"]
plusargs = ["+case=workload", "+case=map_row", "+case=mask_window", "+case=reset_core"]
