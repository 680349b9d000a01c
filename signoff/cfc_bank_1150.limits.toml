# cfc_bank_1150: the bank partition, placed four times, at 1.15 GHz after the timing ECO
#
# The specification's limits of this level with core_clk at 869.6 ps and its
# setup uncertainty at 3% of that period (26.1 ps). The level's locked limits
# file gives the 1.10 GHz figures (909 ps, 27.3 ps), and sign-off requires at
# least its uncertainty, so this revision cannot include it. Every other
# limit and goal is repeated unchanged.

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

# Core clock, functional mode: 1.15 GHz, setup uncertainty 3%, hold 8 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8696
uncertainty_ns = [0.008, 0.0261]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# Bank die of 168.048 x 101.520 um (17,060.233 um2), as the locked limits give it
[[goal]]
figure = "die_width_um"
max    = 168.048

[[goal]]
figure = "die_height_um"
max    = 101.520

[[goal]]
figure = "die_area_um2"
max    = 17060.24

# ------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------

# At most 5% of the frozen database's standard cells are added, removed,
# resized, swapped in Vt or moved, over all rounds
[[goal]]
figure = "eco_cells_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 5.0
