# Layout picture of the routed block

ROUTED_DATABASE ?= $(BUILD)/6_final.odb
ROUTED_BOXES    ?= $(BUILD)/6_final.boxes
ROUTED_PICTURE  ?= $(PROJECT_ROOT)/doc/layout.png

# Cells by unit, SRAM row, regional gates and the core_clk trunk from the
# final database (doc/layout.png is generated here)
.PHONY: layout-picture
layout-picture: $(ROUTED_DATABASE)
	PICTURE_DATABASE=$(ROUTED_DATABASE) PICTURE_BOXES=$(ROUTED_BOXES) \
		$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/layout_boxes.tcl
	klayout -zz -r $(PROJECT_ROOT)/scripts/routed_picture.py \
		-rd boxes=$(ROUTED_BOXES) -rd out=$(ROUTED_PICTURE)
