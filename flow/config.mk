# =============================================================================
# config.mk
# ORFS settings for pcie_rp_txn in ASAP7
# =============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR           := $(PROJECT_DIR)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = pcie_rp_txn
export DESIGN_NICKNAME = pcie_rp_txn

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The register files ship no layout, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT first gives LVT flops and clock buffers. RVT must stay in the list
# because the port driver BUFx4_ASAP7_75t_R lives there.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. Repair works on both corners, and the
# macro views (typical only) are read last in each so the units stay ps.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 carry the grid and need a resistance for drop analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and ABC inside synth are slow at 1 GHz
# at this size. ABC's area script would be faster still, but it pushes SLVT
# past the 35% ceiling, so the speed script stays.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core and die in um. The die margin is 8 rows and 40 sites, so the core and
# the M4 pin tracks of the macros share one origin.
export CORE_WIDTH  ?= 338.202
export CORE_HEIGHT ?= 135.27
export DIE_MARGIN  ?= 2.16

export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) \
  $(shell echo "$(CORE_WIDTH) $(DIE_MARGIN)"  | awk '{ printf "%.3f", $$1 + $$2 }') \
  $(shell echo "$(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + $$2 }')
export DIE_AREA  = 0 0 \
  $(shell echo "$(CORE_WIDTH) $(DIE_MARGIN)"  | awk '{ printf "%.3f", $$1 + 2 * $$2 }') \
  $(shell echo "$(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + 2 * $$2 }')

# Pins are placed at the floorplan step, which also skips the stock IO placer.
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl

# Rows are cut this far around every macro (um). The 5 um pin channels keep
# about 3.9 um of rows for hold buffers.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Pin channel width beside each macro pin edge (um), held by soft blockages.
export MACRO_CHANNEL = 5.0

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_pdn.tcl

# Band of utilization (cells and macros over core) accepted after placement.
export UTILIZATION_MIN = 45
export UTILIZATION_MAX = 65

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Cells take about 40% of the core area left free by the macros and halos.
# A target density of 0.55 keeps the 256-bit stations compact while leaving
# room for repair and hold buffers, and keeps the placer from packing the
# band, which carries every east-west bus.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_placed.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Port budgets follow the tree, so timing repair after CTS runs in the hook,
# once the SDC has been read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Repair aims 15 ps past setup, because extraction took 11.1 ps from the
# worst path after global route (run 013: +0.1 ps at global route, -11.0 ps
# signed off).
export SETUP_SLACK_MARGIN     = 15

# Design repair aims 30% under the Liberty slew limit of 320 ps, because
# routed nets came out slower than their estimates (run 010: 135 pins over
# the limit at SS, worst 390.7 ps; run 013: net20697, a BUFx10 with 79
# loads, at 240 ps after global route and 324 ps extracted).
export SLEW_MARGIN            = 30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------
# Before the final views are written, cells on paths with less than
# ECO_SETUP_MARGIN ps of setup slack at the slow corner, timed on the routed
# parasitics, are swapped to their SLVT twins, which have the same outline
# and pins, so the route is kept (flow/eco.tcl). Run 015 ended at -5.9 ps on
# four endpoints after a route that converged in 1 h 56 min; a second
# detailed route would take that time again.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/eco.tcl
export ECO_SETUP_MARGIN     = 15
export ECO_ROUNDS           = 8
