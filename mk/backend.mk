# the project's own checks, as make targets that run after the sign-off command
OWN_CHECKS ?=

.PHONY: stitch cts grt route eco join final gds views signoff

stitch: $(BUILD)/6_stitch.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
join: $(BUILD)/10_join.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/stitch.sum: FORCE
	$(call digest,flow/block.tcl flow/stitch.tcl flow/liberty.tcl flow/rc.tcl constraints/func.sdc)
$(BUILD)/cts.sum: FORCE
	$(call digest,flow/block.tcl flow/cts.tcl flow/repair.tcl flow/liberty.tcl flow/rc.tcl constraints/func.sdc)
$(BUILD)/route.sum: FORCE
	$(call digest,flow/block.tcl flow/route.tcl flow/diodes.tcl flow/repair.tcl flow/liberty.tcl flow/rc.tcl constraints/func.sdc)
$(BUILD)/eco.sum: FORCE
	$(call digest,flow/block.tcl flow/eco.tcl flow/wires.tcl flow/diodes.tcl flow/repair.tcl flow/liberty.tcl flow/rc.tcl constraints/func.sdc)
$(BUILD)/join.sum: FORCE
	$(call digest,flow/block.tcl flow/join.tcl flow/joins.tcl flow/wires.tcl flow/liberty.tcl flow/rc.tcl)
$(BUILD)/final.sum: FORCE
	$(call digest,flow/block.tcl flow/final.tcl flow/layout.py flow/liberty.tcl)

# own stages after placement
$(BUILD)/6_stitch.odb: $(PLACED) $(BUILD)/stitch.sum
	$(OPENROAD) -log $(BUILD)/6_stitch.log flow/stitch.tcl
$(BUILD)/7_cts.odb: $(BUILD)/6_stitch.odb $(BUILD)/cts.sum
	$(OPENROAD) -log $(BUILD)/7_cts.log flow/cts.tcl

# The route script writes the global route first and stops there on overflow or far-off timing.
$(BUILD)/8_grt.odb $(BUILD)/9_route.odb &: $(BUILD)/7_cts.odb $(BUILD)/route.sum
	$(OPENROAD) -log $(BUILD)/9_route.log flow/route.tcl

$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(BUILD)/eco.sum
	$(OPENROAD) -log $(BUILD)/10_eco.log flow/eco.tcl

# SRAM diodes joined below the top layer
$(BUILD)/10_join.odb: $(BUILD)/10_eco.odb $(BUILD)/join.sum
	$(OPENROAD) -log $(BUILD)/10_join.log flow/join.tcl

# final database, netlist and GDS
$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds &: $(BUILD)/10_join.odb $(BUILD)/final.sum
	$(OPENROAD) -log $(BUILD)/final.log flow/final.tcl

# sign-off
# Every check runs, and the target fails if the command or any own check failed. SIGNOFF_ARGS
# passes options such as --record to the command. The em check reads the current files that this
# run's IR check has just written.
signoff: $(BUILD)/final.gds $(BUILD)/synth.v $(VIEW_FILES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check EM_IR_DIR=build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/ir || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; status=1; fi; \
	exit $$status
