# =============================================================================
# flow.mk
# Flow stages from RTL to the placed database
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base

FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/pcie_rp_txn/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS from its own config, so the list is
# given on the command line. DFFHQx4 has no scan twin and is kept out.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place-gp place cts route finish

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place-gp:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Databases for the checks
# -----------------------------------------------------------------------------
PLACED_GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb
