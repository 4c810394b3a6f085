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
# stops earlier once no violation is left, at a fixed thread count. It can
# also be split in two calls (route-part below).
ROUTE_END_ITERATION ?= 64

# The flow's rules are serial: some files are written as a side effect of
# another target's step (2_1_floorplan.sdc by the floorplan step), so a
# parallel make from a caller's -j looks for them before they exist. -j1
# keeps every flow make serial; the tools take NUM_CORES threads themselves.
ORFS_CALL = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(ORFS_CALL) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)

# The flow's rules compare dates, so every stage is first matched against the
# content of its inputs (flow/reuse.sh), and kept or removed.
REUSE = FLOW_WORK_DIR=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  FLOW_DONT_USE='$(FLOW_DONT_USE)' ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) bash flow/reuse.sh

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place-gp place cts grt route finish check-route-memory route-part route-resume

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

synth floorplan place cts grt route finish:
	for stage in $(REUSE_STAGES); do \
	  $(REUSE) prepare $$stage || exit 1; \
	  if [ $$stage = route ] && [ ! -f $(FLOW_RESULTS)/5_route.odb ]; then \
	    $(MAKE) --no-print-directory check-route-memory || exit 1; \
	    if [ ! -f $(FLOW_RESULTS)/5_2_route.odb ] && $(ROUTE_PART_MATCHES); then \
	      $(MAKE) --no-print-directory route-resume || exit 1; \
	    fi; \
	  fi; \
	  $(ORFS) $$stage || exit 1; \
	  $(REUSE) stamp $$stage || exit 1; \
	  [ $$stage = $@ ] && break; \
	done

# -----------------------------------------------------------------------------
# Detailed routing in two calls
# -----------------------------------------------------------------------------
# On a slow machine detailed routing takes longer than a working session
# (run 025's record). route-part routes the global route up to iteration
# ROUTE_PART_ITERATION, without the antenna repair, and keeps the database as
# part_5_2_route.odb with the global route's key. The route stage then goes
# on from it while that key still matches: flow/route_resume.tcl loads it in
# place of the global route and runs the flow's own detailed routing step to
# ROUTE_END_ITERATION. The second call keeps the saved wires and redoes pin
# access and track assignment (seen on the kit's gcd, run 025's record), so
# a route in two calls is not the same route as one call of the same inputs.
ROUTE_PART_ITERATION ?= 1
ROUTE_PART_ODB  = $(FLOW_RESULTS)/part_5_2_route.odb
ROUTE_PART_KEY  = $(FLOW_RESULTS)/part_5_2_route.key
GRT_STAMP       = $(abspath $(FLOW_WORK))/stamps/$(FLOW_VARIANT)/grt
FLOW_LOGS       = $(abspath $(FLOW_WORK))/logs/asap7/pcie_rp_txn/$(FLOW_VARIANT)
FLOW_REPORTS    = $(abspath $(FLOW_WORK))/reports/asap7/pcie_rp_txn/$(FLOW_VARIANT)
ROUTE_PART_MATCHES = test -f $(ROUTE_PART_ODB) -a -f $(ROUTE_PART_KEY) -a -f $(GRT_STAMP) && \
  test "$$(head -1 $(ROUTE_PART_KEY))" = "$$(cat $(GRT_STAMP))"
ROUTE_TIME = env time -a -o $(FLOW_LOGS)/5_2_route.log \
  -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

route-part: grt
	$(MAKE) --no-print-directory check-route-memory
	rm -f $(ROUTE_PART_ODB) $(ROUTE_PART_KEY) $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS_CALL) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(ROUTE_PART_ITERATION) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=1
	mv $(FLOW_RESULTS)/5_2_route.odb $(ROUTE_PART_ODB)
	mv $(FLOW_LOGS)/5_2_route.log $(FLOW_LOGS)/part_5_2_route.log
	mv $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/part_5_route_drc.rpt
	{ cat $(GRT_STAMP); echo "part_iteration $(ROUTE_PART_ITERATION)"; } > $(ROUTE_PART_KEY)

route-resume:
	$(ROUTE_PART_MATCHES) || { echo "route-resume: no part of the route for this global route" >&2; exit 1; }
	$(ROUTE_TIME) $(ORFS) run RUN_SCRIPT=$(abspath flow/route_resume.tcl) RUN_LOG_NAME_STEM=5_2_route
	test -f $(FLOW_RESULTS)/5_2_route.odb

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
