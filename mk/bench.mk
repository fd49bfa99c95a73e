# ------------------------------------------------------------------
# bench.mk : Verilator build and runs of the top-level testbench
# ------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/tb
BENCH_TOP    := $(shell jq -r '.bench.top' design.json)
BENCH_FILES  := $(shell jq -r '.bench.files[]' design.json)
BENCH_INC    := $(shell jq -r '.bench.inc[]' design.json)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_JOBS   ?= 4
RTL_FILES    ?= $(shell jq -r '.files[]' design.json)

SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_FILES  := $(foreach macro,$(shell jq -r '.macros[]' design.json),$(SRAM_MODELS)/$(macro).v) \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_FILES   := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v

BENCH_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                -j $(BENCH_JOBS) -O1

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(wildcard tb/*.svh) $(RTL_FILES) design.json
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	    $(addprefix -I,$(BENCH_INC) rtl) $(MACRO_FILES) $(CELL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Each plusargs entry of design.json is one run, and each line of
# $(BENCH_MORE) one more. Sign-off takes twelve runs at most, so runs
# added later stand in that file. A run passes when its last line ahead
# of the simulator's closing report is BENCH PASS and no line reports a
# failure.
BENCH_MORE := tb/more_runs.txt

.PHONY: bench
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/logs
	jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/runs.txt
	cat $(BENCH_MORE) >> $(BENCH_DIR)/runs.txt
	passed=0; failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	    log=$(BENCH_DIR)/logs/$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(BENCH_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	        passed=$$((passed + 1)); printf 'PASS %-32s %6.1f s\n' "$$args" "$$seconds"; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL %-32s %6.1f s\n' "$$args" "$$seconds"; \
	        grep -e 'BENCH FAIL' -e '%Error' -e 'Assertion' $$log | head -5; \
	    fi; \
	    grep -h -e '^FIGURE' -e '^RING_PEAK' $$log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
