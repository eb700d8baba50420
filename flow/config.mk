export DESIGN_NAME = jd_top
export DESIGN_NICKNAME = jd_top
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# SOURCES
# The RTL file list is the one in design.json.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export JD_SDC_FILE = $(PROJECT_ROOT)/constraints/jd_top.sdc
export JD_SDC_MODE ?= flow
export SDC_FILE = $(FLOW_SCRIPTS)/constraints.sdc

# LIBRARIES
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# Synthesis maps against the slow corner, where the block is timed.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
LANES ?= 2
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HIERARCHICAL = 0
# The speed script gives slower logic on IHP than the area script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Die 1.5:1, fixed at RTL freeze. The core holds cells and macros at 52% of
# the freeze synthesis (LANES = 2: 995,282 um2 of cells, 919,289 um2 of
# SRAM), as computed by scripts/synth_report.tcl.
export DIE_AREA ?= 0 0 2376.00 1583.82
export CORE_AREA ?= 10.08 11.34 2365.92 1572.48
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl

# PLACEMENT
# The stock metrics reports take longer than placement itself at this size,
# and flow/place_report.tcl gives the figures that are needed.
export SKIP_REPORT_METRICS = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/sram_registers.tcl
# Chains are stitched by location before the pins are placed, so that the
# pin placer sees the chain ends.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/stage.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/stage.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/stage.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/stage.tcl

# Port buffers and repair buffers join the supplies after each step.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

export PLACE_DENSITY = 0.60
# Timing-driven placement stalls on IHP once scan flops are in.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The trunks are built by flow/clock_trunks.tcl, which also sets CTS_ARGS.
# Timing is repaired in flow/post_cts.tcl, after the constraints have been
# read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# SRAM clock advance in ns (at most 0.4), counted by the tree balance and
# the ECO's clock trim as the own clock check counts it; the project's
# Makefile passes its own figure.
export SRAM_CLOCK_ADVANCE ?= 0.3
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# Repair on global-route parasitics is slow at this size, so the last
# fixes are made on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# Antenna repair after global routing reroutes incrementally, which ran for
# over an hour with the overflow left in (run 008). Antennas are repaired
# after detailed routing instead.
export SKIP_ANTENNA_REPAIR = 1
# A small overflow is left to the detailed router instead of stopping.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The trunks' wires are kept before the main route, for their restore after
# the route step (flow/pre_detail_route.tcl, flow/trunk_restore_step.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_detail_route.tcl
# One antenna round of the router's own: run 013 spent four more rounds of
# ten minutes each on one violation, and the ECO repairs antennas again.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# FINISHING
# Fill only, no decap cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Before the fill, in the fill step's session, the ECO repairs the last
# violations on extracted parasitics (flow/route_eco.tcl), and a trunk that
# the router took off its layers is restored (flow/trunk_restore_step.tcl):
# flow/eco_step.tcl runs both.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/eco_step.tcl

