# ==============================================================================
# scamander_l4.limits.toml
# Specification limits of the Scamander-ULC four-lane derivative
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 124000                 # ceiling, twice the estimate of 62,000 from trial synthesis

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

# Outline fixed at the derivative's RTL freeze: 2:1 die of 254.88 x 127.44 um
# (core 250.56 x 123.12 um), which holds the first full pass's cells, taps
# and SRAMs at 52.3%.
[[goal]]
figure = "die_area_um2"
min    = 32430.0
max    = 32530.0
