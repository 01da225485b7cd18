# peak power breakdown

POWER_ODB ?= $(BUILD)/final.odb
POWER_TABLE ?= build/signoff/$(BLOCK)/power/instances.tsv

.PHONY: power-breakdown

# clock, registers and logic by unit, and SRAMs, from the sign-off's power table
power-breakdown:
	mkdir -p $(BUILD)/checks
	POWER_ODB=$(POWER_ODB) POWER_TABLE=$(POWER_TABLE) POWER_OUT=$(BUILD)/checks/power_breakdown.txt \
		openroad -exit -no_init -threads $(THREADS) scripts/power_breakdown.tcl
	cat $(BUILD)/checks/power_breakdown.txt

# power estimate of a placed or tree-stage database, to compare layouts of one netlist
ESTIMATE_ODB ?= $(BUILD)/7_cts.odb
ESTIMATE_ACTIVITY ?= build/signoff/$(BLOCK)/activity/activity.tcl
.PHONY: power-estimate net-span
power-estimate:
	ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
		openroad -exit -no_init -threads $(THREADS) scripts/power_estimate.tcl

# signal net lengths by class and the longest nets by name
NET_SPAN_ODB ?= $(PLACED)
net-span:
	NET_SPAN_ODB=$(NET_SPAN_ODB) openroad -exit -no_init -threads $(THREADS) scripts/net_span.tcl
