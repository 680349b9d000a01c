# ----------------------------------------------------------------------------
# layout.mk
# Top settings for the stages after placement
# ----------------------------------------------------------------------------

# The stages up to placement read config.mk alone, so that these settings
# leave the placed database's inputs unchanged. From here on the partitions'
# views are those of their routed layouts.
PARTITION_VIEW_DIR = views
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The GDS stage's technology file needs the partitions' sizes, so rules.mk
# passes their LEFs there. The platform appends the SLVT cells' LEF after.
export ADDITIONAL_LEFS += $(GDS_PARTITION_LEFS)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree crosses the partitions, which keep M1 to M5, on M6 and M7
export MIN_CLK_ROUTING_LAYER  = M5
export CLOCK_WIRE_LAYER       = M6
export CTS_BUFFER             = BUFx12_ASAP7_75t_L
# Leaves of 24 registers within 40 um gave 28 register clock pins over the
# 60 ps slew limit at TT (77.2 ps), set by the leaf's wire. The tree builder
# takes the diameter as a target only (run layout-15 still had leaves of up
# to 95 um of half-perimeter), so leaves over LEAF_SPLIT_UM are split after
# the tree.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 30
export LEAF_SPLIT_UM          = 60
export CTS_LEAF_DELAY_PS      = 25
export CTS_EXTRA_ARGS         = -no_insertion_delay
export CLOCK_BALANCE_PCT      = 95
export CLOCK_DELAY_BUFFER     = BUFx4_ASAP7_75t_L
export CLOCK_STAGE_PS         = 26
export SETUP_MARGIN_PS        = 10
# Slew and load margins of the repair after the tree. No later stage repairs
# slew ahead of the route: without a margin the final top held 1,055 pins
# over the slew limit at SS, on wires that the placement estimate had read
# as short.
export TREE_SLEW_MARGIN_PCT   = 30
export TREE_CAP_MARGIN_PCT    = 20
export HOLD_MARGIN_PS         = 8
export SRAM_HOLD_MARGIN_PS    = 30
export INPUT_HOLD_MARGIN_PS   = 20
# Offered HB3xp67 and HB4xp67 too, the repair took HB4xp67 (about twice
# HB2xp67's delay, 1.4 times its area) for all but 57 of its cells: on the
# layout-10 partitions' views the top's global-route stage then held 4,095
# hold cells in place of 5,729 (HB2xp67), setup -16.8 ps in place of
# -19.6 ps, and one 10 um bin of 2,500 cell pins or more in place of six.
# The first named is the mend's cell.
export HOLD_CELLS             = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
# Hold cells within this distance of their chain's end stay where they are
export HOLD_MOVE_MIN_UM       = 5.0

# A bus bit that crosses a partition, or runs further than this, gets a
# repeater of its own at the driver's end
export BUS_REPEATER           = BUFx6f_ASAP7_75t_L
export BUS_REPEATER_UM        = 150

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GRT_ADJUSTMENT            = 0.0
# The router's gcell at the top: 15 average M2 track pitches
export GRT_GCELL_UM              = 0.57
export GRT_CONGESTION_ITERATIONS = 30
export DETAILED_ROUTE_ITERATIONS = 64
