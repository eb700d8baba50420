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
# SRAM clock advance in ns (0.4 at most): the tree step's balance
# (flow/tree_balance.tcl), the ECO's clock trim (flow/eco_clock.tcl) and the
# own clock check (scripts/check_clock_tree.tcl) all count it.
SRAM_CLOCK_ADVANCE ?= 0.3

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) SRAM_CLOCK_ADVANCE=$(SRAM_CLOCK_ADVANCE) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth synth-report constraints-fresh floorplan place place-report check-placed check-flow flow-ci clean-flow \
	check-flow-flow check-flow-func check-flow-shift \
	cts global-route route finish flow-full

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

check-flow: check-flow-flow check-flow-func check-flow-shift

check-flow-flow check-flow-func check-flow-shift: check-flow-%:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$* JD_SDC_MODE=$*

check-resets:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_reset_paths.tcl RUN_LOG_NAME_STEM=check_resets JD_SDC_MODE=flow

# The ECO's timing repair on placement estimates (flow/eco_repair.tcl),
# against the installed OpenROAD, without a design.
check-eco-repair:
	openroad -exit -no_init scripts/check_eco_repair.tcl

# The route rules' flow code (trunk pieces, reserved Metal5 lines, Metal5
# over the SRAMs) on a small database built from the platform's and the
# kit's LEFs.
check-route-rules:
	PLATFORM_LEF_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lef \
	  SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  openroad -exit -no_init scripts/check_route_rules.tcl

# Gate-level simulations in Icarus. Either netlist can be named on the
# command line, for example a netlist written from a placed database.
SIM_WORK = $(FLOW_WORK)/objects/ihp-sg13g2/jd_top/$(FLOW_VARIANT)
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
FOUR_STATE_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/1_synth.v) $(FLOW_RESULTS)/1_2_yosys.v)

.PHONY: scan-sim four-state

scan-sim:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(SIM_WORK)/scan_shift

four-state:
	python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --work $(SIM_WORK)/four_state

flow-ci: synth floorplan place check-flow check-placed check-resets

cts: constraints-fresh
	$(ORFS) cts

route:
	$(ORFS) route

# Global routing alone, to judge a change before detailed routing.
global-route:
	$(ORFS) grt

finish:
	$(ORFS) finish

flow-full: synth floorplan place cts route finish

# Pictures of a run for runs/: the flow's final routing and congestion
# pictures, scaled with ImageMagick to 1,000 pixels wide and 64 colours,
# and the routing picture at 480 pixels for the README.
RUN ?= 000

.PHONY: pictures

pictures:
	convert $(FLOW_REPORTS)/final_routing.webp.png -resize 1000x -colors 64 PNG8:runs/$(RUN)_routing.png
	convert $(FLOW_REPORTS)/final_congestion.webp.png -resize 1000x -colors 64 PNG8:runs/$(RUN)_congestion.png
	convert $(FLOW_REPORTS)/final_routing.webp.png -resize 480x -colors 64 PNG8:runs/$(RUN)_routing_small.png

clean-flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/jd_top/$(FLOW_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/jd_top/$(FLOW_VARIANT) \
	  $(FLOW_REPORTS) $(FLOW_LOGS)

# SIGN-OFF
SIGNOFF_CONFIG = signoff/jd_top.toml
TEST_CHECKS = lock,design,bench,mutants,coverage
# Cores of the test and early runs (empty: every core of the machine).
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

.PHONY: test early ci-flow ci-checks check-eco-repair check-route-rules

test:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only $(TEST_CHECKS) --out build/signoff/test

early:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.odb

# The flow steps run in order, then the checks of the placed database side
# by side, each in a session of its own, and all of them even after one has
# failed.
# The flow's configuration reads the file list from design.json at every
# expansion, which costs about 8 s each time the flow's Makefile is read,
# so CI reads it once and passes it on.
CI_JOBS ?= 6

ci-flow: export VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) -j $(CI_JOBS) --keep-going --output-sync=target ci-checks

ci-checks: check-flow check-placed check-resets check-eco-repair check-route-rules early

# The whole level from a clean flow folder to GDS (the ECO and the trunk
# restore run before the fill, flow/eco_step.tcl), then sign-off of the
# final database in both modes and the project's own checks and the
# hand-off views of the same database. Every check runs, and the target fails if any of them
# does. SIGNOFF OPEN exits 0, with its misses listed in signoff/pending.
# The sign-off run records its figures in runs/signoff.csv (--record), which
# is committed with the run's record, so that the next run's record check
# compares against it.
SIGNOFF_OUT = build/signoff/jd_top

.PHONY: signoff signoff-checks

# RELEASE=1 runs sign-off with --release, which compares its figures with
# runs/signoff.csv. Any other run writes that record (--record).
RELEASE ?=
SIGNOFF_ARGS = -D variant=$(FLOW_VARIANT) $(if $(RELEASE),--release,--record)

signoff:
	$(MAKE) clean-flow
	$(MAKE) flow-full
	status=0; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) four-state FOUR_STATE_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) area-report || status=1; \
	exit $$status

# Cell area from the synthesized netlist to the final database, by class.
.PHONY: area-report

area-report:
	python3 scripts/area_report.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/$(FINAL_STAGE).def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# OWN CHECKS
# The project's own checks on the final database, for what sign-off does
# not measure. Each prints its figures and exits non-zero on any miss.
FINAL_STAGE ?= 6_final
CLOCK_STAGES ?= 4_cts $(FINAL_STAGE)
CLOCK_CORNERS ?= slow fast typ
IR_FOLDER ?= build/signoff/jd_top/ir
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FINAL_DEF ?= $(FLOW_RESULTS)/$(FINAL_STAGE).def
FINAL_GDS ?= $(FLOW_RESULTS)/$(FINAL_STAGE).gds
PYTHON_EXE ?= python3

