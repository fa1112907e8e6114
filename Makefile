# Anatase-LTC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build/flow
ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/anatase_ltc/base
SCRATCH      := /var/cache/anatase_ltc/work_flow

NUM_CORES    ?= 6
# Last pass of the detailed router, counted from 0 (see flow/detail_route.tcl).
# The route stage's wires only feed the ECO's extraction, and the ECO routes
# every net again, so the first route ends after its first pass.
DRT_END_ITER       ?= 29
FIRST_ROUTE_END_ITER ?= 0
RULE_ENGINES ?= 8
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
OPENROAD     ?= openroad

# The platform sets DONT_USE_CELLS itself, so the list is passed on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	PROJECT_ROOT=$(PROJECT_ROOT) RULE_ENGINES=$(RULE_ENGINES) RTL_FILES="$(RTL_FILES)" \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

STAGE = cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) BUILD=$(BUILD) \
	ORFS_RESULTS=$(ORFS_RESULTS) NUM_CORES=$(NUM_CORES) \
	$(OPENROAD) -no_init -no_splash -exit

STAGE_ROUTE = cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) BUILD=$(BUILD) \
	ORFS_RESULTS=$(ORFS_RESULTS) NUM_CORES=$(ROUTE_CORES) DRT_END_ITER=$(DRT_END_ITER) \
	FIRST_ROUTE_END_ITER=$(FIRST_ROUTE_END_ITER) $(OPENROAD) -no_init -no_splash -exit

FLOW_COMMON := $(PROJECT_ROOT)/flow/load.tcl

# Content stamps: a stage reruns when the content of its inputs changes, not
# their dates, since every checkout lays the files anew
STAMPS := $(BUILD)/stamps
define content_stamp
$(shell mkdir -p $(STAMPS); new=$$( (echo "$(3)"; cat $(2)) | sha256sum | cut -c1-64); old=$$(cat $(STAMPS)/$(1) 2>/dev/null); [ "$$new" = "$$old" ] || echo "$$new" > $(STAMPS)/$(1))$(STAMPS)/$(1)
endef

