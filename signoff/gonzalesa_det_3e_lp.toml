# ------------------------------------------------------------------
# gonzalesa_det_3e_lp.toml
# Sign-off of release 2.1's low-power top level
# ------------------------------------------------------------------

include  = "signoff/gonzalesa_det_3e_lp.limits.toml"
design   = "derivative/design_3e_lp.json"
patience = 4

[files]
synth = "build/gonzalesa_det_3e_lp/synth.v"
def   = "build/gonzalesa_det_3e_lp/final.def"
gds   = "build/gonzalesa_det_3e_lp/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gonzalesa_det_3e_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gonzalesa_det_3e_shift.sdc"]

# ------------------------------------------------------------------
# Ports the specification gives no budget
# ------------------------------------------------------------------

# clocks and asynchronous resets, driven like every other input
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "presetn"]
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports carry nothing in functional mode. They keep a tenth of
# their chain's period so that the chain ends stay near the pins.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 3.0

# The tester drives and strobes every port at 100 MHz with the APB's
# budget. The resets stay released while the chains shift.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3.0

# ------------------------------------------------------------------
# Macro and inserted test logic
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened engine, simulated as its RTL. Its views are those that
# make engine-views writes from the engine's signed-off layout.
[[macro]]
name = "gd_engine"
lef  = "build/gd_engine_lp/views/gd_engine.lef"
gds  = "build/gd_engine_lp/views/gd_engine.gds"
lib  = { slow = "build/gd_engine_lp/views/gd_engine_SS.lib", typical = "build/gd_engine_lp/views/gd_engine_TT.lib", fast = "build/gd_engine_lp/views/gd_engine_FF.lib" }
report = "build/signoff/gd_engine_lp/report.json"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["penable",
          "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB slave starts an access on psel and answers only after the access phase has begun, so penable adds nothing; no register is wider than six bits"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin enters its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*u_apb*req_write*", "*u_apb*req_addr*", "*u_apb*req_wdata*"]
reason = "request fields are held while the request is high, and the core clock captures them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["*u_regs*ack_err*", "*u_regs*ack_rdata*"]
reason = "answer registers load only as the acknowledge rises, and the APB clock reads them once the synchronized acknowledge is high"

# The handshake's request, acknowledge and core reset flag. The entries
# above take the data fields that share their names' stems.
[[crossing]]
scheme = "synchroniser"
from   = ["*u_apb*req*", "*u_regs*ack*", "*u_regs*core_rst*"]
reason = "each goes through a two-flop synchronizer in the other clock's domain"

# ------------------------------------------------------------------
# Release 2.0's top
# ------------------------------------------------------------------

# The top is release 2.0's routed top after the ECO stage alone, so its
# ports, pins and outline stay those of 2.0's hand-off.
[frozen]
start = "build/gonzalesa_det_3e/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# The block's standard-cell power at least 10% below 2.0's, with the
# SRAMs' estimates unchanged: 2.0's top power less that share. The power
# report of 2.0 derives the figure.
[[goal]]
figure = "power_mw"
max    = 135.19

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# Release 1.0's bumps on this die: 40 um pitch on each rail, each a 16 um
# pad, fed as points along the rail's M9 straps under the pad.
# scripts/power_sources.py writes them from the floorplan and checks them
# against the final layout.
sources.VDD = [
  ["M9", 12.670, 15.835], ["M9", 12.670, 19.835], ["M9", 12.670, 23.835], ["M9", 12.670, 27.835], ["M9", 12.670, 31.835], ["M9", 22.670, 15.835], ["M9", 22.670, 19.835], ["M9", 22.670, 23.835], ["M9", 22.670, 27.835], ["M9", 22.670, 31.835],
  ["M9", 52.670, 15.835], ["M9", 52.670, 19.835], ["M9", 52.670, 23.835], ["M9", 52.670, 27.835], ["M9", 52.670, 31.835], ["M9", 62.670, 15.835], ["M9", 62.670, 19.835], ["M9", 62.670, 23.835], ["M9", 62.670, 27.835], ["M9", 62.670, 31.835],
  ["M9", 92.670, 15.835], ["M9", 92.670, 19.835], ["M9", 92.670, 23.835], ["M9", 92.670, 27.835], ["M9", 92.670, 31.835], ["M9", 102.670, 15.835], ["M9", 102.670, 19.835], ["M9", 102.670, 23.835], ["M9", 102.670, 27.835], ["M9", 102.670, 31.835],
  ["M9", 132.670, 15.835], ["M9", 132.670, 19.835], ["M9", 132.670, 23.835], ["M9", 132.670, 27.835], ["M9", 132.670, 31.835], ["M9", 142.670, 15.835], ["M9", 142.670, 19.835], ["M9", 142.670, 23.835], ["M9", 142.670, 27.835], ["M9", 142.670, 31.835],
  ["M9", 172.670, 15.835], ["M9", 172.670, 19.835], ["M9", 172.670, 23.835], ["M9", 172.670, 27.835], ["M9", 172.670, 31.835], ["M9", 182.670, 15.835], ["M9", 182.670, 19.835], ["M9", 182.670, 23.835], ["M9", 182.670, 27.835], ["M9", 182.670, 31.835],
  ["M9", 212.670, 15.835], ["M9", 212.670, 19.835], ["M9", 212.670, 23.835], ["M9", 212.670, 27.835], ["M9", 212.670, 31.835], ["M9", 222.670, 15.835], ["M9", 222.670, 19.835], ["M9", 222.670, 23.835], ["M9", 222.670, 27.835], ["M9", 222.670, 31.835],
  ["M9", 252.670, 15.835], ["M9", 252.670, 19.835], ["M9", 252.670, 23.835], ["M9", 252.670, 27.835], ["M9", 252.670, 31.835], ["M9", 262.670, 15.835], ["M9", 262.670, 19.835], ["M9", 262.670, 23.835], ["M9", 262.670, 27.835], ["M9", 262.670, 31.835],
  ["M9", 292.670, 15.835], ["M9", 292.670, 19.835], ["M9", 292.670, 23.835], ["M9", 292.670, 27.835], ["M9", 292.670, 31.835], ["M9", 302.670, 15.835], ["M9", 302.670, 19.835], ["M9", 302.670, 23.835], ["M9", 302.670, 27.835], ["M9", 302.670, 31.835],
  ["M9", 12.670, 55.835], ["M9", 12.670, 59.835], ["M9", 12.670, 63.835], ["M9", 12.670, 67.835], ["M9", 12.670, 71.835], ["M9", 22.670, 55.835], ["M9", 22.670, 59.835], ["M9", 22.670, 63.835], ["M9", 22.670, 67.835], ["M9", 22.670, 71.835],
  ["M9", 52.670, 55.835], ["M9", 52.670, 59.835], ["M9", 52.670, 63.835], ["M9", 52.670, 67.835], ["M9", 52.670, 71.835], ["M9", 62.670, 55.835], ["M9", 62.670, 59.835], ["M9", 62.670, 63.835], ["M9", 62.670, 67.835], ["M9", 62.670, 71.835],
  ["M9", 92.670, 55.835], ["M9", 92.670, 59.835], ["M9", 92.670, 63.835], ["M9", 92.670, 67.835], ["M9", 92.670, 71.835], ["M9", 102.670, 55.835], ["M9", 102.670, 59.835], ["M9", 102.670, 63.835], ["M9", 102.670, 67.835], ["M9", 102.670, 71.835],
  ["M9", 132.670, 55.835], ["M9", 132.670, 59.835], ["M9", 132.670, 63.835], ["M9", 132.670, 67.835], ["M9", 132.670, 71.835], ["M9", 142.670, 55.835], ["M9", 142.670, 59.835], ["M9", 142.670, 63.835], ["M9", 142.670, 67.835], ["M9", 142.670, 71.835],
  ["M9", 172.670, 55.835], ["M9", 172.670, 59.835], ["M9", 172.670, 63.835], ["M9", 172.670, 67.835], ["M9", 172.670, 71.835], ["M9", 182.670, 55.835], ["M9", 182.670, 59.835], ["M9", 182.670, 63.835], ["M9", 182.670, 67.835], ["M9", 182.670, 71.835],
  ["M9", 212.670, 55.835], ["M9", 212.670, 59.835], ["M9", 212.670, 63.835], ["M9", 212.670, 67.835], ["M9", 212.670, 71.835], ["M9", 222.670, 55.835], ["M9", 222.670, 59.835], ["M9", 222.670, 63.835], ["M9", 222.670, 67.835], ["M9", 222.670, 71.835],
  ["M9", 252.670, 55.835], ["M9", 252.670, 59.835], ["M9", 252.670, 63.835], ["M9", 252.670, 67.835], ["M9", 252.670, 71.835], ["M9", 262.670, 55.835], ["M9", 262.670, 59.835], ["M9", 262.670, 63.835], ["M9", 262.670, 67.835], ["M9", 262.670, 71.835],
  ["M9", 292.670, 55.835], ["M9", 292.670, 59.835], ["M9", 292.670, 63.835], ["M9", 292.670, 67.835], ["M9", 292.670, 71.835], ["M9", 302.670, 55.835], ["M9", 302.670, 59.835], ["M9", 302.670, 63.835], ["M9", 302.670, 67.835], ["M9", 302.670, 71.835],
  ["M9", 12.670, 95.835], ["M9", 12.670, 99.835], ["M9", 12.670, 103.835], ["M9", 12.670, 107.835], ["M9", 12.670, 111.835], ["M9", 22.670, 95.835], ["M9", 22.670, 99.835], ["M9", 22.670, 103.835], ["M9", 22.670, 107.835], ["M9", 22.670, 111.835],
  ["M9", 52.670, 95.835], ["M9", 52.670, 99.835], ["M9", 52.670, 103.835], ["M9", 52.670, 107.835], ["M9", 52.670, 111.835], ["M9", 62.670, 95.835], ["M9", 62.670, 99.835], ["M9", 62.670, 103.835], ["M9", 62.670, 107.835], ["M9", 62.670, 111.835],
  ["M9", 92.670, 95.835], ["M9", 92.670, 99.835], ["M9", 92.670, 103.835], ["M9", 92.670, 107.835], ["M9", 92.670, 111.835], ["M9", 102.670, 95.835], ["M9", 102.670, 99.835], ["M9", 102.670, 103.835], ["M9", 102.670, 107.835], ["M9", 102.670, 111.835],
  ["M9", 132.670, 95.835], ["M9", 132.670, 99.835], ["M9", 132.670, 103.835], ["M9", 132.670, 107.835], ["M9", 132.670, 111.835], ["M9", 142.670, 95.835], ["M9", 142.670, 99.835], ["M9", 142.670, 103.835], ["M9", 142.670, 107.835], ["M9", 142.670, 111.835],
  ["M9", 172.670, 95.835], ["M9", 172.670, 99.835], ["M9", 172.670, 103.835], ["M9", 172.670, 107.835], ["M9", 172.670, 111.835], ["M9", 182.670, 95.835], ["M9", 182.670, 99.835], ["M9", 182.670, 103.835], ["M9", 182.670, 107.835], ["M9", 182.670, 111.835],
  ["M9", 212.670, 95.835], ["M9", 212.670, 99.835], ["M9", 212.670, 103.835], ["M9", 212.670, 107.835], ["M9", 212.670, 111.835], ["M9", 222.670, 95.835], ["M9", 222.670, 99.835], ["M9", 222.670, 103.835], ["M9", 222.670, 107.835], ["M9", 222.670, 111.835],
  ["M9", 252.670, 95.835], ["M9", 252.670, 99.835], ["M9", 252.670, 103.835], ["M9", 252.670, 107.835], ["M9", 252.670, 111.835], ["M9", 262.670, 95.835], ["M9", 262.670, 99.835], ["M9", 262.670, 103.835], ["M9", 262.670, 107.835], ["M9", 262.670, 111.835],
  ["M9", 292.670, 95.835], ["M9", 292.670, 99.835], ["M9", 292.670, 103.835], ["M9", 292.670, 107.835], ["M9", 292.670, 111.835], ["M9", 302.670, 95.835], ["M9", 302.670, 99.835], ["M9", 302.670, 103.835], ["M9", 302.670, 107.835], ["M9", 302.670, 111.835],
  ["M9", 12.670, 135.835], ["M9", 12.670, 139.835], ["M9", 12.670, 143.835], ["M9", 12.670, 147.835], ["M9", 12.670, 151.835], ["M9", 22.670, 135.835], ["M9", 22.670, 139.835], ["M9", 22.670, 143.835], ["M9", 22.670, 147.835], ["M9", 22.670, 151.835],
  ["M9", 52.670, 135.835], ["M9", 52.670, 139.835], ["M9", 52.670, 143.835], ["M9", 52.670, 147.835], ["M9", 52.670, 151.835], ["M9", 62.670, 135.835], ["M9", 62.670, 139.835], ["M9", 62.670, 143.835], ["M9", 62.670, 147.835], ["M9", 62.670, 151.835],
  ["M9", 92.670, 135.835], ["M9", 92.670, 139.835], ["M9", 92.670, 143.835], ["M9", 92.670, 147.835], ["M9", 92.670, 151.835], ["M9", 102.670, 135.835], ["M9", 102.670, 139.835], ["M9", 102.670, 143.835], ["M9", 102.670, 147.835], ["M9", 102.670, 151.835],
  ["M9", 132.670, 135.835], ["M9", 132.670, 139.835], ["M9", 132.670, 143.835], ["M9", 132.670, 147.835], ["M9", 132.670, 151.835], ["M9", 142.670, 135.835], ["M9", 142.670, 139.835], ["M9", 142.670, 143.835], ["M9", 142.670, 147.835], ["M9", 142.670, 151.835],
  ["M9", 172.670, 135.835], ["M9", 172.670, 139.835], ["M9", 172.670, 143.835], ["M9", 172.670, 147.835], ["M9", 172.670, 151.835], ["M9", 182.670, 135.835], ["M9", 182.670, 139.835], ["M9", 182.670, 143.835], ["M9", 182.670, 147.835], ["M9", 182.670, 151.835],
  ["M9", 212.670, 135.835], ["M9", 212.670, 139.835], ["M9", 212.670, 143.835], ["M9", 212.670, 147.835], ["M9", 212.670, 151.835], ["M9", 222.670, 135.835], ["M9", 222.670, 139.835], ["M9", 222.670, 143.835], ["M9", 222.670, 147.835], ["M9", 222.670, 151.835],
  ["M9", 252.670, 135.835], ["M9", 252.670, 139.835], ["M9", 252.670, 143.835], ["M9", 252.670, 147.835], ["M9", 252.670, 151.835], ["M9", 262.670, 135.835], ["M9", 262.670, 139.835], ["M9", 262.670, 143.835], ["M9", 262.670, 147.835], ["M9", 262.670, 151.835],
  ["M9", 292.670, 135.835], ["M9", 292.670, 139.835], ["M9", 292.670, 143.835], ["M9", 292.670, 147.835], ["M9", 292.670, 151.835], ["M9", 302.670, 135.835], ["M9", 302.670, 139.835], ["M9", 302.670, 143.835], ["M9", 302.670, 147.835], ["M9", 302.670, 151.835],
]
sources.VSS = [
  ["M9", 37.670, 15.835], ["M9", 37.670, 19.835], ["M9", 37.670, 23.835], ["M9", 37.670, 27.835], ["M9", 37.670, 31.835],
  ["M9", 77.670, 15.835], ["M9", 77.670, 19.835], ["M9", 77.670, 23.835], ["M9", 77.670, 27.835], ["M9", 77.670, 31.835],
  ["M9", 117.670, 15.835], ["M9", 117.670, 19.835], ["M9", 117.670, 23.835], ["M9", 117.670, 27.835], ["M9", 117.670, 31.835],
  ["M9", 157.670, 15.835], ["M9", 157.670, 19.835], ["M9", 157.670, 23.835], ["M9", 157.670, 27.835], ["M9", 157.670, 31.835],
  ["M9", 197.670, 15.835], ["M9", 197.670, 19.835], ["M9", 197.670, 23.835], ["M9", 197.670, 27.835], ["M9", 197.670, 31.835],
  ["M9", 237.670, 15.835], ["M9", 237.670, 19.835], ["M9", 237.670, 23.835], ["M9", 237.670, 27.835], ["M9", 237.670, 31.835],
  ["M9", 277.670, 15.835], ["M9", 277.670, 19.835], ["M9", 277.670, 23.835], ["M9", 277.670, 27.835], ["M9", 277.670, 31.835],
  ["M9", 317.670, 15.835], ["M9", 317.670, 19.835], ["M9", 317.670, 23.835], ["M9", 317.670, 27.835], ["M9", 317.670, 31.835],
  ["M9", 37.670, 55.835], ["M9", 37.670, 59.835], ["M9", 37.670, 63.835], ["M9", 37.670, 67.835], ["M9", 37.670, 71.835],
  ["M9", 77.670, 55.835], ["M9", 77.670, 59.835], ["M9", 77.670, 63.835], ["M9", 77.670, 67.835], ["M9", 77.670, 71.835],
  ["M9", 117.670, 55.835], ["M9", 117.670, 59.835], ["M9", 117.670, 63.835], ["M9", 117.670, 67.835], ["M9", 117.670, 71.835],
  ["M9", 157.670, 55.835], ["M9", 157.670, 59.835], ["M9", 157.670, 63.835], ["M9", 157.670, 67.835], ["M9", 157.670, 71.835],
  ["M9", 197.670, 55.835], ["M9", 197.670, 59.835], ["M9", 197.670, 63.835], ["M9", 197.670, 67.835], ["M9", 197.670, 71.835],
  ["M9", 237.670, 55.835], ["M9", 237.670, 59.835], ["M9", 237.670, 63.835], ["M9", 237.670, 67.835], ["M9", 237.670, 71.835],
  ["M9", 277.670, 55.835], ["M9", 277.670, 59.835], ["M9", 277.670, 63.835], ["M9", 277.670, 67.835], ["M9", 277.670, 71.835],
  ["M9", 317.670, 55.835], ["M9", 317.670, 59.835], ["M9", 317.670, 63.835], ["M9", 317.670, 67.835], ["M9", 317.670, 71.835],
  ["M9", 37.670, 95.835], ["M9", 37.670, 99.835], ["M9", 37.670, 103.835], ["M9", 37.670, 107.835], ["M9", 37.670, 111.835],
  ["M9", 77.670, 95.835], ["M9", 77.670, 99.835], ["M9", 77.670, 103.835], ["M9", 77.670, 107.835], ["M9", 77.670, 111.835],
  ["M9", 117.670, 95.835], ["M9", 117.670, 99.835], ["M9", 117.670, 103.835], ["M9", 117.670, 107.835], ["M9", 117.670, 111.835],
  ["M9", 157.670, 95.835], ["M9", 157.670, 99.835], ["M9", 157.670, 103.835], ["M9", 157.670, 107.835], ["M9", 157.670, 111.835],
  ["M9", 197.670, 95.835], ["M9", 197.670, 99.835], ["M9", 197.670, 103.835], ["M9", 197.670, 107.835], ["M9", 197.670, 111.835],
  ["M9", 237.670, 95.835], ["M9", 237.670, 99.835], ["M9", 237.670, 103.835], ["M9", 237.670, 107.835], ["M9", 237.670, 111.835],
  ["M9", 277.670, 95.835], ["M9", 277.670, 99.835], ["M9", 277.670, 103.835], ["M9", 277.670, 107.835], ["M9", 277.670, 111.835],
  ["M9", 317.670, 95.835], ["M9", 317.670, 99.835], ["M9", 317.670, 103.835], ["M9", 317.670, 107.835], ["M9", 317.670, 111.835],
  ["M9", 37.670, 135.835], ["M9", 37.670, 139.835], ["M9", 37.670, 143.835], ["M9", 37.670, 147.835], ["M9", 37.670, 151.835],
  ["M9", 77.670, 135.835], ["M9", 77.670, 139.835], ["M9", 77.670, 143.835], ["M9", 77.670, 147.835], ["M9", 77.670, 151.835],
  ["M9", 117.670, 135.835], ["M9", 117.670, 139.835], ["M9", 117.670, 143.835], ["M9", 117.670, 147.835], ["M9", 117.670, 151.835],
  ["M9", 157.670, 135.835], ["M9", 157.670, 139.835], ["M9", 157.670, 143.835], ["M9", 157.670, 147.835], ["M9", 157.670, 151.835],
  ["M9", 197.670, 135.835], ["M9", 197.670, 139.835], ["M9", 197.670, 143.835], ["M9", 197.670, 147.835], ["M9", 197.670, 151.835],
  ["M9", 237.670, 135.835], ["M9", 237.670, 139.835], ["M9", 237.670, 143.835], ["M9", 237.670, 147.835], ["M9", 237.670, 151.835],
  ["M9", 277.670, 135.835], ["M9", 277.670, 139.835], ["M9", 277.670, 143.835], ["M9", 277.670, 147.835], ["M9", 277.670, 151.835],
  ["M9", 317.670, 135.835], ["M9", 317.670, 139.835], ["M9", 317.670, 143.835], ["M9", 317.670, 147.835], ["M9", 317.670, 151.835],
]
