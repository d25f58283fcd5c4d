# ------------------------------------------------------------------
# gd_engine_lp.toml
# Sign-off of release 2.1's low-power engine level
# ------------------------------------------------------------------

include  = "signoff/gd_engine_lp.limits.toml"
design   = "derivative/design_engine_lp.json"
patience = 3

[files]
synth = "build/gd_engine_lp/synth.v"
def   = "build/gd_engine_lp/final.def"
gds   = "build/gd_engine_lp/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gd_engine_shift.sdc"]

# ------------------------------------------------------------------
# Pin budgets
# ------------------------------------------------------------------

# The top's share of each path, from the derivation in the
# specification's section on the engine's pins.

[[timing.port]]
name   = ["clk"]
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# registered inputs, west and east edges
[[timing.port]]
name     = ["cyc*", "fwd_samples*", "fwd_ibits*", "fwd_tag*", "llr_shift*"]
modes    = ["func"]
input_ns = [0.0, 0.62]
driver   = "BUFx2_ASAP7_75t_L"

# stall and core reset, into clock-gate enables
[[timing.port]]
name     = ["run", "rst"]
modes    = ["func"]
input_ns = [0.0, 0.47]
driver   = "BUFx2_ASAP7_75t_L"

# input valid, into the input gate's enable
[[timing.port]]
name     = ["fwd_valid"]
modes    = ["func"]
input_ns = [0.0, 0.54]
driver   = "BUFx2_ASAP7_75t_L"

# level table, two cycles to the branch-metric lanes
[[timing.port]]
name     = ["levels*"]
modes    = ["func"]
input_ns = [0.0, 0.9]
driver   = "BUFx2_ASAP7_75t_L"

# LLR outputs, east edge
[[timing.port]]
name      = ["llr_valid", "llr_window", "llr_step*", "llr_value*", "llr_tag*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
load_ff   = 3.0

# Scan ports carry nothing in functional mode. They keep a quarter of
# the period, since the top's chain registers stand across its channels.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 3.0

# The top's chain registers drive and strobe every pin at 100 MHz
# with the APB's budget, with the core reset released.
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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The engine is tested where it stands, in the top's bench, and its
# power is that of copy 0 on the sustained workload.
[power]
workload = "test=workload"

# Release 2.1's share of the block's standard-cell saving, 10% of 2.0's,
# is taken from the three engines alone: 2.0's engine power less a third of
# it. The power report of 2.0 derives the figures.
[[goal]]
figure = "power_mw"
max    = 24.09
