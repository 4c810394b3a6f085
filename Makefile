# =============================================================================
# Makefile
# Models, simulation, flow and sign-off of pcie_rp_txn
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/pcie_rp_txn.toml
NUM_CORES  ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

.PHONY: all model model-test sim mutants coverage early check-floorplan check-xprop check-slvt check-clock check-buses handoff check-handoff check-lef-route ci ci-flow ci-sim signoff stage-times clean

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

XPROP_DESIGN ?= design.json

check-xprop:
	XPROP_DESIGN=$(XPROP_DESIGN) bash scripts/xprop_sim.sh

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
# Hand-off views
# -----------------------------------------------------------------------------

# Views for the chip top, built from the routed database in HANDOFF_DB.
# HANDOFF_RUN names the run in the views' headers. It stays the run of the
# abstracts under abstract/ until a later run renews them, since sign-off
# compares the LEF with them word for word.
HANDOFF_DB   ?= $(FLOW_RESULTS)
HANDOFF_DIR  ?= build/handoff
HANDOFF_WORK ?= build/own/handoff
HANDOFF_RUN  ?= run 026

HANDOFF_ENV = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_RUN='$(HANDOFF_RUN)' LOG_DIR=$(abspath $(HANDOFF_WORK))

handoff:
	@test -f $(HANDOFF_DB)/6_final.odb -a -f $(HANDOFF_DB)/6_final.gds || \
	  { echo "handoff: $(HANDOFF_DB) holds no 6_final.odb and 6_final.gds" >&2; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_DB)/6_final.gds $(HANDOFF_DIR)/pcie_rp_txn.gds
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/handoff_layout.tcl) RUN_LOG_NAME_STEM=layout $(HANDOFF_ENV)
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_MODE=$$mode $(HANDOFF_ENV) || exit 1; \
	done
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/handoff_liberty.tcl) RUN_LOG_NAME_STEM=liberty_$$corner \
	    HANDOFF_CORNER=$$corner $(HANDOFF_ENV) || exit 1; \
	  $(PYTHON_EXE) scripts/handoff_liberty.py $(HANDOFF_WORK)/pcie_rp_txn_$$corner.model \
	    $(HANDOFF_WORK)/pcie_rp_txn_$$corner.timing --corner $$corner --run '$(HANDOFF_RUN)' \
	    --changes $(HANDOFF_WORK)/pcie_rp_txn_$$corner.changes \
	    --output $(HANDOFF_DIR)/pcie_rp_txn_$$corner.lib || exit 1; \
	done

# The abstracts against the block's own timing at each corner and its routed pins.
check-handoff:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_handoff.tcl) RUN_LOG_NAME_STEM=check_$$corner \
	    CHECK_CORNER=$$corner $(HANDOFF_ENV) || exit 1; \
	done
	$(PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --output $(HANDOFF_WORK)/check.rst

# A chip top that holds the block as its LEF abstract, with one net from each
# signal pin to the nearest die edge, routed on two threads.
LEF_ROUTE_ABSTRACT ?= abstract/pcie_rp_txn.lef

check-lef-route:
	LEF_CHECK_ABSTRACT=$(abspath $(LEF_ROUTE_ABSTRACT)) LEF_CHECK_WORK=$(abspath build/own/lef_route) \
	  openroad -no_init -no_splash -exit scripts/lef_route_check.tcl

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
	$(MAKE) early check-floorplan check-lef-route

ci-sim:
	$(MAKE) MUTANT_JOBS=4 model-test check-xprop sim mutants coverage

# The block to GDS, its views for the chip top, then every check of signoff
# and the own scripts on the final database. A failing step does not stop the
# others, so the run lists every miss.
FINAL_ODB  = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures,
# and --release applies the release bars. The two cannot be given together,
# because a release compares its figures with the committed record.
SIGNOFF_FLAGS ?=

# Each step's time goes to build/stage_times.txt, beside the flow's own
# stage table.
STAGE_TIMES = build/stage_times.txt

signoff: finish
	status=0; : > $(STAGE_TIMES).steps; \
	step() { name=$$1; shift; start=$$(date +%s); "$$@" || status=1; \
	  echo "$$name: $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES).steps; }; \
	step handoff $(MAKE) handoff; \
	step check-lef-route $(MAKE) check-lef-route LEF_ROUTE_ABSTRACT=$(HANDOFF_DIR)/pcie_rp_txn.lef; \
	step signoff signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS); \
	step check-xprop $(MAKE) check-xprop; \
	step check-slvt $(MAKE) check-slvt DB=$(FINAL_ODB); \
	step check-clock $(MAKE) check-clock DB=$(FINAL_ODB) SPEF=$(FINAL_SPEF); \
	step check-buses $(MAKE) check-buses DB=$(FINAL_ODB) SPEF=$(FINAL_SPEF); \
	step scan-shift $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.json; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

# The flow's stage table and the times of the sign-off steps
stage-times:
	{ echo "Flow stages"; \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_WORK)/logs/asap7/pcie_rp_txn/base; \
	  echo; echo "Sign-off steps"; cat $(STAGE_TIMES).steps; } > $(STAGE_TIMES)
	cat $(STAGE_TIMES)

clean:
	rm -rf build/*
