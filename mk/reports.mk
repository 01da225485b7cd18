# IR and EM reports at the peak workload, from the project's own analysis

REPORTS_DIR ?= $(BUILD)/reports
REPORTS_ODB ?= $(BUILD)/final.odb
REPORTS_NETLIST ?= $(BUILD)/final.v
REPORTS_THREADS ?= 3
REPORTS_SIM := $(REPORTS_DIR)/sim/obj/peak_activity
REPORTS_IR := $(REPORTS_DIR)/ir_report.txt $(REPORTS_DIR)/VDD_drop.png $(REPORTS_DIR)/VSS_drop.png \
	$(REPORTS_DIR)/ir/VDD.current.csv $(REPORTS_DIR)/ir/VSS.current.csv

.PHONY: reports

reports: $(REPORTS_IR) $(REPORTS_DIR)/em_report.txt

$(REPORTS_DIR)/sim.sum: FORCE
	$(call digest,scripts/peak_activity.sv scripts/peak_activity.vlt scripts/peak_activity_cells.v \
		scripts/saif_window.py tb/ogee_dfa_model.sv tb/ogee_dfa_tb.sv)
$(REPORTS_DIR)/ir.sum: FORCE
	$(call digest,scripts/ir_report.tcl constraints/func.sdc)
$(REPORTS_DIR)/em.sum: FORCE
	$(call digest,scripts/em_check.py)

# peak window from the testbench run on the RTL
$(REPORTS_DIR)/peak_window.txt: $(BENCH_PROGRAM)
	mkdir -p $(@D)
	$(BENCH_PROGRAM) +test=peak +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(REPORTS_DIR)/peak_rtl.log 2>&1; \
	grep -q '^BENCH PASS' $(REPORTS_DIR)/peak_rtl.log || { echo "reports: +test=peak fails on the RTL"; exit 1; }
	grep '^FIGURE peak_window_' $(REPORTS_DIR)/peak_rtl.log > $@.new
	[ $$(wc -l < $@.new) -eq 2 ] || { echo "reports: +test=peak printed no peak window"; exit 1; }
	mv $@.new $@

# the same run on the final netlist
# The kit's sequential cells are replaced by the project's zero-delay models, which are read first.
$(REPORTS_SIM): $(REPORTS_NETLIST) $(REPORTS_DIR)/sim.sum
	rm -rf $(REPORTS_DIR)/sim/obj
	mkdir -p $(REPORTS_DIR)/sim
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_DEFINES) \
		--x-initial unique --x-assign unique --trace-saif --trace-underscore -Itb \
		--top-module peak_activity --Mdir $(REPORTS_DIR)/sim/obj -o peak_activity -j $(REPORTS_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		scripts/peak_activity.vlt scripts/peak_activity_cells.v $(BENCH_KIT) \
		tb/ogee_dfa_model.sv $(REPORTS_NETLIST) tb/ogee_dfa_tb.sv scripts/peak_activity.sv \
		> $(REPORTS_DIR)/sim/build.log 2>&1 || { tail -20 $(REPORTS_DIR)/sim/build.log; exit 1; }

# activity of the peak window
# The netlist run must reach the window exactly as the RTL run did, with no error on the way.
$(REPORTS_DIR)/peak.saif: $(REPORTS_SIM) $(REPORTS_DIR)/peak_window.txt
	window=($$(awk '{print $$3}' $(REPORTS_DIR)/peak_window.txt)); \
	$(REPORTS_SIM) +test=peak +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
		+window_from_ns=$${window[0]} +window_to_ns=$${window[1]} +saif=$(REPORTS_DIR)/sim/trace.saif \
		> $(REPORTS_DIR)/sim/run.log 2>&1 || { tail -5 $(REPORTS_DIR)/sim/run.log; exit 1; }; \
	! grep -m5 'ERROR\|FAIL' $(REPORTS_DIR)/sim/run.log || { echo "reports: the netlist run failed"; exit 1; }; \
	grep '^FIGURE peak_window_' $(REPORTS_DIR)/sim/run.log | cmp -s - $(REPORTS_DIR)/peak_window.txt \
		|| { echo "reports: the netlist run did not reach the RTL run's peak window"; exit 1; }; \
	python3 scripts/saif_window.py $(REPORTS_DIR)/sim/trace.saif $@ $${window[0]}

# power, static drop and grid currents, and the drop maps
# The report is kept under another name when a rail is over its limit, so the stage runs again.
$(REPORTS_IR) &: $(REPORTS_DIR)/peak.saif $(REPORTS_ODB) $(REPORTS_DIR)/ir.sum
	rm -f $(REPORTS_DIR)/ir_report_failed.txt
	QT_QPA_PLATFORM=offscreen REPORTS_DIR=$(REPORTS_DIR) REPORTS_ODB=$(REPORTS_ODB) \
		REPORTS_COMMIT=$$(git log -1 --format=%h) \
		openroad -exit -no_init -threads $(REPORTS_THREADS) -log $(REPORTS_DIR)/ir_report.log scripts/ir_report.tcl \
		> /dev/null || { mv -f $(REPORTS_DIR)/ir_report.txt $(REPORTS_DIR)/ir_report_failed.txt 2>/dev/null; \
		tail -20 $(REPORTS_DIR)/ir_report.log; exit 1; }
	cat $(REPORTS_DIR)/ir_report.txt

# current in every grid segment and via at 1.25 times peak
$(REPORTS_DIR)/em_report.txt: $(REPORTS_IR) $(REPORTS_ODB) $(REPORTS_DIR)/em.sum
	rm -f $(REPORTS_DIR)/em_report_failed.txt
	openroad -python -no_init -exit scripts/em_check.py --ir $(REPORTS_DIR)/ir --odb $(REPORTS_ODB) \
		--worst 20 --report $@ > $(REPORTS_DIR)/em_check.log 2>&1 \
		|| { mv -f $@ $(REPORTS_DIR)/em_report_failed.txt 2>/dev/null; tail -5 $(REPORTS_DIR)/em_check.log; exit 1; }
	tail -1 $@
