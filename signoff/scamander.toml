# ==============================================================================
# scamander.toml
# Sign-off configuration of the scamander level
# ==============================================================================

include  = "signoff/scamander.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/scamander/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/scamander/base/6_final.odb"
gds   = "build/flow/results/asap7/scamander/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/scamander_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/scamander_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so the SRAM is simulated
# with a model that writes plainly.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and placement"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's modes
# ------------------------------------------------------------------------------

# Every port keeps a delay in both modes, so that nothing is unconstrained.
# The specification budgets the scan ports in shift only and the others in
# func only; the other mode takes half its clock period, as the SDC gives it.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"
