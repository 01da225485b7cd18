# hand-off views

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)
VIEW_PORT_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(mode)_$(corner).sdc))
VIEW_FILES := $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).lef \
	$(VIEW_PARASITICS) $(VIEW_MODELS) $(VIEW_CONSTRAINTS) $(VIEW_PORT_CONSTRAINTS) $(VIEWS)/$(BLOCK)_spares.csv

MODEL_CHECK_DIR ?= $(CHECKS_DIR)/model_check
PORT_SDC_DIR ?= $(VIEWS)
PORT_SDC_CHECK_DIR ?= $(CHECKS_DIR)/port_sdc
PORT_SDC_MODES ?= $(VIEW_MODES)
PORT_SDC_CORNERS ?= $(VIEW_CORNERS)

.PHONY: views model-check port-sdc-check

views: $(VIEW_FILES)

# backend.mk expanded the sign-off prerequisites before this file was read
signoff: views

$(VIEWS)/views.sum: FORCE
	$(call digest,flow/block.tcl flow/views.tcl scripts/abstract_lef.py scripts/view_sdc.tcl scripts/view_port_sdc.tcl scripts/view_model.tcl \
		constraints/func.sdc constraints/shift.sdc constraints/capture.sdc)

# layout and netlist as built
$(VIEWS)/$(BLOCK).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(BLOCK).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# abstract and parasitics
$(VIEWS)/$(BLOCK).lef $(VIEW_PARASITICS) &: $(BUILD)/final.odb $(VIEWS)/views.sum
	mkdir -p $(VIEWS)/work
	VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/work/layout.log flow/views.tcl
	@if grep 'cannot order' $(VIEWS)/work/layout.log; then \
		echo "views: the extractor cannot order the nets above"; exit 1; fi
	python3 scripts/abstract_lef.py $(VIEWS)/work/$(BLOCK)_abstract.lef $(VIEWS)/$(BLOCK).lef

# constraints, one session a mode
$(VIEW_CONSTRAINTS) &: $(VIEW_PARASITICS) $(VIEWS)/views.sum
	for mode in $(VIEW_MODES); do \
		VIEWS=$(VIEWS) VIEW_MODE=$$mode $(OPENROAD) -log $(VIEWS)/work/sdc_$$mode.log scripts/view_sdc.tcl || exit 1; \
	done

# port delays without reference pins, one session a mode and corner
$(VIEW_PORT_CONSTRAINTS) &: $(VIEW_CONSTRAINTS) $(VIEW_PARASITICS) $(VIEWS)/views.sum
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) \
				-log $(VIEWS)/work/ports_$${mode}_$$corner.log scripts/view_port_sdc.tcl || exit 1; \
		done; \
	done

# timing models, one session a corner
$(VIEW_MODELS) &: $(VIEW_PARASITICS) $(VIEWS)/$(BLOCK)_func.sdc $(VIEWS)/views.sum
	for corner in $(VIEW_CORNERS); do \
		VIEWS=$(VIEWS) VIEW_CORNER=$$corner $(OPENROAD) -log $(VIEWS)/work/model_$$corner.log scripts/view_model.tcl || exit 1; \
	done

# each timing model against the block's own timing at its corner, on the views' parasitics
model-check:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		MODEL_CHECK_CORNER=$$corner VIEWS=$(VIEWS) MODEL_CHECK_DIR=$(MODEL_CHECK_DIR) \
			openroad -exit -no_init -threads $(THREADS) scripts/model_check.tcl || status=1; \
	done; \
	exit $$status

# each port-only constraint file against the signed-off one of its mode, timed at its corner
port-sdc-check:
	rm -rf $(PORT_SDC_CHECK_DIR)
	mkdir -p $(PORT_SDC_CHECK_DIR)
	status=0; \
	for mode in $(PORT_SDC_MODES); do \
		for corner in $(PORT_SDC_CORNERS); do \
			PORT_SDC_MODE=$$mode PORT_SDC_CORNER=$$corner VIEWS=$(VIEWS) PORT_SDC_DIR=$(PORT_SDC_DIR) \
				PORT_SDC_CHECK_DIR=$(PORT_SDC_CHECK_DIR) PORT_SDC_THREADS=$(THREADS) \
				openroad -exit -no_init -threads $(THREADS) scripts/port_sdc_check.tcl || status=1; \
		done; \
	done; \
	printf '%-8s %-6s  %5s %12s  %5s %12s  %s\n' mode corner ports setup ports hold result; \
	cat $(PORT_SDC_CHECK_DIR)/summary.txt; \
	exit $$status
