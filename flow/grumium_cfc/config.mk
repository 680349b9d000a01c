# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the top level
# ----------------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = grumium_cfc
export PLATFORM        = asap7

# The partitions are read for their ports only and kept as black boxes
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/codec/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/common/cfc_pkg.sv \
                         $(filter-out %/cfc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                         $(TOP_RTL)
export SYNTH_BLACKBOXES = cfc_bank cfc_codec
export SDC_FILE        = $(PROJECT_ROOT)/constraints/grumium_cfc_func.sdc

# The partitions' SRAM views only give the black boxes' SRAM wrappers a
# definition in synthesis; no partition SRAM is placed here
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Partition views (slow corner named; other corners by the same pattern).
# The stages up to placement read the views of the placed partitions, whose
# outlines and pins are final, and the later stages those of the routed ones.
PARTITION_VIEW_DIR    ?= views_place
export PARTITION_LEFS  = $(BUILD_DIR)/cfc_bank/$(PARTITION_VIEW_DIR)/cfc_bank.lef \
                         $(BUILD_DIR)/cfc_codec/$(PARTITION_VIEW_DIR)/cfc_codec.lef
export PARTITION_LIBS  = $(BUILD_DIR)/cfc_bank/$(PARTITION_VIEW_DIR)/cfc_bank_slow.lib \
                         $(BUILD_DIR)/cfc_codec/$(PARTITION_VIEW_DIR)/cfc_codec_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 909
export CLOCK_GATE_CELL        = ICGx2_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export LEVEL_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/grumium_cfc/floorplan.tcl
export CORE_MARGIN            = 2.16

# West to east: west region (ports, crossbar), two bank columns, codec, east
# region (index SRAM, miss, board channels, APB), 12 um channels between.
# The first synthesis gave the two ports 4,900 flops, about 2,700 um2 with
# their logic as scan cells. At 40 um the routed west region held 3,476 um2
# of cells (40.3%) and most of the route's markers, while the east region
# held 998 um2 beside its SRAM (18% of its free area), so 6 um moved west.
export TOP_CHANNEL            = 12.0
export WEST_REGION            = 46.0
export EAST_REGION            = 31.0
export MACRO_HALO_X           = 2.0
export MACRO_HALO_Y           = 2.0

# Ceiling for the top's cells over the area that the partitions and the
# SRAM leave free
export FREE_UTIL_MAX_PCT      = 45

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PLACE_ROUTABILITY      = 1
# At 0.55 the west region's cells stood in the middle three quarters of its
# height, with its top and bottom empty
export PLACE_DENSITY          = 0.45
