# metal-only change on a released layout
# None of this runs in a full build or in make signoff. The released layout is unpacked from its
# commit under build/ and built unchanged by its own make at six threads, the count that releases
# are built with, since the router repeats exactly only at a fixed count. Its DEF must then equal
# the release's, comment lines aside. Release 1.3 was made this way from release 1.2
# (BASE_COMMIT=95bd569, digests in flow/base_1_2.sha1, spares assigned in flow/patch_BLOCK.csv).
# A later change names its base release and that release's DEF digests.
BASE_COMMIT ?=
BASE_DIGESTS ?= flow/base_1_2.sha1
BASE_DIR := $(BUILD)/base
BASE_TREE := $(BASE_DIR)/tree
BASE_FILES := final.odb final.def final.gds final.v synth.v spares_planned.txt

.PHONY: base patch-assign patch metal-final

base: $(BASE_DIR)/final.odb

$(BASE_DIR)/base.sum: FORCE
	$(call digest,mk/base.mk $(BASE_DIGESTS))

$(addprefix $(BASE_DIR)/,$(BASE_FILES)) &: $(BASE_DIR)/base.sum
	@[ -n "$(BASE_COMMIT)" ] || { echo "base: name the released commit with BASE_COMMIT"; exit 1; }
	rm -rf $(BASE_TREE) $(addprefix $(BASE_DIR)/,$(BASE_FILES))
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u DESIGN_JSON \
		$(MAKE) -C $(BASE_TREE) final BLOCK=$(BLOCK) THREADS=6 > $(BASE_DIR)/make.log 2>&1 \
		|| { tail -30 $(BASE_DIR)/make.log; exit 1; }
	expected=$$(awk '$$2 == "$(BLOCK)" {print $$1}' $(BASE_DIGESTS)); \
	built=$$(sed '/^#/d' $(BASE_TREE)/build/$(BLOCK)/final.def | sha1sum | cut -d' ' -f1); \
	echo "base: DEF digest $$built, release $$expected"; \
	[ -n "$$expected" ] && [ "$$built" = "$$expected" ] || { echo "base: the rebuilt layout is not the release's"; exit 1; }
	for file in $(BASE_FILES); do cp $(BASE_TREE)/build/$(BLOCK)/$$file $(BASE_DIR)/$$file || exit 1; done

# spare assignment from the released layout
# Release 1.3's derivative took has_lane through an AND-OR-invert tail: with the NAND3 tail its
# nearest spares left the skid buffer's clock enable 0.046 ns short of setup at slow.
PATCH_ASSIGNMENT ?= flow/patch_$(BLOCK).csv
PATCH_TAIL ?= $(if $(filter ogee_dfa6,$(BLOCK)),aoi,nand3)
patch-assign: $(BUILD)/patch_assignment.csv
$(BUILD)/patch_assignment.csv: $(BASE_DIR)/final.odb scripts/patch_assign.tcl
	PATCH_ODB=$(BASE_DIR)/final.odb PATCH_ASSIGNMENT=$@ PATCH_TAIL=$(PATCH_TAIL) \
		$(OPENROAD) -log $(BUILD)/patch_assign.log scripts/patch_assign.tcl

# spares connected as assigned, touched nets routed again
$(BUILD)/patch.sum: FORCE
	$(call digest,flow/block.tcl flow/patch.tcl flow/wires.tcl $(PATCH_ASSIGNMENT))

patch: $(BUILD)/11_patch.odb
$(BUILD)/11_patch.odb: $(BASE_DIR)/final.odb $(BUILD)/patch.sum
	cp $(BASE_DIR)/spares_planned.txt $(BUILD)/spares_planned.txt
	$(OPENROAD) -log $(BUILD)/11_patch.log flow/patch.tcl

# final views of the patched layout, in place of the full build's
metal-final: $(BUILD)/11_patch.odb
	FINAL_START=$(BUILD)/11_patch.odb $(OPENROAD) -log $(BUILD)/final.log flow/final.tcl
