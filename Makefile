# =============================================================================
# Makefile
# Models, simulation, flow and sign-off of pcie_rp_txn
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/pcie_rp_txn.toml
NUM_CORES  ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

.PHONY: all model model-test sim mutants coverage early check-floorplan check-xprop check-slvt check-clock check-buses ci ci-flow ci-sim signoff clean

all: sim

-include flow/flow.mk

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	bash model/run_models.sh

model-test:
	PYTHONPYCACHEPREFIX=build/model/pycache $(PYTHON_EXE) -m pytest -q -o cache_dir=build/model/pytest_cache tests/model

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

sim:
	signoff run $(CONFIG) --only lock,design,bench -j 4 --out build/signoff/sim

MUTANT_JOBS ?= $(NUM_CORES)

mutants:
	signoff run $(CONFIG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j 4 --out build/signoff/coverage

# -----------------------------------------------------------------------------
# Checks on the globally placed database
# -----------------------------------------------------------------------------

# Six jobs let the timing runs of both modes at three corners go at once.
early: place-gp
	signoff run $(CONFIG) --early $(PLACED_GP_ODB) -j 6 --out build/signoff/early

check-floorplan: place-gp
	$(PYTHON_EXE) scripts/check_floorplan.py $(PLACED_GP_ODB)

# -----------------------------------------------------------------------------
# Own checks beside sign-off
# -----------------------------------------------------------------------------

check-xprop:
	bash scripts/xprop_sim.sh

check-slvt:
	$(if $(DB),,$(error DB=<database.odb or netlist.v> is required))
	$(PYTHON_EXE) scripts/slvt_share.py $(DB)

check-clock:
	$(if $(DB),,$(error DB=<database.odb after the clock tree> is required))
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$$corner \
	    LOG_DIR=$(abspath build/own/clock) REPORT_DB=$(abspath $(DB)) REPORT_CORNER=$$corner \
	    REPORT_SPEF=$(if $(SPEF),$(abspath $(SPEF))) || exit 1; \
	done

check-buses:
	$(if $(DB),,$(error DB=<routed database 6_final.odb> is required))
	$(if $(SPEF),,$(error SPEF=<parasitics of that database> is required))
	mkdir -p build/own/buses
	$(PYTHON_EXE) scripts/bus_routed.py $(DB) --spef $(SPEF) --threads $(NUM_CORES) \
	  --output build/own/buses/bus_routed.rst

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

# Two lanes share the machine's 15 cores: the flow to global placement on
# NUM_CORES threads with its two checks, and beside it the simulations one
# after another on 4 jobs each (12 cores at NUM_CORES=8). A failing part does
# not stop the others, and output is grouped by target so that parts do not mix.
ci:
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target ci-flow ci-sim

ci-flow:
	$(MAKE) early check-floorplan

ci-sim:
	$(MAKE) MUTANT_JOBS=4 model-test check-xprop sim mutants coverage

# The whole flow to GDS, then every check of signoff and the own scripts; a
# failing step does not stop the others, so the run lists every miss.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-slvt DB=$(FINAL_ODB) || status=1; \
	$(MAKE) check-clock DB=$(FINAL_ODB) SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) check-buses DB=$(FINAL_ODB) SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.json || status=1; \
	exit $$status

clean:
	rm -rf build/*
