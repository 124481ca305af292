# ==============================================================================
# scamander.limits.toml
# Specification limits of the Scamander-ULC block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0              # each rail

[power]
macro_mw.fakeram_256x64 = 1.5  # SRAM estimate for static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.90422       # 1105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0          # scan shift
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Port budgets, as a share of the port's clock period
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_pct = [0, 45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name       = "wld_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name      = "seq_*"
modes     = ["func"]
input_pct = [0, 50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name       = "csc_*"
modes      = ["func"]
input_pct  = [0, 65]           # neighbour's adder and routing
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "ring_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 50]           # tester, half the shift period
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_subcarrier"   # sustained workload run
max    = 8.0

[[goal]]
figure = "bench_cascade_latency"         # enabled core cycles, csc_in to csc_out
max    = 4

# Outline fixed at RTL freeze: 2:1 die of 241.92 x 120.96 um (core
# 237.60 x 116.64 um), which holds the final cells, taps and SRAMs at 52%.
[[goal]]
figure = "die_area_um2"
min    = 29200.0
max    = 29300.0
