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
reason = "the flow swaps every flop for a scan flop, stitches the four chains by location after global placement, and stitches them again on the slice's clock tree, by leaf in falling order of clock arrival at FF, with a DLLx1 lockup latch on a hop whose hold slack stays below -30 ps (none on this layout)"

[[allow]]
what = "unread_input"
names = ["qm_data[39]", "qm_data[40]", "qm_data[41]", "qm_data[42]", "qm_data[43]", "qm_data[44]",
         "qm_data[45]", "qm_data[46]", "qm_data[47]", "qm_data[48]", "qm_data[49]", "qm_data[50]",
         "qm_data[51]", "qm_data[52]", "qm_data[53]", "qm_data[54]", "qm_data[55]", "qm_data[56]",
         "qm_data[57]", "qm_data[58]", "qm_data[59]", "qm_data[60]", "qm_data[61]", "qm_data[62]",
         "qm_data[63]"]
reason = "write data bits 7 to 31 of a register write; the slice's limit registers are bits [6:0]"

[[allow]]
what = "constant_output"
names = ["irq_data[9]", "qm_rsp[11]"]
reason = "the top bit of the 6-bit vector field (32 vectors) and of the 8-bit count field (counts reach 64)"

[[extra_bench]]
top = "nsrm_bind_tb"
files = ["rtl/top/*.sv", "tb/nsrm_tb.sv", "tb/nsrm_link_checker.sv", "tb/nsrm_bind_tb.sv"]
plusargs = ["+case=workload", "+case=map_row", "+case=mask_window", "+case=reset_core"]