F := $(PROJECT_ROOT)/flow
SYNTH_INPUTS     := $(call content_stamp,synth,$(RTL_FILES) $(F)/config.mk $(F)/synth.tcl,$(RULE_ENGINES))
FLOORPLAN_INPUTS := $(call content_stamp,floorplan,$(F)/floorplan.tcl $(F)/pins.tcl $(FLOW_COMMON))
PDN_INPUTS       := $(call content_stamp,pdn,$(F)/pdn.tcl)
SCAN_INPUTS      := $(call content_stamp,scan,$(F)/scan.tcl)
GPL_INPUTS       := $(call content_stamp,gpl,$(F)/global_place.tcl $(F)/pins.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
STITCH_INPUTS    := $(call content_stamp,stitch,$(F)/stitch.tcl)
PLACE_INPUTS     := $(call content_stamp,place,$(F)/detail_place.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
CTS_INPUTS       := $(call content_stamp,cts,$(F)/clock_tree.tcl $(F)/clock_balance.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
HOLD_INPUTS      := $(call content_stamp,hold,$(F)/hold_repair.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
GRT_INPUTS       := $(call content_stamp,grt,$(F)/global_route.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
DRT_INPUTS       := $(call content_stamp,drt,$(F)/detail_route.tcl,$(FIRST_ROUTE_END_ITER))
ECO_INPUTS       := $(call content_stamp,eco,$(F)/eco.tcl $(F)/eco_port_clock.tcl $(F)/eco_route.tcl $(F)/eco_extract.tcl $(F)/eco_common.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc,$(DRT_END_ITER))
SWAP_INPUTS      := $(call content_stamp,swap,$(F)/eco_swap.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc)
HOLD_ECO_INPUTS  := $(call content_stamp,hold_eco,$(F)/eco_hold.tcl $(F)/eco_hold_common.tcl $(F)/eco_common.tcl $(FLOW_COMMON) $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc)
HOLD_ROUTE_INPUTS := $(call content_stamp,hold_route,$(F)/eco_hold_route.py,$(DRT_END_ITER))
FINISH_INPUTS    := $(call content_stamp,finish,$(F)/finish.tcl)

.PHONY: synth floorplan pdn scan gpl stitch place cts hold grt route eco eco-report swap hold-eco hold-report final gds check-clocks flow-report \
	check-floorplan check-floorplan-fails flow-check ci clean-flow

# Synthesis
$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	mkdir -p $(BUILD)
	$(ORFS) synth

synth: $(ORFS_RESULTS)/1_synth.odb
	@grep -A4 "design hierarchy" $(ORFS_WORK)/reports/asap7/anatase_ltc/base/synth_stat.txt | tail -1

# Floorplan, grid and scan flops
$(BUILD)/2_1_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log; exit $${PIPESTATUS[0]}

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(PDN_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/pdn.tcl 2>&1 | tee $(BUILD)/2_2_pdn.log; exit $${PIPESTATUS[0]}

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_pdn.odb $(SCAN_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/scan.tcl 2>&1 | tee $(BUILD)/2_3_scan.log; exit $${PIPESTATUS[0]}

# Placement, stitching and repair
$(BUILD)/3_1_gpl.odb: $(BUILD)/2_3_scan.odb $(GPL_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/global_place.tcl 2>&1 | tee $(BUILD)/3_1_gpl.log; exit $${PIPESTATUS[0]}

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_gpl.odb $(STITCH_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/stitch.tcl 2>&1 | tee $(BUILD)/3_2_stitch.log; exit $${PIPESTATUS[0]}

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_stitch.odb $(PLACE_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/detail_place.tcl 2>&1 | tee $(BUILD)/3_3_place.log; exit $${PIPESTATUS[0]}

floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
gpl: $(BUILD)/3_1_gpl.odb
stitch: $(BUILD)/3_2_stitch.odb
place: $(BUILD)/3_3_place.odb

# Clock tree and setup repair
$(BUILD)/4_1_cts.odb: $(BUILD)/3_3_place.odb $(CTS_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/clock_tree.tcl 2>&1 | tee $(BUILD)/4_1_cts.log; exit $${PIPESTATUS[0]}

$(BUILD)/4_2_hold.odb: $(BUILD)/4_1_cts.odb $(HOLD_INPUTS)
	export HOLD_MODE=shift; $(STAGE) $(PROJECT_ROOT)/flow/hold_repair.tcl 2>&1 | tee $(BUILD)/4_2_hold_shift.log; exit $${PIPESTATUS[0]}
	export HOLD_MODE=func; $(STAGE) $(PROJECT_ROOT)/flow/hold_repair.tcl 2>&1 | tee $(BUILD)/4_2_hold.log; exit $${PIPESTATUS[0]}

cts: $(BUILD)/4_1_cts.odb
hold: $(BUILD)/4_2_hold.odb

# Global and detailed route
ROUTE_CORES ?= 12

$(BUILD)/5_1_grt.odb: $(BUILD)/4_2_hold.odb $(GRT_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log; exit $${PIPESTATUS[0]}

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(DRT_INPUTS)
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/detail_route.tcl 2>&1 | tee $(BUILD)/5_2_route.log; exit $${PIPESTATUS[0]}

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb

# Timing and electrical repair on the routed wires, a route from the
# repaired global routes, and the extraction of the result, each in a session
# of its own
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(ECO_INPUTS)
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco.tcl 2>&1 | tee $(BUILD)/5_3_eco.log; exit $${PIPESTATUS[0]}
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_route.tcl 2>&1 | tee $(BUILD)/5_3_eco_route.log; exit $${PIPESTATUS[0]}
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_extract.tcl 2>&1 | tee $(BUILD)/5_3_eco_extraction.log; exit $${PIPESTATUS[0]}

eco: $(BUILD)/5_3_eco.odb

# Both modes on the ECO's extraction, and the port register clocks after its
# route; the layout does not need this report
eco-report: $(BUILD)/5_3_eco.odb
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_report.tcl 2>&1 | tee $(BUILD)/5_3_eco_report.log; exit $${PIPESTATUS[0]}

# Threshold swaps on the extracted ECO layout, with the wires kept
$(BUILD)/5_4_swap.odb: $(BUILD)/5_3_eco.odb $(SWAP_INPUTS)
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_swap.tcl 2>&1 | tee $(BUILD)/5_4_swap.log; exit $${PIPESTATUS[0]}

swap: $(BUILD)/5_4_swap.odb

# Hold repair on the extracted wires of the swapped layout; then, in a
# session of its own, a route of the changed nets with every other wire held
$(BUILD)/5_5_hold_placed.odb: $(BUILD)/5_4_swap.odb $(HOLD_ECO_INPUTS)
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_hold.tcl 2>&1 | tee $(BUILD)/5_5_hold.log; exit $${PIPESTATUS[0]}

$(BUILD)/5_5_hold.odb: $(BUILD)/5_5_hold_placed.odb $(HOLD_ROUTE_INPUTS)
	$(STAGE_ROUTE) -python $(PROJECT_ROOT)/flow/eco_hold_route.py 2>&1 | tee $(BUILD)/5_5_hold_route.log; exit $${PIPESTATUS[0]}

hold-eco: $(BUILD)/5_5_hold.odb

# Extraction and report of both modes at three corners after the hold
# repair; the layout does not need this report
hold-report: $(BUILD)/5_5_hold.odb
	$(STAGE_ROUTE) $(PROJECT_ROOT)/flow/eco_hold_report.tcl 2>&1 | tee $(BUILD)/5_5_hold_report.log; exit $${PIPESTATUS[0]}

# Fill, final views and GDS
$(BUILD)/6_final.odb: $(BUILD)/5_5_hold.odb $(FINISH_INPUTS)
	$(STAGE) $(PROJECT_ROOT)/flow/finish.tcl 2>&1 | tee $(BUILD)/6_final.log; exit $${PIPESTATUS[0]}

# The platform's stream script finds the LEFs relative to the DEF, so the DEF
# is streamed from the flow's results folder
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(BUILD)/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_RESULTS)/6_final.gds $@

final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Clock insertion, skew, gated share and SLVT share against the trunk plan
CLOCK_DATABASE ?= $(BUILD)/6_final.odb
CHECK_THREADS  ?= 2
check-clocks: $(CLOCK_DATABASE)
	mkdir -p $(BUILD)/check_clocks
	@echo "check-clocks: $(CLOCK_DATABASE) at the slow and fast corners, logs in $(BUILD)/check_clocks"
	cd $(PROJECT_ROOT) && pids=""; for corner in slow fast; do \
		CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_CORNER=$$corner CHECK_WORK=$(BUILD)/check_clocks \
		CHECK_THREADS=$(CHECK_THREADS) PROJECT_ROOT=$(PROJECT_ROOT) \
		$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_clocks.tcl > $(BUILD)/check_clocks/$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^check' -e '^FAIL' -e '^Error' -e 'ERROR' $(BUILD)/check_clocks/slow.log $(BUILD)/check_clocks/fast.log | tee $(BUILD)/check_clocks.log; \
	echo "check-clocks: exit $$status" | tee -a $(BUILD)/check_clocks.log; exit $$status

# Timing of both modes at the slow corner
flow-report: $(BUILD)/3_3_place.odb $(PROJECT_ROOT)/flow/report.tcl $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc
	for mode in func shift; do \
		export MODE=$$mode; $(STAGE) $(PROJECT_ROOT)/flow/report.tcl 2>&1 | tee $(BUILD)/3_4_report_$$mode.log; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Floorplan check, on the placed database and on a broken copy
check-floorplan: $(BUILD)/3_3_place.odb
	$(PROJECT_ROOT)/scripts/check_floorplan.sh $(BUILD)/3_3_place.odb

check-floorplan-fails: $(BUILD)/3_3_place.odb
	$(PROJECT_ROOT)/scripts/check_floorplan.sh --expect-failure $(BUILD)/3_3_place.odb

flow-check: check-floorplan check-floorplan-fails

# Layout picture of the placed block (doc/placement.png is generated here)
.PHONY: picture
picture: $(BUILD)/3_3_place.odb
	PICTURE_DATABASE=$(BUILD)/3_3_place.odb PICTURE_BOXES=$(BUILD)/3_3_place.boxes \
		$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/placement_boxes.tcl
	klayout -zz -r $(PROJECT_ROOT)/scripts/layout_picture.py \
		-rd boxes=$(BUILD)/3_3_place.boxes -rd out=$(PROJECT_ROOT)/doc/placement.png

# Own checks of the final netlist
include $(PROJECT_ROOT)/scripts/checks.mk

# Views for integration and their check
include $(PROJECT_ROOT)/scripts/views.mk

# Layout picture of the routed block
include $(PROJECT_ROOT)/scripts/picture.mk

# Timing tables of the sign-off run
include $(PROJECT_ROOT)/scripts/tables.mk

# Sign-off runs, each in its own folder
SIGNOFF_CONFIG := signoff/anatase_ltc.toml
SIGNOFF_OUT    := $(PROJECT_ROOT)/build/signoff
SIGNOFF_CORES  ?= 6

.PHONY: bench mutants early ci ci-sources ci-flow

bench:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants

early: $(BUILD)/3_3_place.odb
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# Full sign-off of the final layout, then the own checks that it does not make
.PHONY: signoff own-checks
own-checks: check-clocks scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails reset-xcheck-rtl flow-check check-views check-views-fails

signoff: $(BUILD)/6_final.gds
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS); \
	verdict=$$?; \
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	echo "signoff: command exit $$verdict, own checks exit $$own"; \
	test $$verdict -eq 0 -a $$own -eq 0

# Continuous integration: the source checks run beside the flow
ci-sources:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci

ci-flow: early flow-check

ci:
	$(MAKE) --no-print-directory ci-sources > $(PROJECT_ROOT)/build/ci-sources.log 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$sources; status=$$?; \
	cat $(PROJECT_ROOT)/build/ci-sources.log; \
	echo "ci: flow exit $$flow, source checks exit $$status"; \
	passed=0; failed=0; \
	for result in $$flow $$status; do \
		if [ $$result -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$flow -eq 0 -a $$status -eq 0

clean-flow:
	rm -rf $(BUILD)
