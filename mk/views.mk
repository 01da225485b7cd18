# hand-off views

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)
VIEW_FILES := $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK).lef \
	$(VIEW_PARASITICS) $(VIEW_MODELS) $(VIEW_CONSTRAINTS)

MODEL_CHECK_DIR ?= $(CHECKS_DIR)/model_check

.PHONY: views model-check

views: $(VIEW_FILES)

# backend.mk expanded the sign-off prerequisites before this file was read
signoff: views

$(VIEWS)/views.sum: FORCE
	$(call digest,flow/block.tcl flow/views.tcl scripts/abstract_lef.py scripts/view_sdc.tcl scripts/view_model.tcl \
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
