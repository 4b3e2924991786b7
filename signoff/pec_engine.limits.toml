# ==============================================================================
# pec_engine.limits.toml : specification limits of the PEC engine
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

# ==============================================================================
# Clocks
# ==============================================================================

[timing]
max_delay_ns = 0.88888          # one core period on every crossing

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.88888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ==============================================================================
# Port budgets
# ==============================================================================

[[timing.port]]
name       = ["cov_*"]
modes      = ["func"]
input_ns   = [0.0, 0.578]
output_ns  = [0.0, 0.578]

[[timing.port]]
name       = ["dose_*"]
modes      = ["func"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["apb_*"]
modes      = ["func"]
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10.0

# ==============================================================================
# Layout and power
# ==============================================================================

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# ==============================================================================
# Goals
# ==============================================================================

[[goal]]
figure = "bench_tile_cycles"    # four-term tile, first input to last output
max    = 2800

# The RTL-freeze outline: a 246.24 x 164.16 um die around a 243 x 162 um
# core, 3:2 at 47% starting utilization.
[[goal]]
figure = "die_area_um2"
min    = 40422
max    = 40423
