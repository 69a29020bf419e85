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

# Bump grid feed: VDD on the M9 straps at x = 25 + 50i um, VSS at x = 50 + 50i um
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 475.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0], ["M9", 375.0, 175.0], ["M9", 425.0, 175.0], ["M9", 475.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0], ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0], ["M9", 375.0, 225.0], ["M9", 425.0, 225.0], ["M9", 475.0, 225.0],
  ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0], ["M9", 175.0, 275.0], ["M9", 225.0, 275.0], ["M9", 275.0, 275.0], ["M9", 325.0, 275.0], ["M9", 375.0, 275.0], ["M9", 425.0, 275.0], ["M9", 475.0, 275.0],
]
sources.VSS = [
  ["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0], ["M9", 250.0, 25.0], ["M9", 300.0, 25.0], ["M9", 350.0, 25.0], ["M9", 400.0, 25.0], ["M9", 450.0, 25.0],
  ["M9", 50.0, 75.0], ["M9", 100.0, 75.0], ["M9", 150.0, 75.0], ["M9", 200.0, 75.0], ["M9", 250.0, 75.0], ["M9", 300.0, 75.0], ["M9", 350.0, 75.0], ["M9", 400.0, 75.0], ["M9", 450.0, 75.0],
  ["M9", 50.0, 125.0], ["M9", 100.0, 125.0], ["M9", 150.0, 125.0], ["M9", 200.0, 125.0], ["M9", 250.0, 125.0], ["M9", 300.0, 125.0], ["M9", 350.0, 125.0], ["M9", 400.0, 125.0], ["M9", 450.0, 125.0],
  ["M9", 50.0, 175.0], ["M9", 100.0, 175.0], ["M9", 150.0, 175.0], ["M9", 200.0, 175.0], ["M9", 250.0, 175.0], ["M9", 300.0, 175.0], ["M9", 350.0, 175.0], ["M9", 400.0, 175.0], ["M9", 450.0, 175.0],
  ["M9", 50.0, 225.0], ["M9", 100.0, 225.0], ["M9", 150.0, 225.0], ["M9", 200.0, 225.0], ["M9", 250.0, 225.0], ["M9", 300.0, 225.0], ["M9", 350.0, 225.0], ["M9", 400.0, 225.0], ["M9", 450.0, 225.0],
  ["M9", 50.0, 275.0], ["M9", 100.0, 275.0], ["M9", 150.0, 275.0], ["M9", 200.0, 275.0], ["M9", 250.0, 275.0], ["M9", 300.0, 275.0], ["M9", 350.0, 275.0], ["M9", 400.0, 275.0], ["M9", 450.0, 275.0],
]
