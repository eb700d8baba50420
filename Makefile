# FLOW
# OpenROAD-flow-scripts up to legal placement, with build outputs in
# build/flow. NUM_CORES is pinned so that a run never takes more than eight
# threads, since simulations run on the same machine.
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
NUM_CORES = 8
LANES ?= 2
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth synth-report constraints-fresh floorplan place place-report check-placed check-flow flow-ci clean-flow

synth:
	$(ORFS) synth
	$(MAKE) synth-report

synth-report:
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) LANES=$(LANES) \
	  $(OPENROAD_RUN) -no_splash scripts/synth_report.tcl > $(FLOW_LOGS)/synth_report.log
	cat $(FLOW_REPORTS)/synth_cells.txt

# The flow keeps a snapshot of the constraints from its first step after
# Yosys, so a newer constraints file sends it back to that step only.
constraints-fresh:
	if [ -f $(FLOW_RESULTS)/1_synth.sdc ] && [ constraints/jd_top.sdc -nt $(FLOW_RESULTS)/1_synth.sdc ]; then \
	  rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
	fi

floorplan: constraints-fresh
	$(ORFS) floorplan

place: constraints-fresh
	$(ORFS) place

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

check-flow:
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode JD_SDC_MODE=$$mode || exit 1; \
	done

check-resets:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_reset_paths.tcl RUN_LOG_NAME_STEM=check_resets JD_SDC_MODE=flow

flow-ci: synth floorplan place check-flow check-placed check-resets

clean-flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/jd_top/$(FLOW_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/jd_top/$(FLOW_VARIANT) \
	  $(FLOW_REPORTS) $(FLOW_LOGS)

# SIGN-OFF
SIGNOFF_CONFIG = signoff/jd_top.toml
TEST_CHECKS = lock,design,bench,mutants

.PHONY: test early ci-flow

test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci-flow: flow-ci early
