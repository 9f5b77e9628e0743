# ============================================================================
# config.mk                layout settings of the top level trf
# ============================================================================

TRF_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TRF_ROOT     := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(TRF_FLOW_DIR)))))

export DESIGN_NAME     = trf
export DESIGN_NICKNAME = trf
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# RVT is named first, so taps, ties, fill and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The partition's abstract and timing views, from its own run
TRF_BANK_VIEWS ?= $(TRF_ROOT)/build/trf_bank/views
TRF_BANK_LEF   ?= $(TRF_BANK_VIEWS)/trf_bank.lef
TRF_BANK_SLOW  ?= $(wildcard $(TRF_BANK_VIEWS)/trf_bank_SS.lib)
TRF_BANK_FAST  ?= $(wildcard $(TRF_BANK_VIEWS)/trf_bank_FF.lib)

export ADDITIONAL_LEFS += $(TRF_BANK_LEF)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TRF_BANK_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TRF_BANK_FAST)

export SDC_FILE = $(TRF_ROOT)/constraints/trf.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two columns of four partitions around the spine (top-level flow, section 2).
# The die follows the partition's size in its LEF. Partitions stand a whole
# number of rows apart, so each channel is at most TRF_CHANNEL_MAX.
export TRF_SPINE_WIDTH = 165.0
export TRF_SIDE_MARGIN = 10.0
export TRF_END_MARGIN  = 4.0
export TRF_CHANNEL_MAX = 12.0
export TRF_CORE_MARGIN = 1.08

TRF_BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TRF_BANK_LEF) 2>/dev/null)
ifneq ($(words $(TRF_BANK_SIZE)),2)
$(error config.mk: no SIZE in the partition LEF $(TRF_BANK_LEF))
endif

TRF_DIE := $(shell awk -v w=$(word 1,$(TRF_BANK_SIZE)) -v h=$(word 2,$(TRF_BANK_SIZE)) \
    -v spine=$(TRF_SPINE_WIDTH) -v side=$(TRF_SIDE_MARGIN) -v ends=$(TRF_END_MARGIN) \
    -v channel=$(TRF_CHANNEL_MAX) -v margin=$(TRF_CORE_MARGIN) 'BEGIN { \
        pitch = int((h + channel) / 0.27) * 0.27; \
        sites = int((2 * w + spine + 2 * side - 2 * margin) / 0.054 + 0.999); \
        rows  = int((3 * pitch + h + 2 * ends - 2 * margin) / 0.27 + 0.999); \
        printf "%.3f %.3f", sites * 0.054 + 2 * margin, rows * 0.27 + 2 * margin }')

export DIE_AREA  = 0 0 $(TRF_DIE)
export CORE_AREA = $(TRF_CORE_MARGIN) $(TRF_CORE_MARGIN) \
    $(shell echo "$(word 1,$(TRF_DIE)) - $(TRF_CORE_MARGIN)" | bc) \
    $(shell echo "$(word 2,$(TRF_DIE)) - $(TRF_CORE_MARGIN)" | bc)

export MACRO_PLACEMENT_TCL = $(TRF_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(TRF_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(TRF_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TRF_FLOW_DIR)/m7_reservation.tcl

export PRE_FLOORPLAN_TCL  = $(TRF_FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(TRF_ROOT)/flow/scan_swap.tcl

# West ld_ st_, east opnd_ res_, north tile_ sts_ s_axi_, south clocks,
# resets and scan, each pin where the pin order given to the core puts it
# (M4 and M6 on the side edges, M5 on the others, none on M7). The pins are
# placed once the partitions are, and the placer then finds them all fixed.
export POST_MACRO_PLACE_TCL = $(TRF_FLOW_DIR)/io_constraints.tcl
export TRF_PIN_ORDER        = $(TRF_ROOT)/constraints/trf_pins.csv
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Every third M7 track from the first is kept for the core's buses.
export TRF_M7_RESERVED_PHASE = 0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine's cells fill a fifth of it, yet at a density of 0.60 they
# packed its west half to 55 to 63% in 20 um squares and left the east half
# near empty. Global route then overflowed there, and a clock trunk wire
# by it took a detour of three times its length (run trf 10).
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(TRF_FLOW_DIR)/place_post.tcl
export TRF_SCAN_CLK_CHAINS   = 16
export TRF_SCAN_CLK_FIRST    = 64
export TRF_SCAN_ACLK_PORT    = 80
export SCAN_CHAIN_MAX        = 1000

# Spare islands, at the pitch that the design plan derives, with two more
# among the registers of the bank arbiter, the register block and the
# AXI4-Lite slave, whose spare flops are on aclk
export SPARE_PITCH        = 30
export SPARE_CLOCK        = clk
export SPARE_GROUPS       = u_control.u_arbiter.* clk u_regs.* clk u_axi.* aclk
export SPARE_MIN_ISLANDS  = 4
export SPARE_REACH        = cells

export POST_RESIZE_TCL       = $(TRF_FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The clk trunk, the partition taps, the band taps and the gate copies are
# built by script (top-level flow, section 8.1), and the tree builder grows
# only the leaves below the band taps. The delay cells that line every tap
# up with the partitions' insertion from their views follow in the hook
# after the tree, which then reads the SDC again and repairs.
export PRE_CTS_TCL            = $(TRF_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TRF_FLOW_DIR)/cts_post.tcl

export TRF_TRUNK_CELL    = BUFx16f_ASAP7_75t_R
export TRF_TAP_CELL      = BUFx12f_ASAP7_75t_R
export TRF_TRUNK_SEGMENT = 100
export TRF_GATE_CELL     = ICGx4_ASAP7_75t_R
export TRF_GATE_SINKS    = 12
export TRF_GATE_SPAN     = 20
export TRF_CHANNEL_SPAN  = 40
export TRF_DELAY_CELL    = BUFx2_ASAP7_75t_R
export TRF_DELAY_STEP    = 24

# Clock nets get no non-default rule. Its double spacing fits no free M7
# track, and kept off M7 the gated branches to the east and west edges
# reached 1,100 ps on resistive M4 wires once routed (run trf 09). Leaves
# built to 50 ps reached 80 ps at the gate copies' clock pins once routed
# (run trf 12), so they are built to 40 ps for the 85 ps limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 40 \
                  -sink_clustering_max_diameter 20 -sink_clustering_size 30 \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export TRF_SDC_FILE           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The flow's own repair after global routing stays off. Its repair of slew
# and wire length put 51,288 buffers on 46,930 nets, and the hold repair
# behind it fell to -574 ps (run trf 09). Setup and hold are repaired in
# the hook instead, on the router's parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TRF_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TRF_FLOW_DIR)/grt_post.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100
