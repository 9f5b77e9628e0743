# ============================================================================
# config.mk                layout settings of the bank partition
# ============================================================================

BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BANK_ROOT     := $(patsubst %/,%,$(dir $(BANK_FLOW_DIR)))

export DESIGN_NAME     = trf_bank
export DESIGN_NICKNAME = trf_bank
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# RVT is named first, so taps, ties, fill and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_NAMES = fakeram7_64x256 fakeram7_64x21
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS += $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY  = fakeram.*
export BANK_SRAM_LIBS   = $(SRAM_LIBS)

export SDC_FILE = $(BANK_ROOT)/constraints/trf_bank.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Width to height 2:1, sized so that cells, taps, clock and repair buffers
# and macros fill 52% of the core once routed (Majorca-TRF bank partition
# flow, section 3.1).
# The core is a whole number of rows (0.27 um) and sites (0.054 um), inside
# a 1.08 um margin.
CORE_ROWS  = 277
CORE_SITES = 2770
CORE_WIDTH  := $(shell echo "$(CORE_SITES) * 0.054" | bc)
CORE_HEIGHT := $(shell echo "$(CORE_ROWS) * 0.27" | bc)

export CORE_AREA = 1.08 1.08 $(shell echo "1.08 + $(CORE_WIDTH)" | bc) $(shell echo "1.08 + $(CORE_HEIGHT)" | bc)
export DIE_AREA  = 0 0 $(shell echo "2.16 + $(CORE_WIDTH)" | bc) $(shell echo "2.16 + $(CORE_HEIGHT)" | bc)

export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(BANK_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(BANK_FLOW_DIR)/pdn.tcl

export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl

# Every signal pin on the east (spine) edge, horizontal on M4 and M6.
export IO_CONSTRAINTS  = $(BANK_FLOW_DIR)/io_constraints.tcl
export IO_PLACER_H     = M4 M6
export IO_PLACER_V     = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude top:* -exclude bottom:*

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/place_post.tcl
export SCAN_CHAINS           = 8
export SCAN_CHAIN_MAX        = 1000

# Spare islands, at the pitch that the design plan derives
export SPARE_PITCH        = 30
export SPARE_CLOCK        = clk
export SPARE_MIN_ISLANDS  = 4
export SPARE_REACH        = lattice

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair runs in the hook, once the SDC has been read again against
# the built tree.
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/cts_post.tcl

# The tree aims at 60 ps at SS on placement wires, which leaves room under
# the SDC's 85 ps for the detours of the routed clock nets. Leaf clusters
# are held to 20 um across, since a leaf that reached 40 um into the ECC
# column read 199 ps once routed (run bank 07).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 \
                  -sink_clustering_max_diameter 20 -sink_clustering_size 30
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC_FILE          = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold inside a partition reads 4 to 6 ps worse in flat timing of the top
# than alone, so hold is repaired to 15 ps here, after the tree and again
# on the routed layout's extraction (flow/eco_hold.tcl).
export HOLD_SLACK_MARGIN  = 15

# Tree buffers that drive other tree cells more than this far away (um)
# take the BUFx24 in the routed repair stage (flow/eco_hold.tcl).
export CLOCK_FAR_SPAN     = 40
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
