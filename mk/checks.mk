# own checks, beside signoff

CHECKS_DIR ?= $(BUILD)/checks
OWN_CHECKS := fourstate scan-shift clock-tree em sram-reset-cone model-check spares utilization port-sdc-check pin-check \
	antenna-strict

FOURSTATE_NETLIST ?= $(BUILD)/final.v
SCAN_NETLIST ?= $(BUILD)/final.v
CLOCK_TREE_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_cts.odb)
EM_ODB ?= $(BUILD)/final.odb
EM_IR_DIR ?=
SRAM_RESET_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
UTILIZATION_ODB ?= $(BUILD)/final.odb
SPARE_ODB ?= $(BUILD)/final.odb
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_TOP ?= $(BLOCK)
ANTENNA_DIR ?= $(CHECKS_DIR)/antenna

.PHONY: own-checks spare-list $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

# no control output unknown after reset, on the RTL and a netlist
fourstate:
	FOURSTATE_DIR=$(CHECKS_DIR)/fourstate scripts/fourstate.sh
	FOURSTATE_DIR=$(CHECKS_DIR)/fourstate scripts/fourstate.sh $(FOURSTATE_NETLIST)

# every chain flushed and measured against its trace
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift

# insertion delay, skew, trunk continuity and width, and clock slew
clock-tree:
	CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_DIR=$(CHECKS_DIR)/clock_tree \
		openroad -exit -no_init -threads $(THREADS) scripts/clock_tree.tcl

# supply electromigration from the current files of the sign-off IR run
# Without EM_IR_DIR, which a whole sign-off run sets to its own IR folder, the IR check runs alone
# first for fresh current files.
em:
ifeq ($(EM_IR_DIR),)
	signoff run $(SIGNOFF_CONFIG) --only ir --out $(CHECKS_DIR)/ir -j $(THREADS)
endif
	openroad -python -no_init -exit scripts/em_check.py --ir $(or $(EM_IR_DIR),$(CHECKS_DIR)/ir/ir) --odb $(EM_ODB)

# no asynchronously reset or set flip-flop reaches an SRAM input pin
sram-reset-cone:
	for netlist in $(SRAM_RESET_NETLISTS); do \
		SRAM_RESET_NETLIST=$$netlist openroad -exit -no_init -threads $(THREADS) scripts/sram_reset_cone.tcl || exit 1; \
	done

# standard cells and macros over the core of the final database
# standard cells and macros within 53% +- 1 point of the core
utilization:
	UTILIZATION_ODB=$(UTILIZATION_ODB) openroad -exit -no_init -threads $(THREADS) scripts/utilization.tcl

# the kit's antenna rule, drivers and diodes counted from the metal that joins them
antenna-strict:
	ANTENNA_DIR=$(ANTENNA_DIR) THREADS=$(THREADS) scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP)

# every planned spare placed and kept, the used ones as assigned, the rest tied and unloaded
spares:
	SPARE_ODB=$(SPARE_ODB) openroad -exit -no_init -threads $(THREADS) scripts/spare_check.tcl

# list of spares for the hand-off, from the final layout
spare-list: $(BUILD)/views/$(BLOCK)_spares.csv
$(BUILD)/views/$(BLOCK)_spares.csv: $(BUILD)/final.odb scripts/spare_check.tcl
	@mkdir -p $(@D)
	SPARE_ODB=$< SPARE_LIST=$@ openroad -exit -no_init -threads $(THREADS) scripts/spare_check.tcl


# metal-only readiness trial on a copy of the final layout, outside the sign-off run
TRIAL_DIR ?= build/spare_trial_$(BLOCK)
.PHONY: spare-trial
spare-trial:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp $(BUILD)/final.odb $(TRIAL_DIR)/start.odb
	TRIAL_DIR=$(TRIAL_DIR) $(OPENROAD) -log $(TRIAL_DIR)/trial.log scripts/spare_trial.tcl
	sed -e 's#^odb = .*#odb = "$(TRIAL_DIR)/final.odb"#' $(SIGNOFF_CONFIG) > $(TRIAL_DIR)/frozen.toml
	printf '\n[frozen]\nstart = "$(TRIAL_DIR)/start.odb"\nkeep = ["base_layers"]\nreason = "spares joined by metal only"\n' \
		>> $(TRIAL_DIR)/frozen.toml
	signoff run $(TRIAL_DIR)/frozen.toml --only frozen,routing --out $(TRIAL_DIR)/signoff

# distance of each lane's registers from its class map, and the regions that each lane takes
# Not an own check of make signoff: every lane in one region is an open item of release 2.0.
LANE_SPREAD_ODB ?= $(BUILD)/final.odb
.PHONY: lane-spread
lane-spread:
	mkdir -p $(CHECKS_DIR)
	LANE_SPREAD_ODB=$(LANE_SPREAD_ODB) LANE_SPREAD_OUT=$(CHECKS_DIR)/lane_spread.txt \
		openroad -exit -no_init -threads $(THREADS) scripts/lane_spread.tcl
	cat $(CHECKS_DIR)/lane_spread.txt

# SRAM inputs whose diode joins the pin only on the top routing layer, a report
DIODE_JOINS_ODB ?= $(BUILD)/final.odb
.PHONY: diode-joins
diode-joins:
	DIODE_JOINS_ODB=$(DIODE_JOINS_ODB) openroad -exit -no_init -threads 1 scripts/diode_joins.tcl
