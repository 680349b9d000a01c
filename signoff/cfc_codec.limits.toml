# cfc_codec: the codec partition

kind = "block"
kit  = "asap7"

# Planned size at eight lanes
cells = 22000

[limits]
# Share of the 2.5% static drop per rail left inside the partition
ir_drop_pct = 0.75

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_64x256 = 1.5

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

# Codec die of 87.696 x 215.040 um
[[goal]]
figure = "die_width_um"
max    = 87.696

[[goal]]
figure = "die_height_um"
max    = 215.040

[[goal]]
figure = "die_area_um2"
max    = 18858.15
