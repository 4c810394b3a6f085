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

# Detailed routing runs to the router's own limit of 64 iterations and
# stops earlier once no violation is left. A second call would start again
# from track assignment over every net (seen on the kit's gcd), so the route
# converges in one call, at a fixed thread count.
ROUTE_END_ITERATION ?= 64

# The flow's rules are serial: some files are written as a side effect of
# another target's step (2_1_floorplan.sdc by the floorplan step), so a
# parallel make from a caller's -j looks for them before they exist. -j1
# keeps every flow make serial; the tools take NUM_CORES threads themselves.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)

# The flow's rules compare dates, so every stage is first matched against the
# content of its inputs (flow/reuse.sh), and kept or removed.
REUSE = FLOW_WORK_DIR=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  FLOW_DONT_USE='$(FLOW_DONT_USE)' ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) bash flow/reuse.sh

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place-gp place cts route finish check-route-memory

# Detailed routing peaked at 47.8 GB in the router, with 52.7 GB of memory
# and swap in use on the machine (run 018), so routing needs 58 GB of both
# together. Without them the router is killed about two hours in, and the
# check stops the route or finish target before its first stage instead.
ROUTE_MEMORY_GB ?= 58

check-route-memory:
	ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) bash flow/check_memory.sh

# Each stage is matched, built and stamped in turn up to the target, so a
# run stopped in a later stage keeps the keys of the stages that ended.
REUSE_STAGES = synth floorplan place cts grt route finish

synth floorplan place cts route finish:
	for stage in $(REUSE_STAGES); do \
	  $(REUSE) prepare $$stage || exit 1; \
	  if [ $$stage = route ] && [ ! -f $(FLOW_RESULTS)/5_route.odb ]; then \
	    $(MAKE) --no-print-directory check-route-memory || exit 1; \
	  fi; \
	  $(ORFS) $$stage || exit 1; \
	  $(REUSE) stamp $$stage || exit 1; \
	  [ $$stage = $@ ] && break; \
	done

# Global placement alone is matched by the place stage's key. Only synth and
# floorplan are stamped, because 3_place.odb is not built, so a later run of
# either target places again unless a whole place stage of that key is kept.
place-gp:
	$(REUSE) prepare place
	$(ORFS) 3_3_place_gp
	$(REUSE) stamp floorplan

# -----------------------------------------------------------------------------
# Databases for the checks
# -----------------------------------------------------------------------------
PLACED_GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
