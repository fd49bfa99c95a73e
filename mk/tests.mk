# ------------------------------------------------------------------
# tests.mk : testbench runs against broken copies of the RTL
# ------------------------------------------------------------------

CASE_DIR     := $(BUILD)/tests/cases
CASE_PATCHES := $(wildcard tests/cases/bench_*.patch)
CASE_NAMES   := $(patsubst tests/cases/bench_%.patch,%,$(CASE_PATCHES))
# Cases that no run rejects on the current RTL. They stay out of
# bench-case, and bench-case-open fails, until a run rejects them.
CASE_OPEN    := walk_wait
CASE_JOBS    := 2
CASE_TIMEOUT := 300

# Compiled without C++ optimization, so the build takes about half a
# minute instead of four. The one run that follows is still short.
CASE_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                -j $(CASE_JOBS) -O1 --output-split 4000 \
                -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# ------------------------------------------------------------------
# Broken designs
# ------------------------------------------------------------------

# Each case file is a patch of the RTL with two header lines: the run
# it breaks ("# run:") and the failure that run must print ("# expects:").
# The case passes only when that run fails with that message.
.PHONY: bench-case bench-case-open
bench-case:
	@$(MAKE) --no-print-directory -j 2 $(addprefix bench-case-,$(filter-out $(CASE_OPEN),$(CASE_NAMES)))

bench-case-open:
	@$(MAKE) --no-print-directory -k $(addprefix bench-case-,$(CASE_OPEN))

.PHONY: $(addprefix bench-case-,$(CASE_NAMES))
$(addprefix bench-case-,$(CASE_NAMES)): bench-case-%: tests/cases/bench_%.patch
	@dir=$(CASE_DIR)/$*; rm -rf $$dir && mkdir -p $$dir; \
	run=$$(sed -n 's/^# run: //p' $<); \
	expects=$$(sed -n 's/^# expects: //p' $<); \
	if [ -z "$$run" ] || [ -z "$$expects" ]; then echo "$<: no run or expected message"; exit 1; fi; \
	patched=$$(sed -n 's|^+++ b/||p' $<); \
	for file in $$patched; do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	patch -s -p1 -d $$dir < $< || { echo "$< does not apply"; exit 1; }; \
	rtl=$$(for file in $(RTL_FILES); do \
	    if echo "$$patched" | grep -qx "$$file"; then echo $$dir/$$file; else echo $$file; fi; done); \
	verilator $(CASE_FLAGS) --top-module $(BENCH_TOP) --Mdir $$dir/obj \
	    $(addprefix -I,$(BENCH_INC) rtl) $(MACRO_FILES) $(CELL_FILES) $$rtl $(BENCH_FILES) \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "$< does not build"; exit 1; }; \
	timeout $(CASE_TIMEOUT) $$dir/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $$dir/run.log 2>&1; \
	if [ "$$(grep -v '^- ' $$dir/run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "bench run $$run passed $<"; exit 1; \
	fi; \
	grep -m 1 "BENCH FAIL.*$$expects" $$dir/run.log \
	    || { echo "bench run $$run failed $< without \"$$expects\""; grep -m 5 'BENCH FAIL' $$dir/run.log; exit 1; }; \
	echo "bench run $$run rejects $<"

# ------------------------------------------------------------------
# Runs outside the sign-off twelve
# ------------------------------------------------------------------

# Variants of sign-off runs that fail on the current RTL. Each stays here,
# and this target fails, until the RTL is fixed.
BENCH_ONE_MEMBER := "+test=store_full +egress_members=08"

.PHONY: bench-one-member
bench-one-member: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@mkdir -p $(CASE_DIR)
	@failed=0; \
	for args in $(BENCH_ONE_MEMBER); do \
	    log=$(CASE_DIR)/open_$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
	    timeout $(CASE_TIMEOUT) $< $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$args"; \
	    else \
	        failed=1; echo "FAIL $$args"; grep -m 5 'BENCH FAIL' $$log; \
	    fi; \
	done; \
	test $$failed -eq 0
