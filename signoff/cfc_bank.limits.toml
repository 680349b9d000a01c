# cfc_bank: the bank partition, placed four times

kind = "block"
kit  = "asap7"

# Planned size
cells = 19000

[limits]
# Share of the 2.5% static drop per rail left inside the partition
ir_drop_pct = 0.75

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram_32x46  = 0.3

# Core clock, functional mode: 1.10 GHz, setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.0273]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# Bank die of 168.048 x 101.520 um (17,060.233 um2)
[[goal]]
figure = "die_width_um"
max    = 168.048

[[goal]]
figure = "die_height_um"
max    = 101.520

[[goal]]
figure = "die_area_um2"
max    = 17060.24
