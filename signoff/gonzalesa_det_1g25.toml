# ------------------------------------------------------------------
# gonzalesa_det_1g25.toml
# Sign-off of release 1.2, the 1.25 GHz grade
# ------------------------------------------------------------------

include  = "signoff/gonzalesa_det_1g25.limits.toml"
design   = "grade/design_1g25.json"
patience = 3

[files]
synth = "build/gonzalesa_det_1g25/synth.v"
def   = "build/gonzalesa_det_1g25/final.def"
gds   = "build/gonzalesa_det_1g25/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gonzalesa_det_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gonzalesa_det_1g25_shift.sdc"]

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
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# Bumps at a 40 um pitch on each rail, each a 16 um pad, fed as points
# along the rail's M9 straps under the pad. scripts/power_sources.py
# writes them from the floorplan and checks them against the final layout.
sources.VDD = [
  ["M9", 25.080, 5.980], ["M9", 25.080, 9.980], ["M9", 25.080, 13.980], ["M9", 25.080, 17.980], ["M9", 25.080, 21.980],
  ["M9", 65.080, 5.980], ["M9", 65.080, 9.980], ["M9", 65.080, 13.980], ["M9", 65.080, 17.980], ["M9", 65.080, 21.980],
  ["M9", 105.080, 5.980], ["M9", 105.080, 9.980], ["M9", 105.080, 13.980], ["M9", 105.080, 17.980], ["M9", 105.080, 21.980],
  ["M9", 145.080, 5.980], ["M9", 145.080, 9.980], ["M9", 145.080, 13.980], ["M9", 145.080, 17.980], ["M9", 145.080, 21.980],
  ["M9", 185.080, 5.980], ["M9", 185.080, 9.980], ["M9", 185.080, 13.980], ["M9", 185.080, 17.980], ["M9", 185.080, 21.980],
  ["M9", 225.080, 5.980], ["M9", 225.080, 9.980], ["M9", 225.080, 13.980], ["M9", 225.080, 17.980], ["M9", 225.080, 21.980],
  ["M9", 265.080, 5.980], ["M9", 265.080, 9.980], ["M9", 265.080, 13.980], ["M9", 265.080, 17.980], ["M9", 265.080, 21.980],
  ["M9", 25.080, 45.980], ["M9", 25.080, 49.980], ["M9", 25.080, 53.980], ["M9", 25.080, 57.980], ["M9", 25.080, 61.980],
  ["M9", 65.080, 45.980], ["M9", 65.080, 49.980], ["M9", 65.080, 53.980], ["M9", 65.080, 57.980], ["M9", 65.080, 61.980],
  ["M9", 105.080, 45.980], ["M9", 105.080, 49.980], ["M9", 105.080, 53.980], ["M9", 105.080, 57.980], ["M9", 105.080, 61.980],
  ["M9", 145.080, 45.980], ["M9", 145.080, 49.980], ["M9", 145.080, 53.980], ["M9", 145.080, 57.980], ["M9", 145.080, 61.980],
  ["M9", 185.080, 45.980], ["M9", 185.080, 49.980], ["M9", 185.080, 53.980], ["M9", 185.080, 57.980], ["M9", 185.080, 61.980],
  ["M9", 225.080, 45.980], ["M9", 225.080, 49.980], ["M9", 225.080, 53.980], ["M9", 225.080, 57.980], ["M9", 225.080, 61.980],
  ["M9", 265.080, 45.980], ["M9", 265.080, 49.980], ["M9", 265.080, 53.980], ["M9", 265.080, 57.980], ["M9", 265.080, 61.980],
  ["M9", 25.080, 85.980], ["M9", 25.080, 89.980], ["M9", 25.080, 93.980], ["M9", 25.080, 97.980], ["M9", 25.080, 101.980],
  ["M9", 65.080, 85.980], ["M9", 65.080, 89.980], ["M9", 65.080, 93.980], ["M9", 65.080, 97.980], ["M9", 65.080, 101.980],
  ["M9", 105.080, 85.980], ["M9", 105.080, 89.980], ["M9", 105.080, 93.980], ["M9", 105.080, 97.980], ["M9", 105.080, 101.980],
  ["M9", 145.080, 85.980], ["M9", 145.080, 89.980], ["M9", 145.080, 93.980], ["M9", 145.080, 97.980], ["M9", 145.080, 101.980],
  ["M9", 185.080, 85.980], ["M9", 185.080, 89.980], ["M9", 185.080, 93.980], ["M9", 185.080, 97.980], ["M9", 185.080, 101.980],
  ["M9", 225.080, 85.980], ["M9", 225.080, 89.980], ["M9", 225.080, 93.980], ["M9", 225.080, 97.980], ["M9", 225.080, 101.980],
  ["M9", 265.080, 85.980], ["M9", 265.080, 89.980], ["M9", 265.080, 93.980], ["M9", 265.080, 97.980], ["M9", 265.080, 101.980],
  ["M9", 25.080, 125.980], ["M9", 25.080, 129.980], ["M9", 25.080, 133.980], ["M9", 25.080, 137.980], ["M9", 25.080, 141.980],
  ["M9", 65.080, 125.980], ["M9", 65.080, 129.980], ["M9", 65.080, 133.980], ["M9", 65.080, 137.980], ["M9", 65.080, 141.980],
  ["M9", 105.080, 125.980], ["M9", 105.080, 129.980], ["M9", 105.080, 133.980], ["M9", 105.080, 137.980], ["M9", 105.080, 141.980],
  ["M9", 145.080, 125.980], ["M9", 145.080, 129.980], ["M9", 145.080, 133.980], ["M9", 145.080, 137.980], ["M9", 145.080, 141.980],
  ["M9", 185.080, 125.980], ["M9", 185.080, 129.980], ["M9", 185.080, 133.980], ["M9", 185.080, 137.980], ["M9", 185.080, 141.980],
  ["M9", 225.080, 125.980], ["M9", 225.080, 129.980], ["M9", 225.080, 133.980], ["M9", 225.080, 137.980], ["M9", 225.080, 141.980],
  ["M9", 265.080, 125.980], ["M9", 265.080, 129.980], ["M9", 265.080, 133.980], ["M9", 265.080, 137.980], ["M9", 265.080, 141.980],
]
sources.VSS = [
  ["M9", 35.080, 5.980], ["M9", 35.080, 9.980], ["M9", 35.080, 13.980], ["M9", 35.080, 17.980], ["M9", 35.080, 21.980],
  ["M9", 75.080, 5.980], ["M9", 75.080, 9.980], ["M9", 75.080, 13.980], ["M9", 75.080, 17.980], ["M9", 75.080, 21.980],
  ["M9", 115.080, 5.980], ["M9", 115.080, 9.980], ["M9", 115.080, 13.980], ["M9", 115.080, 17.980], ["M9", 115.080, 21.980],
  ["M9", 155.080, 5.980], ["M9", 155.080, 9.980], ["M9", 155.080, 13.980], ["M9", 155.080, 17.980], ["M9", 155.080, 21.980],
  ["M9", 195.080, 5.980], ["M9", 195.080, 9.980], ["M9", 195.080, 13.980], ["M9", 195.080, 17.980], ["M9", 195.080, 21.980],
  ["M9", 235.080, 5.980], ["M9", 235.080, 9.980], ["M9", 235.080, 13.980], ["M9", 235.080, 17.980], ["M9", 235.080, 21.980],
  ["M9", 275.080, 5.980], ["M9", 275.080, 9.980], ["M9", 275.080, 13.980], ["M9", 275.080, 17.980], ["M9", 275.080, 21.980],
  ["M9", 35.080, 45.980], ["M9", 35.080, 49.980], ["M9", 35.080, 53.980], ["M9", 35.080, 57.980], ["M9", 35.080, 61.980],
  ["M9", 75.080, 45.980], ["M9", 75.080, 49.980], ["M9", 75.080, 53.980], ["M9", 75.080, 57.980], ["M9", 75.080, 61.980],
  ["M9", 115.080, 45.980], ["M9", 115.080, 49.980], ["M9", 115.080, 53.980], ["M9", 115.080, 57.980], ["M9", 115.080, 61.980],
  ["M9", 155.080, 45.980], ["M9", 155.080, 49.980], ["M9", 155.080, 53.980], ["M9", 155.080, 57.980], ["M9", 155.080, 61.980],
  ["M9", 195.080, 45.980], ["M9", 195.080, 49.980], ["M9", 195.080, 53.980], ["M9", 195.080, 57.980], ["M9", 195.080, 61.980],
  ["M9", 235.080, 45.980], ["M9", 235.080, 49.980], ["M9", 235.080, 53.980], ["M9", 235.080, 57.980], ["M9", 235.080, 61.980],
  ["M9", 275.080, 45.980], ["M9", 275.080, 49.980], ["M9", 275.080, 53.980], ["M9", 275.080, 57.980], ["M9", 275.080, 61.980],
  ["M9", 35.080, 85.980], ["M9", 35.080, 89.980], ["M9", 35.080, 93.980], ["M9", 35.080, 97.980], ["M9", 35.080, 101.980],
  ["M9", 75.080, 85.980], ["M9", 75.080, 89.980], ["M9", 75.080, 93.980], ["M9", 75.080, 97.980], ["M9", 75.080, 101.980],
  ["M9", 115.080, 85.980], ["M9", 115.080, 89.980], ["M9", 115.080, 93.980], ["M9", 115.080, 97.980], ["M9", 115.080, 101.980],
  ["M9", 155.080, 85.980], ["M9", 155.080, 89.980], ["M9", 155.080, 93.980], ["M9", 155.080, 97.980], ["M9", 155.080, 101.980],
  ["M9", 195.080, 85.980], ["M9", 195.080, 89.980], ["M9", 195.080, 93.980], ["M9", 195.080, 97.980], ["M9", 195.080, 101.980],
  ["M9", 235.080, 85.980], ["M9", 235.080, 89.980], ["M9", 235.080, 93.980], ["M9", 235.080, 97.980], ["M9", 235.080, 101.980],
  ["M9", 275.080, 85.980], ["M9", 275.080, 89.980], ["M9", 275.080, 93.980], ["M9", 275.080, 97.980], ["M9", 275.080, 101.980],
  ["M9", 35.080, 125.980], ["M9", 35.080, 129.980], ["M9", 35.080, 133.980], ["M9", 35.080, 137.980], ["M9", 35.080, 141.980],
  ["M9", 75.080, 125.980], ["M9", 75.080, 129.980], ["M9", 75.080, 133.980], ["M9", 75.080, 137.980], ["M9", 75.080, 141.980],
  ["M9", 115.080, 125.980], ["M9", 115.080, 129.980], ["M9", 115.080, 133.980], ["M9", 115.080, 137.980], ["M9", 115.080, 141.980],
  ["M9", 155.080, 125.980], ["M9", 155.080, 129.980], ["M9", 155.080, 133.980], ["M9", 155.080, 137.980], ["M9", 155.080, 141.980],
  ["M9", 195.080, 125.980], ["M9", 195.080, 129.980], ["M9", 195.080, 133.980], ["M9", 195.080, 137.980], ["M9", 195.080, 141.980],
  ["M9", 235.080, 125.980], ["M9", 235.080, 129.980], ["M9", 235.080, 133.980], ["M9", 235.080, 137.980], ["M9", 235.080, 141.980],
  ["M9", 275.080, 125.980], ["M9", 275.080, 129.980], ["M9", 275.080, 133.980], ["M9", 275.080, 137.980], ["M9", 275.080, 141.980],
]

# ------------------------------------------------------------------
# Frozen 1.0 interface
# ------------------------------------------------------------------

# The grade is laid out afresh in 1.0's outline, so that the SoC takes
# either grade with one floorplan. Left out of keep: logic and netlist,
# since the 1.1 RTL is synthesized anew at the faster clock; placement
# and base_layers, since every cell is placed and routed anew;
# clock_tree, since the tree is built anew for the new netlist.
[frozen]
start = "build/gonzalesa_det/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The committed LEF and Liberty of release 1.2 equal those that make
# grade-views builds from the grade's layout.
[[rebuilt]]
committed = "views/1v2/gonzalesa_det.lef"
built     = "build/1g25/views/gonzalesa_det.lef"

[[rebuilt]]
committed = "views/1v2/gonzalesa_det_*.lib"
built     = "build/1g25/views/gonzalesa_det_*.lib"
