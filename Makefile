# =============================================================================
# Makefile
# Models, simulation, flow and sign-off of pcie_rp_txn
# =============================================================================

SHELL      := /bin/bash
CONFIG     := signoff/pcie_rp_txn.toml
NUM_CORES  ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

.PHONY: all model model-test sim mutants coverage early check-floorplan check-xprop check-slvt check-clock check-buses handoff check-handoff check-lef-route ci ci-flow ci-sim eco-source eco-synth eco eco-model-test eco-sim eco-mutants check-eco-equiv check-eco-equiv-fault signoff signoff-1.0 stage-times clean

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
HANDOFF_RUN  ?= run 017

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
# Release 1.1, a functional ECO on the release 1.0 database
# -----------------------------------------------------------------------------

# The sources of release 1.0 stay as they are, and the patches in eco/ are
# applied to a copy, so that the flow above still rebuilds the 1.0 database.
ECO_CONFIG   := signoff/pcie_rp_txn_eco.toml
ECO_DIR      := build/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_WORK = $(abspath $(ECO_DIR)/flow)
ECO_SYNTH      = $(ECO_SYNTH_WORK)/results/asap7/pcie_rp_txn/base/1_2_yosys.v
ECO_RESULTS    = $(abspath $(FLOW_WORK))/results/asap7/pcie_rp_txn/eco
ECO_WORK       = $(abspath $(ECO_DIR)/work)
# The ECO stage runs alone in make signoff, so it takes the flow's thread
# count; like the flow's, its result repeats only at a fixed count.
ECO_THREADS   ?= $(NUM_CORES)

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model doc tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || \
	    { echo "eco-source: $$patch does not apply" >&2; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/eco_design.py $(ECO_SOURCE) --output $(ECO_DESIGN)

# The patched RTL through the flow's own synthesis, kept while the content of
# its inputs is unchanged.
ECO_SYNTH_KEY = { cat $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) constraints/*.sdc constraints/*.tcl flow/config.mk; \
  yosys -V; echo '$(FLOW_DONT_USE)'; } | sha256sum | cut -d' ' -f1

eco-synth: eco-source
	key=$$($(ECO_SYNTH_KEY)); \
	if [ -f $(ECO_SYNTH) ] && [ "$$(cat $(ECO_DIR)/synth.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco-synth: kept, key $$key"; exit 0; \
	fi; \
	rm -rf $(ECO_SYNTH_WORK) $(ECO_DIR)/synth.key; \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	  WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))" synth && \
	echo $$key > $(ECO_DIR)/synth.key

# The ECO stage on release 1.0's final database: the changed registers' cones
# from the patched synthesis, placement of the new cells around the fixed
# ones, hold repair and routing of the changed nets only with a rule check of
# the result, a copy of the patched synthesis netlist whose unnamed registers
# carry their start names (flow/eco_synth_names.py, the sign-off
# configuration's files.synth), then the flow's own
# final report and GDS in the variant eco. The final report runs without the
# 1.0 threshold-voltage swap (flow/eco.tcl), which would resize start cells
# after the stage's own timing checks. The stage is kept while the content of
# its inputs and of the start database's stage keys is unchanged. Its time
# and peak memory are written to build/eco/work/stage.rpt.
ECO_START     = $(FLOW_RESULTS)
ECO_STAGE_KEY = { cat $(ECO_SYNTH) flow/eco_patch.py flow/eco_synth_names.py flow/eco_route*.tcl flow/eco_timing.tcl $(FLOW_CONFIG) \
  $(FLOW_WORK)/stamps/base/finish; echo threads $(ECO_THREADS); } | sha256sum | cut -d' ' -f1
ECO_ORFS      = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ECO_THREADS),$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS)))

eco: finish eco-synth
	key=$$($(ECO_STAGE_KEY)); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_DIR)/stage.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco: kept, key $$key"; exit 0; \
	fi; \
	rm -rf $(ECO_WORK) $(ECO_RESULTS) $(ECO_DIR)/stage.key; \
	mkdir -p $(ECO_WORK) $(ECO_RESULTS); \
	start=$$(date +%s); \
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_START_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	ECO_NETLIST=$(ECO_SYNTH) ECO_CHAINS=$(ECO_START)/scan_chains.json ECO_WORK=$(ECO_WORK) \
	ECO_SCOPE=u_reg_file. ECO_JOBS=$(ECO_THREADS) \
	  /usr/bin/time -v -o $(ECO_WORK)/patch.time \
	  openroad -python -no_splash -exit -threads $(ECO_THREADS) flow/eco_patch.py || exit 1; \
	$(PYTHON_EXE) flow/eco_synth_names.py --netlist $(ECO_SYNTH) --changes $(ECO_WORK)/eco_changes.json \
	  --out $(ECO_RESULTS)/1_2_yosys.v || exit 1; \
	ECO_ODB=$(ECO_WORK)/eco_patched.odb ECO_CHANGES=$(ECO_WORK)/eco_changes.json \
	ECO_SDC=$(ECO_START)/6_final.sdc \
	  /usr/bin/time -v -o $(ECO_WORK)/route.time \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route || exit 1; \
	cp $(ECO_WORK)/scan_chains.json $(ECO_RESULTS)/scan_chains.json; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	$(ECO_ORFS) do-6_report do-gds PRE_FINAL_REPORT_TCL= || exit 1; \
	rm -f $(ECO_WORK)/timing.rpt; \
	for mode in func shift; do for corner in slow fast; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=eco_timing_$${mode}_$$corner \
	    ECO_TIMING_DB=$(ECO_RESULTS)/6_final.odb ECO_TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	    ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner ECO_TIMING_REPORT=$(ECO_WORK)/timing.rpt || exit 1; \
	done; done; \
	{ echo "eco stage: $$(( ($$(date +%s) - start) / 60 )) min"; \
	  for step in patch route; do \
	    echo "$$step: peak $$(awk -F': ' '/Maximum resident/ { printf "%.1f GB", $$2 / 1048576 }' $(ECO_WORK)/$$step.time)," \
	         "$$(awk -F': ' '/Elapsed \(wall/ { print $$2 }' $(ECO_WORK)/$$step.time) wall"; \
	  done; cat $(ECO_WORK)/timing.rpt; } | tee $(ECO_WORK)/stage.rpt; \
	echo $$key > $(ECO_DIR)/stage.key

# The patched model, bench and RTL, as CI runs them for release 1.0
eco-model-test: eco-source
	cd $(ECO_SOURCE) && PYTHONPYCACHEPREFIX=$(abspath $(ECO_DIR))/pycache $(PYTHON_EXE) -m pytest -q \
	  -o cache_dir=$(abspath $(ECO_DIR))/pytest_cache tests/model

eco-sim: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_sim

# The ECO database against the patched synthesis netlist, endpoint by
# endpoint (flow/eco_equiv.py): the own check that stands in for the points
# that the sign-off equivalence check leaves undecided (signoff/pending).
# Its fault is release 1.0's synthesis netlist with its first XNOR gate
# made an XOR, against the 1.0 database, which must fail.
EQUIV_SYNTH ?= $(ECO_RESULTS)/1_2_yosys.v
EQUIV_DB    ?= $(ECO_RESULTS)/6_final.odb
EQUIV_WORK  ?= build/eco/own/equiv

check-eco-equiv:
	rm -rf $(EQUIV_WORK); mkdir -p $(EQUIV_WORK)
	openroad -python -no_splash -exit -threads $(NUM_CORES) flow/eco_equiv.py --synth $(EQUIV_SYNTH) \
	  --database $(EQUIV_DB) --work $(EQUIV_WORK) --report $(EQUIV_WORK)/equiv.rpt --jobs $(NUM_CORES)

check-eco-equiv-fault:
	mkdir -p build/eco/own
	sed '0,/XNOR2x2_ASAP7_75t_\([A-Z]*\) /s//XOR2x2_ASAP7_75t_\1 /' $(FLOW_RESULTS)/1_2_yosys.v \
	  > build/eco/own/equiv_fault.v
	! $(MAKE) --no-print-directory check-eco-equiv EQUIV_SYNTH=build/eco/own/equiv_fault.v \
	  EQUIV_DB=$(FLOW_RESULTS)/6_final.odb EQUIV_WORK=build/eco/own/equiv_fault
	grep -q "^different .*/D$$" build/eco/own/equiv_fault/equiv.rpt
	@echo "check-eco-equiv-fault: the check failed on the changed gate, as it must"

# Hand-made mutants of the lock logic (tests/cases/lock_mutants) against the
# bench runs that set LOCK
eco-mutants: eco-source
	$(PYTHON_EXE) scripts/eco_mutants.py --jobs 2 --build-jobs 2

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
	$(MAKE) MUTANT_JOBS=4 model-test check-xprop sim mutants coverage eco-model-test eco-sim

# Release 1.0 to GDS, the ECO stage on its final database, the views of
# release 1.1, then every check of signoff and the own scripts on the ECO
# database. A failing step does not stop the others, so the run lists every
# miss. signoff-1.0 signs off release 1.0 alone, as it was released.
FINAL_ODB  = $(FLOW_RESULTS)/6_final.odb
ECO_ODB    = $(ECO_RESULTS)/6_final.odb
ECO_VIEWS  = build/eco/handoff
ECO_RUN   ?= run 020

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures,
# and --release applies the release bars. The two cannot be given together,
# because a release compares its figures with the committed record.
SIGNOFF_FLAGS ?=

# Each step's time goes to build/stage_times.txt, beside the flow's own
# stage table and the ECO stage's report.
STAGE_TIMES = build/stage_times.txt

signoff: eco
	status=0; : > $(STAGE_TIMES).steps; \
	step() { name=$$1; shift; start=$$(date +%s); "$$@" || status=1; \
	  echo "$$name: $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES).steps; }; \
	step handoff $(MAKE) handoff HANDOFF_DB=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_VIEWS) \
	  HANDOFF_WORK=build/eco/own/handoff HANDOFF_RUN='$(ECO_RUN)'; \
	step check-lef-route $(MAKE) check-lef-route LEF_ROUTE_ABSTRACT=$(ECO_VIEWS)/pcie_rp_txn.lef; \
	step signoff signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS); \
	step check-xprop $(MAKE) check-xprop XPROP_DESIGN=$(ECO_DESIGN); \
	step check-slvt $(MAKE) check-slvt DB=$(ECO_ODB); \
	step check-clock $(MAKE) check-clock DB=$(ECO_ODB) SPEF=$(ECO_RESULTS)/6_final.spef; \
	step check-buses $(MAKE) check-buses DB=$(ECO_ODB) SPEF=$(ECO_RESULTS)/6_final.spef; \
	step scan-shift $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(ECO_RESULTS)/6_final.v \
	  --chains $(ECO_RESULTS)/scan_chains.json; \
	step check-eco-equiv $(MAKE) check-eco-equiv; \
	step check-eco-equiv-fault $(MAKE) check-eco-equiv-fault; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

# The flow's stage table of release 1.0, the ECO stage's report and the
# times of the sign-off steps
stage-times:
	{ echo "Release 1.0 flow stages"; \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_WORK)/logs/asap7/pcie_rp_txn/base; \
	  echo; echo "ECO stage"; cat $(ECO_WORK)/stage.rpt; \
	  echo; echo "Sign-off steps"; cat $(STAGE_TIMES).steps; } > $(STAGE_TIMES)
	cat $(STAGE_TIMES)

signoff-1.0: finish
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-lef-route LEF_ROUTE_ABSTRACT=$(HANDOFF_DIR)/pcie_rp_txn.lef || status=1; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-slvt DB=$(FINAL_ODB) || status=1; \
	$(MAKE) check-clock DB=$(FINAL_ODB) SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) check-buses DB=$(FINAL_ODB) SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.json || status=1; \
	exit $$status

clean:
	rm -rf build/*