.PHONY: check-clock-tree clock-trees check-outline check-rules check-em check-top-metal own-checks

# One session per corner and database. A SPEF beside the database is read.
# Without one, a routed database is extracted and a placed one estimated.
check-clock-tree:
	status=0; \
	for stage in $(CLOCK_STAGES); do \
	  spef=$(FLOW_RESULTS)/$$stage.spef; [ -f $$spef ] || spef=; \
	  for corner in $(CLOCK_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_$${stage}_$$corner \
	      CLOCK_DATABASE=$$stage CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef JD_SDC_MODE=func \
	      SRAM_CLOCK_ADVANCE=$(SRAM_CLOCK_ADVANCE) || status=1; \
	  done; \
	done; \
	exit $$status

# Diagnostic: clock arrival by tree (scripts/clock_trees.tcl).
TREE_DATABASE ?= $(FLOW_RESULTS)/$(FINAL_STAGE).odb
TREE_SPEF ?=
TREE_ESTIMATE ?= placement
clock-trees:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_trees.tcl RUN_LOG_NAME_STEM=clock_trees \
	  TREE_DATABASE=$(TREE_DATABASE) TREE_SPEF=$(TREE_SPEF) TREE_ESTIMATE=$(TREE_ESTIMATE) JD_SDC_MODE=func

check-outline:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_outline.tcl RUN_LOG_NAME_STEM=check_outline \
	  CHECK_DATABASE=$(FINAL_STAGE) SPECIFICATION=$(CURDIR)/doc/specification.rst

check-rules:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_rules.tcl RUN_LOG_NAME_STEM=check_rules \
	  CHECK_DATABASE=$(FINAL_STAGE)

# The current files are written by sign-off's ir check (--only ir).
check-em:
	python3 scripts/check_em.py --lef $(TECH_LEF) --def $(FINAL_DEF) \
	  $(IR_FOLDER)/VDD.current.csv $(IR_FOLDER)/VSS.current.csv

check-top-metal:
	$(PYTHON_EXE) scripts/check_top_metal.py $(FINAL_GDS)

# Every check runs, even after one has failed.
own-checks:
	status=0; \
	for check in check-outline check-rules check-clock-tree check-em check-top-metal; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# HAND-OFF
# Views of the final database for the chip in build/handoff. The parasitics
# are sign-off's, so sign-off must have run on the same database first.
HANDOFF_VARIANT ?= $(FLOW_VARIANT)
HANDOFF_STAGE ?= $(FINAL_STAGE)
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/jd_top/$(HANDOFF_VARIANT)
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
HANDOFF_OUT = $(CURDIR)/build/handoff
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run HANDOFF_STAGE=$(HANDOFF_STAGE)

.PHONY: handoff handoff-copies handoff-abstract handoff-timing handoff-rules handoff-figures

# Every step runs, even after one has failed.
handoff:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	status=0; \
	for step in handoff-copies handoff-abstract handoff-timing handoff-rules; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

handoff-copies:
	cp $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF_OUT)/jd_top.gds
	cp $(HANDOFF_RESULTS)/scan_chains.txt $(HANDOFF_OUT)/jd_top_scan_chains.txt
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_PARASITICS)/$$corner.spef; \
	  if [ ! $$spef -nt $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb ]; then \
	    echo "HANDOFF FAIL: $$spef is missing or older than the database"; exit 1; \
	  fi; \
	  cp $$spef $(HANDOFF_OUT)/jd_top_$$corner.spef || exit 1; \
	done

handoff-abstract:
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  HANDOFF_FOLDER=$(HANDOFF_OUT)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract \
	  CHECK_DATABASE=$(HANDOFF_STAGE) ABSTRACT_LEF=$(HANDOFF_OUT)/jd_top.lef > $(HANDOFF_OUT)/abstract.log 2>&1; \
	  status=$$?; grep -E '^(info|pass|FAIL|CHECK|Error)' $(HANDOFF_OUT)/abstract.log > $(HANDOFF_OUT)/abstract.rpt; \
	  cat $(HANDOFF_OUT)/abstract.rpt; exit $$status

# Liberty of the func mode at each corner, one session each, and the SDC
# of each mode as sign-off reads it at the slow corner.
handoff-timing:
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_liberty_$$corner \
	    HANDOFF_VIEW=liberty HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_OUT)/jd_top_$$corner.spef \
	    HANDOFF_OUTPUT=$(HANDOFF_OUT)/jd_top_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SPEF=$(HANDOFF_OUT)/jd_top_slow_1p08V_125C.spef \
	    HANDOFF_OUTPUT=$(HANDOFF_OUT)/jd_top_$$mode.sdc || exit 1; \
	done

# The figures that doc/integration.rst quotes, read from the views.
handoff-figures:
	python3 scripts/handoff_figures.py $(HANDOFF_OUT)

# The report keeps the figures of a failing check, and its status is passed on.
handoff-rules:
	$(MAKE) --no-print-directory check-rules FLOW_VARIANT=$(HANDOFF_VARIANT) FINAL_STAGE=$(HANDOFF_STAGE) \
	  > $(HANDOFF_OUT)/rules.log 2>&1; \
	  status=$$?; grep -E '^(info|pass|FAIL|CHECK|Error)' $(HANDOFF_OUT)/rules.log > $(HANDOFF_OUT)/rules.rpt; \
	  cat $(HANDOFF_OUT)/rules.rpt; \
	  grep -qE '^CHECK (PASS|FAIL)' $(HANDOFF_OUT)/rules.rpt || { echo "HANDOFF FAIL: check-rules did not finish"; exit 1; }; \
	  exit $$status
