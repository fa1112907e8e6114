# Block views for integration

VIEWS         := $(BUILD)/views
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift
VIEW_ENV      := PROJECT_ROOT=$(PROJECT_ROOT) BUILD=$(BUILD) VIEWS=$(VIEWS)
VIEW_SESSION  := $(OPENROAD) -no_init -no_splash -exit

VIEWS_INPUTS := $(call content_stamp,views,$(addprefix $(PROJECT_ROOT)/flow/,views_load.tcl views_corner.tcl views_layout.tcl views_sdc.tcl) \
	$(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/shift.sdc)

# Follow the content of the final database rather than its date, so that the
# views do not call the flow's stages back when their databases are gone
VIEW_DATABASE := $(wildcard $(BUILD)/6_final.odb)
VIEWS_LAYOUT  := $(if $(VIEW_DATABASE),$(call content_stamp,views_layout,$(VIEW_DATABASE)),$(BUILD)/6_final.odb)

VIEW_MODEL_SDC    := $(VIEWS)/anatase_ltc_func_model.sdc
VIEW_CORNER_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/anatase_ltc_$(corner).lib $(VIEWS)/anatase_ltc_$(corner).spef)
VIEW_LAYOUT_FILES := $(VIEWS)/anatase_ltc.lef $(VIEWS)/anatase_ltc.v
VIEW_SDC_FILES    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/anatase_ltc_$(mode).sdc)

.PHONY: views check-views check-views-fails

# Timing model constraints
# write_timing_model counts the clock ports' driving cell into every arc, and
# the output load on top of each output table's own index (20 ps at 5 fF on
# evt_valid at the typical corner), so both lines are left out of this copy.
$(VIEW_MODEL_SDC): $(PROJECT_ROOT)/constraints/func.sdc $(VIEWS_INPUTS)
	mkdir -p $(VIEWS)/logs
	{ echo "# Generated from the functional mode without its port drive and load, for write_timing_model"; \
	  grep -v -e '^set_driving_cell' -e '^set_load' $<; } > $@
	! grep -n -e 'set_driving_cell' -e 'set_load' $@

# Abstract, netlist, and the parasitics and timing model of each corner, each
# corner in a session of its own
$(VIEW_CORNER_FILES) $(VIEW_LAYOUT_FILES) &: $(VIEWS_LAYOUT) $(VIEW_MODEL_SDC) $(VIEWS_INPUTS)
	@echo "views: layout and the corners $(VIEW_CORNERS) from $(BUILD)/6_final.odb, logs in $(VIEWS)/logs"
	cd $(PROJECT_ROOT) && pids=""; \
	VIEWS_THREADS=1 $(VIEW_ENV) $(VIEW_SESSION) $(PROJECT_ROOT)/flow/views_layout.tcl > $(VIEWS)/logs/layout.log 2>&1 & \
	pids="$$!"; \
	for corner in $(VIEW_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_THREADS=1 $(VIEW_ENV) $(VIEW_SESSION) $(PROJECT_ROOT)/flow/views_corner.tcl \
			> $(VIEWS)/logs/$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^views' -e '^\[ERROR' -e '^Error' $(VIEWS)/logs/layout.log $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/logs/$(corner).log); \
	exit $$status

# Mode constraints with the design's procedures resolved on the extracted layout
$(VIEW_SDC_FILES) &: $(VIEWS_LAYOUT) $(VIEW_CORNER_FILES) $(VIEWS_INPUTS)
	@echo "views: mode constraints $(VIEW_MODES), logs in $(VIEWS)/logs"
	cd $(PROJECT_ROOT) && pids=""; \
	for mode in $(VIEW_MODES); do \
		VIEWS_MODE=$$mode VIEWS_THREADS=2 $(VIEW_ENV) $(VIEW_SESSION) $(PROJECT_ROOT)/flow/views_sdc.tcl \
			> $(VIEWS)/logs/sdc_$$mode.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^views' -e '^\[ERROR' -e '^Error' $(foreach mode,$(VIEW_MODES),$(VIEWS)/logs/sdc_$(mode).log); \
	exit $$status

views: $(VIEW_MODEL_SDC) $(VIEW_CORNER_FILES) $(VIEW_LAYOUT_FILES) $(VIEW_SDC_FILES)

# View check, on the views and on a broken copy
check-views: views
	$(PROJECT_ROOT)/scripts/check_views.sh $(VIEWS)

check-views-fails: views
	$(PROJECT_ROOT)/scripts/check_views.sh --expect-failure $(VIEWS)
