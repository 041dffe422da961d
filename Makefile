DESIGN ?= seq
NUM_THREADS ?= 8
LIVE_STREAMS ?= 4
FLOW_HOME ?= /opt/orfs/flow
CORE_WIDTH ?=
CORE_HEIGHT ?=
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
QUICK_PLACE ?= 0
export DESIGN NUM_THREADS LIVE_STREAMS FLOW_HOME BUILD_DIR CORE_WIDTH CORE_HEIGHT QUICK_PLACE

# The design file names the top and lists the RTL once it exists.
DESIGN_JSON := designs/$(DESIGN).json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TOP ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
else
RTL_FILES ?= $(wildcard rtl/*.v)
endif
export RTL_FILES

PYTHON_EXE ?= python3

# Every OpenROAD run starts with address randomization off, so that a
# container ordered by address walks its objects in the same order in every
# run. The thread counts are part of each stage's settings.
NO_ASLR := setarch $(shell uname -m) --addr-no-randomize
export NO_ASLR
OPENROAD := $(NO_ASLR) openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys -q

# STAGE INPUTS
SETUP := flow/libraries.tcl flow/$(DESIGN)/setup.tcl
COMMON := $(SETUP) flow/common.tcl constraints/common.sdc constraints/func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SETUP) flow/synth.tcl flow/abc.script
FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.tcl flow/scan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/pins.txt
GLOBAL_PLACE_INPUTS := $(COMMON) flow/global_place.tcl flow/scan.tcl
FLOW_SDC := constraints/flow.sdc
PLACE_INPUTS := $(COMMON) $(FLOW_SDC) flow/place.tcl flow/$(DESIGN)/regions.tcl flow/$(DESIGN)/repair.tcl flow/spares.tcl
CTS_INPUTS := $(COMMON) $(FLOW_SDC) flow/cts.tcl flow/$(DESIGN)/clock.tcl flow/clock.tcl flow/scan_order.tcl
ROUTE_INPUTS := $(COMMON) $(FLOW_SDC) flow/global_route.tcl flow/$(DESIGN)/repair.tcl
DETAIL_ROUTE_INPUTS := $(COMMON) $(FLOW_SDC) flow/detail_route.tcl flow/canonical.tcl
ECO_INPUTS := $(COMMON) $(FLOW_SDC) flow/clock.tcl flow/eco_extract.tcl flow/eco.tcl flow/slew_split.tcl flow/eco_route.tcl flow/eco_route.sh flow/parasitics.tcl
SLEW_ECO_INPUTS := $(COMMON) $(FLOW_SDC) flow/eco_extract.tcl flow/eco_slew.tcl flow/slew_split.tcl flow/eco_route.tcl flow/eco_route.sh flow/parasitics.tcl
FINAL_INPUTS := $(COMMON) $(FLOW_SDC) flow/final.tcl flow/parasitics.tcl
GDS_INPUTS := $(SETUP) flow/gds.sh

# A stage runs again when the hash of its inputs, its settings and the stamp
# of the stage before it differs from its own stamp. File dates play no part.
# $(1) stage, $(2) stage before it, $(3) inputs, $(4) output, $(5) command,
# $(6) settings
define run_stage
	@mkdir -p $(LOG_DIR)
	@hash=$$( { cat $(BUILD_DIR)/$(2).stamp 2>/dev/null; cat $(3); echo $(DESIGN) $(6); } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(BUILD_DIR)/$(4) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).stamp; \
	  echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $(LOG_DIR)/$(1).log 2>&1; then \
	    tail -n 20 $(LOG_DIR)/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD_DIR)/$(1).stamp; \
	fi
endef

.PHONY: all synth floorplan global_place place cts route eco eco2 eco3 eco4 eco5 final gds views views-check check ci-flow image clean

all: place

synth:
	@mkdir -p $(BUILD_DIR)
	$(call run_stage,1_synth,,$(SYNTH_INPUTS),1_synth.v,env OUT_DIR=$(BUILD_DIR) $(YOSYS) -c flow/synth.tcl,$(LIVE_STREAMS))
	@cat $(BUILD_DIR)/synth_summary.txt

floorplan: synth
	$(call run_stage,2_floorplan,1_synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl,$(CORE_WIDTH) $(CORE_HEIGHT))

global_place: floorplan
	$(call run_stage,3_1_global_place,2_floorplan,$(GLOBAL_PLACE_INPUTS),3_1_global_place.odb,$(OPENROAD) flow/global_place.tcl,$(QUICK_PLACE))

place: global_place
	$(call run_stage,3_place,3_1_global_place,$(PLACE_INPUTS),3_place.odb,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD_DIR)/reports/3_place.summary.txt $(BUILD_DIR)/reports/3_place.regions.txt

cts: place
	$(call run_stage,4_cts,3_place,$(CTS_INPUTS),4_cts.odb,$(OPENROAD) flow/cts.tcl)

# Detailed routing runs on more threads than the other stages. Its passes
# are capped at ROUTE_LAST_PASS, which counts from 0; the router stops
# earlier once it has no violation left. The thread count is part of the
# stage's settings, so that a run repeats exactly. At 12 threads the first
# detailed route of this block peaked at 35.7 GB (runs/07); run 15 routed on
# 14.
ROUTE_THREADS ?= 14
ROUTE_LAST_PASS ?= 19
# The detailed route starts from the global route's DEF and a listing of its
# route guides, read into a new database (flow/canonical.tcl), since two
# builds whose global routes had equal DEFs and guides routed differently
# from their databases (runs/33); from such a database the route repeated on
# two machines (runs/34). The stage fails when the new database lists an
# instance, net, guide count or port otherwise than the global route's.
CANON_PREFIX := $(BUILD_DIR)/5_1_global_route
canonical_route_command = sh -c "env CANON_MODE=export CANON_SOURCE=$(BUILD_DIR)/5_1_global_route.odb CANON_PREFIX=$(CANON_PREFIX) $(OPENROAD) flow/canonical.tcl \
  && env CANON_MODE=import CANON_PREFIX=$(CANON_PREFIX) CANON_TARGET=$(BUILD_DIR)/5_1_canonical.odb $(OPENROAD) flow/canonical.tcl \
  && env NUM_THREADS=$(ROUTE_THREADS) ROUTE_LAST_PASS=$(ROUTE_LAST_PASS) $(NO_ASLR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/detail_route.tcl"
route: cts
	$(call run_stage,5_1_global_route,4_cts,$(ROUTE_INPUTS),5_1_global_route.odb,$(OPENROAD) flow/global_route.tcl)
	$(call run_stage,5_route,5_1_global_route,$(DETAIL_ROUTE_INPUTS),5_route.odb,$(canonical_route_command),$(ROUTE_THREADS) $(ROUTE_LAST_PASS))

# Timing ECO on the routed database: repairs read extracted parasitics, and
# only the nets that they touch are routed again. A round is
# $(call eco_command,source,stage,seed list of pins without access).
eco_command = sh -c "env ECO_SOURCE=$(1) ECO_STAGE=$(2) ECO_ROUTES=1 $(OPENROAD) flow/eco_extract.tcl \
  && env ECO_SOURCE=$(1) ECO_STAGE=$(2) NUM_THREADS=$(ROUTE_THREADS) $(NO_ASLR) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl \
  && env ECO_STAGE=$(2) ECO_ACCESS_SEED=$(3) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_LAST_PASS=$(ROUTE_LAST_PASS) flow/eco_route.sh"
eco: route
	$(call run_stage,5_3_eco,5_route,$(ECO_INPUTS) flow/$(DESIGN)/eco_access.txt,5_3_eco.odb,$(call eco_command,5_route,5_3_eco,flow/$(DESIGN)/eco_access.txt),$(ROUTE_THREADS) $(ROUTE_LAST_PASS))

# The second round starts from the first round's routed database, so that
# the nets which the first round changed are timed from their extracted
# wires, not from the placement estimate (runs/19).
eco2: eco
	$(call run_stage,5_4_eco,5_3_eco,$(ECO_INPUTS) flow/$(DESIGN)/eco2_access.txt,5_4_eco.odb,$(call eco_command,5_3_eco,5_4_eco,flow/$(DESIGN)/eco2_access.txt),$(ROUTE_THREADS) $(ROUTE_LAST_PASS))

# Each timing round ends with the slew split of flow/slew_split.tcl: loads of
# a net whose routed wire is over the limit move to a new buffer at their
# centroid, which repair_design does not do (runs/26). The third round is
# that split alone, on the second round's routed and extracted database
# (flow/eco_slew.tcl); it costs a route of its own, about 75 minutes, and is
# taken only with ECO=3.
slew_eco_command = sh -c "env ECO_SOURCE=$(1) ECO_STAGE=$(2) $(OPENROAD) flow/eco_extract.tcl \
  && env ECO_SOURCE=$(1) ECO_STAGE=$(2) $(OPENROAD) flow/eco_slew.tcl \
  && env ECO_STAGE=$(2) ECO_ACCESS_SEED=$(3) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_LAST_PASS=$(ROUTE_LAST_PASS) flow/eco_route.sh"
eco3: eco2
	$(call run_stage,5_5_eco,5_4_eco,$(SLEW_ECO_INPUTS) flow/$(DESIGN)/eco3_access.txt,5_5_eco.odb,$(call slew_eco_command,5_4_eco,5_5_eco,flow/$(DESIGN)/eco3_access.txt),$(ROUTE_THREADS) $(ROUTE_LAST_PASS))

# The third timing round repairs again from the second round's routed and
# extracted database. Run 32's second round left -16.0 ps at SS on the
# extracted wires after +7.4 ps on its estimate, on the line queue's write
# broadcast, whose split nets the estimate reads faster than their routes
# (runs/32). Taken with ECO=4.
eco4: eco2
	$(call run_stage,5_6_eco,5_4_eco,$(ECO_INPUTS) flow/$(DESIGN)/eco4_access.txt,5_6_eco.odb,$(call eco_command,5_4_eco,5_6_eco,flow/$(DESIGN)/eco4_access.txt),$(ROUTE_THREADS) $(ROUTE_LAST_PASS))

# The flavor ECO changes no wire: on the third timing round's routed and
# extracted database it moves the cells of the paths under +10 ps at SS to
# their SL flavor, which shares footprint and pins (flow/eco_vt.tcl). Run
# 32's third round left -1.0 ps at SS on one endpoint after +10.2 ps on its
# estimate, from wires that the router moved around its changes (runs/33).
# Taken with ECO=5.
VT_ECO_INPUTS := $(COMMON) $(FLOW_SDC) flow/eco_extract.tcl flow/eco_vt.tcl flow/parasitics.tcl
vt_eco_command = sh -c "env ECO_SOURCE=$(1) ECO_STAGE=$(2) $(OPENROAD) flow/eco_extract.tcl \
  && env ECO_SOURCE=$(1) ECO_STAGE=$(2) $(OPENROAD) flow/eco_vt.tcl"
eco5: eco4
	$(call run_stage,5_7_eco,5_6_eco,$(VT_ECO_INPUTS),5_7_eco.odb,$(call vt_eco_command,5_6_eco,5_7_eco),$(NUM_THREADS))

# ECO counts the rounds that the final stage takes: 5 by default, the
# flavor ECO on the third timing round (runs/33); 4 the third timing
# round's database (runs/32); 2 the second
# timing round's database (runs/19, with the slew split since runs/28), 3 the
# separate slew round's (runs/26), 1 the first round's (run 17 in runs/17), 0
# the detailed route's (run 15). Each ECO route visits the whole die in its
# first passes and takes 65 to 85 minutes, so each round saved shortens a
# build from an empty folder by about that much.
ECO ?= 5
ifeq ($(ECO),5)
FINAL_SOURCE := 5_7_eco
final: eco5
else ifeq ($(ECO),4)
FINAL_SOURCE := 5_6_eco
final: eco4
else ifeq ($(ECO),3)
FINAL_SOURCE := 5_5_eco
final: eco3
else ifeq ($(ECO),2)
FINAL_SOURCE := 5_4_eco
final: eco2
else ifeq ($(ECO),1)
FINAL_SOURCE := 5_3_eco
final: eco
else
FINAL_SOURCE := 5_route
final: route
endif
	$(call run_stage,6_final,$(FINAL_SOURCE),$(FINAL_INPUTS),6_final.odb,env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl,$(FINAL_SOURCE))

gds: final
	$(call run_stage,6_gds,6_final,$(GDS_INPUTS),6_final.gds,env PYTHON_EXE=$(PYTHON_EXE) flow/gds.sh)

# RELEASED LAYOUT
# The final database as a packed DEF, committed under layouts/ for each
# release, since a metal-only ECO starts from the released layout and a
# rebuild of the same commit is not yet certain to give it again (runs/31).
# restore-layout reads it back over the kit's LEFs and writes the DEF again
# from that database, which must equal the committed one byte for byte.
LAYOUT_DEF ?= layouts/$(TOP)_final.def.gz
.PHONY: layout-def restore-layout
layout-def:
	@mkdir -p layouts $(LOG_DIR)
	env LAYOUT_MODE=write LAYOUT_STAGE=6_final LAYOUT_DEF=$(BUILD_DIR)/6_final.def \
	  $(OPENROAD) flow/layout_def.tcl > $(LOG_DIR)/layout_def.log 2>&1 || { tail -n 5 $(LOG_DIR)/layout_def.log; exit 1; }
	gzip -9 -n -c $(BUILD_DIR)/6_final.def > $(LAYOUT_DEF)
	@ls -l $(LAYOUT_DEF)

restore-layout:
	@mkdir -p $(BUILD_DIR)/restored $(LOG_DIR)
	gzip -d -c $(LAYOUT_DEF) > $(BUILD_DIR)/restored/released.def
	env LAYOUT_MODE=restore LAYOUT_DEF=$(BUILD_DIR)/restored/released.def LAYOUT_DB=$(BUILD_DIR)/restored/released.odb \
	  $(OPENROAD) flow/layout_def.tcl > $(LOG_DIR)/restore_layout.log 2>&1 || { tail -n 5 $(LOG_DIR)/restore_layout.log; exit 1; }
	env BUILD_DIR=$(BUILD_DIR)/restored LAYOUT_MODE=write LAYOUT_STAGE=released LAYOUT_DEF=$(BUILD_DIR)/restored/again.def \
	  $(OPENROAD) flow/layout_def.tcl >> $(LOG_DIR)/restore_layout.log 2>&1 || { tail -n 5 $(LOG_DIR)/restore_layout.log; exit 1; }
	cmp $(BUILD_DIR)/restored/released.def $(BUILD_DIR)/restored/again.def
	@echo "restore-layout: $(BUILD_DIR)/restored/released.odb equals $(LAYOUT_DEF)"

# The reading of the global route from its DEF and guides before the
# detailed route (flow/canonical.tcl) must pass a small layout and fail on
# its three bad copies (tests/canonical/cases.sh).
.PHONY: canonical-cases
canonical-cases:
	tests/canonical/cases.sh

# The restore must pass the small layout in tests/cases/layout_def/good.def.gz
# and fail on its two bad copies there.
.PHONY: restore-layout-cases
restore-layout-cases:
	$(MAKE) restore-layout LAYOUT_DEF=tests/cases/layout_def/good.def.gz BUILD_DIR=$(BUILD_DIR)/layout_cases/good
	@for name in bad_master reordered; do \
	  if $(MAKE) restore-layout LAYOUT_DEF=tests/cases/layout_def/$$name.def.gz BUILD_DIR=$(BUILD_DIR)/layout_cases/$$name \
	    > $(BUILD_DIR)/layout_cases/$$name.log 2>&1; then \
	    echo "restore-layout-cases: $$name.def.gz passed"; exit 1; \
	  fi; \
	  echo "restore-layout-cases: $$name.def.gz failed, as it must"; \
	done

# HAND-OFF VIEWS
# Abstract, netlists and GDS in one session, the scan description from the
# logical netlist, then a late and an early timing model for each mode and
# corner, each pair in a session of its own.
VIEW_SESSIONS := slow:func slow:shift typical:func typical:shift fast:func fast:shift
views: gds
	@mkdir -p $(LOG_DIR)
	env VIEW_CORNER=abstract $(OPENROAD) flow/views.tcl > $(LOG_DIR)/7_views_abstract.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/7_views_abstract.log; exit 1; }
	tclsh flow/scan_description.tcl $(BUILD_DIR)/views/$(TOP).v $(BUILD_DIR)/views/$(TOP)_scan.txt
	for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(LOG_DIR)/7_views_$${corner}_$$mode.log; \
	  env VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	done
	@ls -l $(BUILD_DIR)/views

# Readback of the views: the database's pins and port timing, then the LEF
# and each mode's models read as the tile would. The readback must also fail
# on a copy of the LEF with clk moved, with the late models read as the early
# ones and with the cut early model in tests/cases/early_model, and the scan
# description on the bad netlist in tests/cases/scan_description and on the
# clocked spare flop in tests/cases/scan_spares, while it passes the idle one.
VIEWS_CHECK_DIR = $(BUILD_DIR)/views_check
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(OPENROAD) tests/views/block_figures.tcl > $(VIEWS_CHECK_DIR)/block.log 2>&1 \
	  || { tail -n 20 $(VIEWS_CHECK_DIR)/block.log; exit 1; }
	for mode in func shift; do \
	  env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_MODE=$$mode $(OPENROAD) tests/views/readback.tcl \
	    > $(VIEWS_CHECK_DIR)/readback_$$mode.log 2>&1; \
	  grep -q '^readback: PASS' $(VIEWS_CHECK_DIR)/readback_$$mode.log \
	    || { tail -n 20 $(VIEWS_CHECK_DIR)/readback_$$mode.log; exit 1; }; \
	done
	env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_MODE=func VIEWS_CHECK_MOVED_PIN=clk $(OPENROAD) tests/views/readback.tcl \
	  > $(VIEWS_CHECK_DIR)/moved_pin.log 2>&1; \
	grep -q '^fault: pin clk:' $(VIEWS_CHECK_DIR)/moved_pin.log && grep -q '^readback: FAIL' $(VIEWS_CHECK_DIR)/moved_pin.log \
	  || { echo "views-check: the readback did not fail on the moved clk pin"; exit 1; }
	env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_MODE=func VIEWS_CHECK_EARLY_MODEL=late $(OPENROAD) tests/views/readback.tcl \
	  > $(VIEWS_CHECK_DIR)/late_as_early.log 2>&1; \
	grep -q '^fault: early clock-to-output' $(VIEWS_CHECK_DIR)/late_as_early.log && grep -q '^readback: FAIL' $(VIEWS_CHECK_DIR)/late_as_early.log \
	  || { echo "views-check: the readback did not fail on the late models read as the early ones"; exit 1; }
	env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_CHECK_MODE=func VIEWS_CHECK_EARLY_MODEL=tests/cases/early_model/truncated_min.lib \
	  $(OPENROAD) tests/views/readback.tcl > $(VIEWS_CHECK_DIR)/truncated_early.log 2>&1; \
	grep -q '^fault: early model .* does not load' $(VIEWS_CHECK_DIR)/truncated_early.log && grep -q '^readback: FAIL' $(VIEWS_CHECK_DIR)/truncated_early.log \
	  || { echo "views-check: the readback did not fail on the cut early model"; exit 1; }
	tclsh flow/scan_description.tcl tests/cases/scan_description/netlist.v $(VIEWS_CHECK_DIR)/bad_scan.txt \
	  > $(VIEWS_CHECK_DIR)/bad_scan.log 2>&1; \
	grep -q '^scan_description: FAIL, 2 faults' $(VIEWS_CHECK_DIR)/bad_scan.log \
	  || { echo "views-check: the scan description did not fail on the bad netlist"; exit 1; }
	tclsh flow/scan_description.tcl tests/cases/scan_spares/clocked.v $(VIEWS_CHECK_DIR)/clocked_spare.txt \
	  > $(VIEWS_CHECK_DIR)/clocked_spare.log 2>&1; \
	grep -q '^scan_description: FAIL, 3 faults' $(VIEWS_CHECK_DIR)/clocked_spare.log \
	  || { echo "views-check: the scan description did not fail on the clocked spare flop"; exit 1; }
	tclsh flow/scan_description.tcl tests/cases/scan_spares/idle.v $(VIEWS_CHECK_DIR)/idle_spare.txt \
	  > $(VIEWS_CHECK_DIR)/idle_spare.log 2>&1 \
	  || { tail -n 5 $(VIEWS_CHECK_DIR)/idle_spare.log; echo "views-check: the scan description failed on the idle spare flop"; exit 1; }
	@grep -h '^readback:' $(VIEWS_CHECK_DIR)/readback_func.log $(VIEWS_CHECK_DIR)/readback_shift.log \
	  $(VIEWS_CHECK_DIR)/moved_pin.log $(VIEWS_CHECK_DIR)/late_as_early.log $(VIEWS_CHECK_DIR)/truncated_early.log
	@cat $(VIEWS_CHECK_DIR)/readback_func.txt

# CHECKS
check:
	env CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb $(OPENROAD) tests/check_floorplan.tcl

# The CI flow builds in a folder of its own, since its placement is quicker
# and rougher than the flow's.
ci-flow:
	$(MAKE) global_place BUILD_DIR=$(BUILD_DIR)/ci QUICK_PLACE=1
	env CHECK_DB=$(BUILD_DIR)/ci/3_1_global_place.odb $(OPENROAD) tests/check_floorplan.tcl

# The floorplan check must fail on a copy of the stage's database whose
# starting utilization is moved out of range, and on one without the figure.
.PHONY: check-bad-utilization
check-bad-utilization:
	@mkdir -p $(BUILD_DIR)/bad_utilization
	env SOURCE_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb CASE_DIR=$(BUILD_DIR)/bad_utilization \
	  $(OPENROAD) tests/cases/floorplan_utilization/stored_figure.tcl > $(BUILD_DIR)/bad_utilization/case.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/bad_utilization/case.log; exit 1; }
	@for pair in 'out_of_range:start 61.3%' 'no_figure:no starting figure'; do \
	  name=$${pair%%:*}; log=$(BUILD_DIR)/bad_utilization/$$name.log; \
	  if env CHECK_DB=$(BUILD_DIR)/bad_utilization/$$name.odb $(OPENROAD) tests/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-bad-utilization: the check passed $$name.odb"; exit 1; \
	  fi; \
	  grep "^FAIL utilization: $${pair#*:}" $$log \
	    || { tail -n 5 $$log; echo "check-bad-utilization: no utilization failure on $$name.odb"; exit 1; }; \
	done

# Markers of a detailed-route report sorted by region, layer and type:
# make route-markers MARKER_STAGE=5_route MARKER_REPORT=build/seq/reports/5_route.drc.rpt
MARKER_STAGE ?= 5_route
MARKER_REPORT ?= $(BUILD_DIR)/reports/$(MARKER_STAGE).drc.rpt
.PHONY: route-markers
route-markers:
	env MARKER_DB=$(BUILD_DIR)/$(MARKER_STAGE).odb MARKER_REPORT=$(MARKER_REPORT) \
	  MARKER_OUT=$(MARKER_REPORT:.rpt=.markers.txt) $(OPENROAD) flow/route_markers.tcl
	@cat $(MARKER_REPORT:.rpt=.markers.txt)

# Picture of a stage's database, without the supply grid: make image STAGE=3_place
STAGE ?= 3_place
image:
	env STAGE=$(STAGE) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/image.tcl
	@echo $(BUILD_DIR)/reports/$(STAGE).png

# Floorplan view of the same database for review: die, named macros, the
# regions of the region report, the keep-out and the cells coloured by unit.
.PHONY: floorplan-image
floorplan-image:
	env STAGE=$(STAGE) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/floorplan_image.tcl
	@echo $(BUILD_DIR)/reports/$(STAGE).floorplan.png

clean:
	rm -rf $(BUILD_DIR)

# OWN CHECKS
# The scan and Vt checks read a netlist written from the database of
# CHECK_STAGE, unless CHECK_NETLIST names one. XCHECK_FILES and GATE_FILES
# are RTL files that take the place of the design's files of the same name.
CHECK_DIR ?= build/checks
CHECK_STAGE ?= 3_place
CHECK_NETLIST ?=
SLVT_LIMIT ?= 32
XCHECK_FILES ?=
GATE_FILES ?=
checked_netlist = $(or $(CHECK_NETLIST),$(CHECK_DIR)/$(CHECK_STAGE).v)

.PHONY: xcheck gate-check scan-check scan-capture vt-check check-netlist equiv-lineq equiv-lineq-reset clock-report

xcheck:
	env CHECK_DIR=$(CHECK_DIR) tests/xcheck/run.sh $(XCHECK_FILES)

gate-check:
	env CHECK_DIR=$(CHECK_DIR) tests/gate_idle/run.sh $(GATE_FILES)

check-netlist:
ifeq ($(CHECK_NETLIST),)
	@mkdir -p $(CHECK_DIR)
	env CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb CHECK_NETLIST=$(CHECK_DIR)/$(CHECK_STAGE).v \
	  $(OPENROAD) tests/scan/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/write_netlist.log; exit 1; }
endif

scan-check: check-netlist
	env CHECK_DIR=$(CHECK_DIR) tests/scan/run.sh $(checked_netlist)

# Patterns loaded and captured through the chains, checked against the
# netlist held at each loaded state, with the clock gates and the share of
# flops on the chains.
CAPTURE_PATTERNS ?= 4
scan-capture: check-netlist
	env CHECK_DIR=$(CHECK_DIR) CAPTURE_PATTERNS=$(CAPTURE_PATTERNS) tests/scan/capture.sh $(checked_netlist)

vt-check: check-netlist
	tclsh tests/vt_share.tcl $(checked_netlist) $(SLVT_LIMIT)

# Clock arrival at every register clock pin of a routed database, SS and TT
# latest and FF earliest, each corner in a session of its own, on the
# extracted parasitics, with the clock network's share of power.
# CLOCK_SPEF=estimate reads a database before routing on the placement's
# estimate (CHECK_STAGE=4_cts).
CLOCK_REPORT = $(BUILD_DIR)/reports/$(CHECK_STAGE).clock.txt
CLOCK_SPEF ?= $(BUILD_DIR)/$(CHECK_STAGE).spef
clock-report:
	@rm -f $(CLOCK_REPORT)
	for corner in SS TT FF; do \
	  env CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_REPORT=$(CLOCK_REPORT).$$corner $(OPENROAD) tests/clock/report.tcl || exit 1; \
	  cat $(CLOCK_REPORT).$$corner >> $(CLOCK_REPORT); echo >> $(CLOCK_REPORT); \
	done
	@cat $(CLOCK_REPORT)

# The spare cells of a stage against those of the placement stage, which
# places them: the same names, masters, places, status and connections. Also
# run on a copy of the later listing with one spare moved, where it must fail.
SPARES_DIR = $(BUILD_DIR)/spares_check
.PHONY: spares-check
spares-check:
	@mkdir -p $(SPARES_DIR)
	env LIST_DB=$(BUILD_DIR)/3_place.odb LIST_OUT=$(SPARES_DIR)/3_place.txt $(OPENROAD) tests/spares/list.tcl \
	  > $(SPARES_DIR)/3_place.log 2>&1 || { tail -n 5 $(SPARES_DIR)/3_place.log; exit 1; }
	env LIST_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb LIST_OUT=$(SPARES_DIR)/$(CHECK_STAGE).txt $(OPENROAD) tests/spares/list.tcl \
	  > $(SPARES_DIR)/$(CHECK_STAGE).log 2>&1 || { tail -n 5 $(SPARES_DIR)/$(CHECK_STAGE).log; exit 1; }
	tests/spares/compare.sh $(SPARES_DIR)/3_place.txt $(SPARES_DIR)/$(CHECK_STAGE).txt
	@awk 'NR == 1 { $$3 = $$3 + 54 } { print }' $(SPARES_DIR)/$(CHECK_STAGE).txt > $(SPARES_DIR)/moved.txt
	@if tests/spares/compare.sh $(SPARES_DIR)/3_place.txt $(SPARES_DIR)/moved.txt > $(SPARES_DIR)/moved.log 2>&1; then \
	  echo "spares-check: the comparison did not fail on the moved spare"; exit 1; fi
	@grep '^spares-check: FAIL' $(SPARES_DIR)/moved.log

# An ECO round's database against its source: no instance changed outside
# the round's list, and the nets with new wires counted. The first round by
# default; make eco-check ECO_CHECK_SOURCE=5_3_eco ECO_CHECK_STAGE=5_4_eco
# for the second. Also run on the bad case in tests/cases/eco_compare, where
# it must fail. ECO_CHECK_FLAVOR=1 judges the flavor ECO (5_7_eco on
# 5_6_eco), where no net may change its pins or wires and a change may be
# one of flavor only; its bad case then is the rewired net of
# tests/cases/eco_compare/flavor_after_bad.txt.
ECO_CHECK_SOURCE ?= 5_route
ECO_CHECK_STAGE ?= 5_3_eco
ECO_CHECK_FLAVOR ?= 0
ECO_CHECK_DIR = $(BUILD_DIR)/eco_check/$(ECO_CHECK_STAGE)
ifeq ($(ECO_CHECK_FLAVOR),1)
ECO_CHECK_MODE := --flavor-only
ECO_CHECK_BAD := tests/cases/eco_compare/before.txt tests/cases/eco_compare/flavor_after_bad.txt tests/cases/eco_compare/flavor_changed.txt
else
ECO_CHECK_MODE :=
ECO_CHECK_BAD := tests/cases/eco_compare/before.txt tests/cases/eco_compare/after_bad.txt tests/cases/eco_compare/changed.txt
endif
.PHONY: eco-check
eco-check:
	@mkdir -p $(ECO_CHECK_DIR)
	env STATE_DB=$(BUILD_DIR)/$(ECO_CHECK_SOURCE).odb STATE_OUT=$(ECO_CHECK_DIR)/before.txt $(OPENROAD) tests/eco/state.tcl \
	  > $(ECO_CHECK_DIR)/before.log 2>&1 || { tail -n 5 $(ECO_CHECK_DIR)/before.log; exit 1; }
	env STATE_DB=$(BUILD_DIR)/$(ECO_CHECK_STAGE).odb STATE_OUT=$(ECO_CHECK_DIR)/after.txt $(OPENROAD) tests/eco/state.tcl \
	  > $(ECO_CHECK_DIR)/after.log 2>&1 || { tail -n 5 $(ECO_CHECK_DIR)/after.log; exit 1; }
	python3 tests/eco/compare.py $(ECO_CHECK_MODE) $(ECO_CHECK_DIR)/before.txt $(ECO_CHECK_DIR)/after.txt \
	  $(BUILD_DIR)/reports/$(ECO_CHECK_STAGE).changed.txt $(BUILD_DIR)/reports/$(ECO_CHECK_STAGE).access.txt
	@if python3 tests/eco/compare.py $(ECO_CHECK_MODE) $(ECO_CHECK_BAD) \
	  tests/cases/eco_compare/access.txt > $(ECO_CHECK_DIR)/bad.log 2>&1; then \
	  echo "eco-check: the comparison did not fail on the bad case"; exit 1; fi
	@grep '^compare: FAIL' $(ECO_CHECK_DIR)/bad.log

equiv-lineq:
	env CHECK_DIR=$(CHECK_DIR) tests/equiv/run.sh $(EQUIV_FILE)

equiv-lineq-reset:
	env CHECK_DIR=$(CHECK_DIR) EQUIV_METHOD=reset tests/equiv/run.sh $(EQUIV_FILE)

# SIGN-OFF
# The whole block from this checkout to GDS, the sign-off command in every
# mode and corner, and the project's own checks on the final database and
# netlist. Each step runs even when one before it fails; the target fails if
# any did.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) check CHECK_STAGE=6_final || status=1; \
	$(MAKE) scan-check CHECK_STAGE=6_final || status=1; \
	$(MAKE) vt-check CHECK_STAGE=6_final || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) gate-check || status=1; \
	exit $$status

# RELEASE
# From a clean checkout with an empty build folder: the build to GDS, then
# make signoff, the release bars, the views with their readback and the
# remaining own checks side by side (flow/release.sh). Summary in
# build/release/summary.txt.
.PHONY: release
release:
	flow/release.sh

# CI
# The README's test command. Function checks and the quick flow run side by
# side; tests/ci.sh prints one line for each step and a closing tally.
.PHONY: ci
ci:
	env NUM_THREADS=$(NUM_THREADS) tests/ci.sh
