# ------------------------------------------------------------------
# gonzalesa_det_3e.toml
# Sign-off of release 2.0's top level
# ------------------------------------------------------------------

include  = "signoff/gonzalesa_det_3e.limits.toml"
design   = "derivative/design_3e.json"
patience = 4

[files]
synth = "build/gonzalesa_det_3e/synth.v"
def   = "build/gonzalesa_det_3e/final.def"
gds   = "build/gonzalesa_det_3e/final.gds"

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
lef  = "build/gd_engine/views/gd_engine.lef"
gds  = "build/gd_engine/views/gd_engine.gds"
lib  = { slow = "build/gd_engine/views/gd_engine_SS.lib", typical = "build/gd_engine/views/gd_engine_TT.lib", fast = "build/gd_engine/views/gd_engine_FF.lib" }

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
