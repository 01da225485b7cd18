BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 8.695
BENCH_SEED ?= 1
BENCH_RUNS ?= random peak config resets errors backpressure fairness first_class interleave reset_write \
	halt_backpressure drop_order

# rtl files in the order the design description gives them, and the bench's defines
BENCH_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH_DEFINES ?= $(shell python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1]))["bench"].get("defines", [])))' $(DESIGN_JSON))
BENCH_SOURCES := tb/ogee_dfa_model.sv $(BENCH_RTL) tb/ogee_dfa_tb.sv

# kit models, read in place
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT := $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(BENCH_CELLS)/sg13g2_udp.v \
	$(BENCH_CELLS)/sg13g2_stdcell.v

BENCH_PROGRAM := $(BENCH_DIR)/obj/ogee_dfa_tb

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_SOURCES) mk/bench.mk $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_DEFINES) \
		--x-initial unique --x-assign unique -Irtl -Itb \
		--top-module ogee_dfa_tb --Mdir $(BENCH_DIR)/obj -o ogee_dfa_tb -j $(BENCH_THREADS) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(BENCH_KIT) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# every run; a run passes when its last line is BENCH PASS
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_PROGRAM) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$run.log | grep -v '^ *$$' | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$$run.log | tail -1); \
		printf '%-18s %-60.60s %s s\n' $$run "$$verdict" "$$seconds"; \
		grep '^FIGURE ' $(BENCH_DIR)/$$run.log || true; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

bench-one: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +test=$(TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
