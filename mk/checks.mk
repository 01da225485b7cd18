# own checks, beside signoff

CHECKS_DIR ?= $(BUILD)/checks
OWN_CHECKS := fourstate scan-shift clock-tree em sram-reset-cone utilization model-check

FOURSTATE_NETLIST ?= $(BUILD)/final.v
SCAN_NETLIST ?= $(BUILD)/final.v
CLOCK_TREE_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_cts.odb)
EM_ODB ?= $(BUILD)/final.odb
EM_IR_DIR ?=
SRAM_RESET_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
UTILIZATION_ODB ?= $(BUILD)/final.odb

.PHONY: own-checks $(OWN_CHECKS)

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
utilization:
	UTILIZATION_ODB=$(UTILIZATION_ODB) openroad -exit -no_init -threads $(THREADS) scripts/utilization.tcl
