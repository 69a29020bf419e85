# Subsystem top, with the eight slices as one hardened block
include = "signoff/nsrm_top.limits.toml"
design = "designs/nsrm_top.json"

[files]
synth = "build/nsrm_top/synth.v"
odb = "build/nsrm_top/final.odb"
gds = "build/nsrm_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/nsrm_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/nsrm_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "nsrm_slice"
lef = "build/nsrm_slice/nsrm_slice.lef"
gds = "build/nsrm_slice/final.gds"
lib = { slow = "build/nsrm_slice/nsrm_slice_SS.lib", typical = "build/nsrm_slice/nsrm_slice_TT.lib", fast = "build/nsrm_slice/nsrm_slice_FF.lib" }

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
reason = "the flow swaps every flop of the top for a scan flop and stitches its chains by location after global placement"

[[allow]]
what = "constant_output"
names = ["cmd_out_data[68]", "cmd_out_data[69]", "cmd_out_data[70]", "cmd_out_data[71]",
         "vec_data[7]", "vec_data[14]", "vec_data[15]"]
reason = "the top four status bits (every status code fits in four), the top function bit (128 functions) and the top two vector-number bits (32 vectors)"

# The slices' constant field bits have no timing arc in the slice's views
[[crossing]]
scheme = "static"
from = ["u_slice*.irq_data[9]", "u_slice*.qm_rsp[11]"]
reason = "constant 0 inside every slice: the top bit of the 6-bit vector field and of the 8-bit count field"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-stage reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester drives the resets synchronously to the shift clock"

# Register port, by the flat names that synthesis gives the registers
[[crossing]]
scheme = "synchroniser"
from = ["request_level*"]
reason = "the four-phase request level, from reg_clk into core_clk"

[[crossing]]
scheme = "qualified"
from = ["request_write*", "request_address*", "request_wdata*"]
reason = "write enable, address and data are held from the accepted request until the core side has gone back to idle"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy*", "core_done*"]
reason = "the busy and done levels of the core side, back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["core_rdata*"]
reason = "read data is held from the done level until the request level falls"

[[extra_bench]]
top = "nsrm_bind_tb"
files = ["tb/nsrm_tb.sv", "tb/nsrm_link_checker.sv", "tb/nsrm_bind_tb.sv"]
plusargs = ["+case=workload", "+case=map_row", "+case=mask_window", "+case=reset_core"]

# Bump grid feed at a 50 um pitch, on every other M9 strap: VDD at
# x = 9.226 + 50i um, VSS at x = 31.026 + 50i um
[power]
sources.VDD = [
  ["M9", 9.226, 25.0], ["M9", 59.226, 25.0], ["M9", 109.226, 25.0], ["M9", 159.226, 25.0], ["M9", 209.226, 25.0], ["M9", 259.226, 25.0], ["M9", 309.226, 25.0], ["M9", 359.226, 25.0], ["M9", 409.226, 25.0], ["M9", 459.226, 25.0],
  ["M9", 9.226, 75.0], ["M9", 59.226, 75.0], ["M9", 109.226, 75.0], ["M9", 159.226, 75.0], ["M9", 209.226, 75.0], ["M9", 259.226, 75.0], ["M9", 309.226, 75.0], ["M9", 359.226, 75.0], ["M9", 409.226, 75.0], ["M9", 459.226, 75.0],
  ["M9", 9.226, 125.0], ["M9", 59.226, 125.0], ["M9", 109.226, 125.0], ["M9", 159.226, 125.0], ["M9", 209.226, 125.0], ["M9", 259.226, 125.0], ["M9", 309.226, 125.0], ["M9", 359.226, 125.0], ["M9", 409.226, 125.0], ["M9", 459.226, 125.0],
  ["M9", 9.226, 175.0], ["M9", 59.226, 175.0], ["M9", 109.226, 175.0], ["M9", 159.226, 175.0], ["M9", 209.226, 175.0], ["M9", 259.226, 175.0], ["M9", 309.226, 175.0], ["M9", 359.226, 175.0], ["M9", 409.226, 175.0], ["M9", 459.226, 175.0],
  ["M9", 9.226, 225.0], ["M9", 59.226, 225.0], ["M9", 109.226, 225.0], ["M9", 159.226, 225.0], ["M9", 209.226, 225.0], ["M9", 259.226, 225.0], ["M9", 309.226, 225.0], ["M9", 359.226, 225.0], ["M9", 409.226, 225.0], ["M9", 459.226, 225.0],
  ["M9", 9.226, 275.0], ["M9", 59.226, 275.0], ["M9", 109.226, 275.0], ["M9", 159.226, 275.0], ["M9", 209.226, 275.0], ["M9", 259.226, 275.0], ["M9", 309.226, 275.0], ["M9", 359.226, 275.0], ["M9", 409.226, 275.0], ["M9", 459.226, 275.0],
]
sources.VSS = [
  ["M9", 31.026, 25.0], ["M9", 81.026, 25.0], ["M9", 131.026, 25.0], ["M9", 181.026, 25.0], ["M9", 231.026, 25.0], ["M9", 281.026, 25.0], ["M9", 331.026, 25.0], ["M9", 381.026, 25.0], ["M9", 431.026, 25.0], ["M9", 481.026, 25.0],
  ["M9", 31.026, 75.0], ["M9", 81.026, 75.0], ["M9", 131.026, 75.0], ["M9", 181.026, 75.0], ["M9", 231.026, 75.0], ["M9", 281.026, 75.0], ["M9", 331.026, 75.0], ["M9", 381.026, 75.0], ["M9", 431.026, 75.0], ["M9", 481.026, 75.0],
  ["M9", 31.026, 125.0], ["M9", 81.026, 125.0], ["M9", 131.026, 125.0], ["M9", 181.026, 125.0], ["M9", 231.026, 125.0], ["M9", 281.026, 125.0], ["M9", 331.026, 125.0], ["M9", 381.026, 125.0], ["M9", 431.026, 125.0], ["M9", 481.026, 125.0],
  ["M9", 31.026, 175.0], ["M9", 81.026, 175.0], ["M9", 131.026, 175.0], ["M9", 181.026, 175.0], ["M9", 231.026, 175.0], ["M9", 281.026, 175.0], ["M9", 331.026, 175.0], ["M9", 381.026, 175.0], ["M9", 431.026, 175.0], ["M9", 481.026, 175.0],
  ["M9", 31.026, 225.0], ["M9", 81.026, 225.0], ["M9", 131.026, 225.0], ["M9", 181.026, 225.0], ["M9", 231.026, 225.0], ["M9", 281.026, 225.0], ["M9", 331.026, 225.0], ["M9", 381.026, 225.0], ["M9", 431.026, 225.0], ["M9", 481.026, 225.0],
  ["M9", 31.026, 275.0], ["M9", 81.026, 275.0], ["M9", 131.026, 275.0], ["M9", 181.026, 275.0], ["M9", 231.026, 275.0], ["M9", 281.026, 275.0], ["M9", 331.026, 275.0], ["M9", 381.026, 275.0], ["M9", 431.026, 275.0], ["M9", 481.026, 275.0],
]
