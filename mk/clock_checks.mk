# ------------------------------------------------------------------
# clock_checks.mk : skew schedule and hold-buffer share checks
# ------------------------------------------------------------------

CLOCK_DIR  := $(BUILD)/clock_checks
CLOCK_ODB  ?= $(BUILD)/flow/final.odb
CLOCK_SPEF ?=

CLOCK_RUN   = FLOW_OUT=$(CLOCK_DIR) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) THREADS=$(THREADS) \
              QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)
CLOCK_SHOW  = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD ' -e '^Features' -e '^This program' -e '^Components'

# Earliest and latest deviation of a schedule entry in a log
CLOCK_SPREAD = awk -v entry=$(1) '$$1 == entry && NF == 6 { print $$5, $$6 }' $(2)

.PHONY: check-skew check-skew-case hold-share hold-share-case

# ------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------

check-skew:
	@mkdir -p $(CLOCK_DIR)
	@$(CLOCK_RUN) scripts/check_skew.tcl > $(CLOCK_DIR)/check_skew.log 2>&1; status=$$?; \
	$(CLOCK_SHOW) $(CLOCK_DIR)/check_skew.log; exit $$status

# The damaged clock pins must fail by name, and the earliest or latest
# deviation of each entry must move by more than the 100 ps tolerance
# from that of the undamaged tree. Without a tree the undamaged run
# gives nothing to compare, so the case fails.
check-skew-case:
	@mkdir -p $(CLOCK_DIR)
	@$(CLOCK_RUN) scripts/check_skew.tcl > $(CLOCK_DIR)/check_skew.log 2>&1 || true
	@if CLOCK_CASE=tests/cases/skew_faults.tcl $(CLOCK_RUN) scripts/check_skew.tcl \
	        > $(CLOCK_DIR)/check_skew_case.log 2>&1; then \
		echo "check_skew passed a damaged clock tree"; exit 1; \
	fi
	@grep -q "^PASS clock_tree " $(CLOCK_DIR)/check_skew.log || \
		{ grep "clock_tree" $(CLOCK_DIR)/check_skew.log; echo "no clock tree in $(CLOCK_ODB) to compare the case with"; exit 1; }
	@for item in $$(sed -n 's/^# rejects: //p' tests/cases/skew_faults.tcl); do \
		grep -q "^FAIL $$item " $(CLOCK_DIR)/check_skew_case.log || { echo "check_skew missed $$item"; exit 1; }; \
		before=$$($(call CLOCK_SPREAD,$$item,$(CLOCK_DIR)/check_skew.log)); \
		after=$$($(call CLOCK_SPREAD,$$item,$(CLOCK_DIR)/check_skew_case.log)); \
		echo "$$item deviation $$before ns, with the case $$after ns"; \
		echo "$$before $$after" | awk 'NF == 4 { d = $$3 - $$1; e = $$4 - $$2; \
			if (d * d > 0.01 || e * e > 0.01) moved = 1 } END { exit !moved }' || \
			{ echo "check_skew did not see $$item move"; exit 1; }; \
	done
	@grep "^FAIL " $(CLOCK_DIR)/check_skew_case.log
	@echo "check_skew rejects the damaged clock tree"

# ------------------------------------------------------------------
# Hold-buffer share
# ------------------------------------------------------------------

hold-share:
	@mkdir -p $(CLOCK_DIR)
	@$(CLOCK_RUN) scripts/hold_share.tcl > $(CLOCK_DIR)/hold_share.log 2>&1; status=$$?; \
	$(CLOCK_SHOW) $(CLOCK_DIR)/hold_share.log; exit $$status

# The case must fail by name on a mode that passes without it
hold-share-case:
	@mkdir -p $(CLOCK_DIR)
	@$(CLOCK_RUN) scripts/hold_share.tcl > $(CLOCK_DIR)/hold_share.log 2>&1 || true
	@if CLOCK_CASE=tests/cases/hold_faults.tcl $(CLOCK_RUN) scripts/hold_share.tcl \
	        > $(CLOCK_DIR)/hold_share_case.log 2>&1; then \
		echo "hold_share passed a damaged design"; exit 1; \
	fi
	@for item in $$(sed -n 's/^# rejects: //p' tests/cases/hold_faults.tcl); do \
		grep -q "^PASS $$item " $(CLOCK_DIR)/hold_share.log || \
			{ grep "$$item\|^FAIL inputs" $(CLOCK_DIR)/hold_share.log; echo "$$item does not pass without the case"; exit 1; }; \
		grep -q "^FAIL $$item " $(CLOCK_DIR)/hold_share_case.log || { echo "hold_share missed $$item"; exit 1; }; \
	done
	@grep "^FAIL " $(CLOCK_DIR)/hold_share_case.log
	@echo "hold_share rejects the damaged design"
