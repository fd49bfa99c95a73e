# ------------------------------------------------------------------
# lockstep.mk : bench runs with release 1.2 beside the gated core
# ------------------------------------------------------------------

LOCK_DIR     := $(BUILD)/lockstep
LOCK_RELEASE := 0c11a65
LOCK_PREFIX  := r12_
LOCK_SHADOW  := $(LOCK_DIR)/release
LOCK_FILES   := tests/lockstep/cdde_lockstep.sv
LOCK_RUNS    := tests/lockstep/lockstep_runs.sh
LOCK_MENDS   := tests/lockstep/release_mends.patch
LOCK_JOBS    := 4
LOCK_CASES   := $(patsubst tests/cases/lockstep_%.patch,%,$(wildcard tests/cases/lockstep_*.patch))

# ------------------------------------------------------------------
# Release 1.2 core
# ------------------------------------------------------------------

# Every module of the release gets the prefix, so both cores elaborate
# in one build. Macros and kit cells keep their names and are shared.
# A name that escaped the prefix would bind silently to the gated
# module under -Wno-MODDUP, so the copies are checked for it.
# Functional mends made after the release are applied to its copy as
# well, from $(LOCK_MENDS), so that only the clock gating differs.
$(LOCK_SHADOW)/files.txt: mk/lockstep.mk $(wildcard $(LOCK_MENDS))
	@rm -rf $(LOCK_SHADOW) && mkdir -p $(LOCK_SHADOW)
	@git cat-file -e $(LOCK_RELEASE)^{commit} 2>/dev/null \
	    || { echo "release commit $(LOCK_RELEASE) is not in this clone"; exit 1; }
	@git show $(LOCK_RELEASE):design.json > $(LOCK_SHADOW)/design.json
	@jq -r '.files[]' $(LOCK_SHADOW)/design.json > $(LOCK_SHADOW)/sources.txt
	@for file in $$(cat $(LOCK_SHADOW)/sources.txt); do \
	    mkdir -p $(LOCK_SHADOW)/original/$$(dirname $$file); \
	    git show $(LOCK_RELEASE):$$file > $(LOCK_SHADOW)/original/$$file \
	        || { echo "$$file is not in $(LOCK_RELEASE)"; exit 1; }; \
	done
	@if [ -f $(LOCK_MENDS) ]; then \
	    patch -s -p1 -d $(LOCK_SHADOW)/original < $(LOCK_MENDS) \
	        || { echo "$(LOCK_MENDS) does not apply to release $(LOCK_RELEASE)"; exit 1; }; \
	    echo "release $(LOCK_RELEASE) with $(LOCK_MENDS)"; fi
	@sed -nE 's/^\s*module\s+(\w+).*/\1/p' $$(sed 's|^|$(LOCK_SHADOW)/original/|' $(LOCK_SHADOW)/sources.txt) \
	    > $(LOCK_SHADOW)/modules.txt
	@sed -E 's/.*/s\/\\b&\\b\/$(LOCK_PREFIX)&\/g/' $(LOCK_SHADOW)/modules.txt > $(LOCK_SHADOW)/rename.sed
	@for file in $$(cat $(LOCK_SHADOW)/sources.txt); do \
	    mkdir -p $(LOCK_SHADOW)/$$(dirname $$file); \
	    sed -E -f $(LOCK_SHADOW)/rename.sed $(LOCK_SHADOW)/original/$$file > $(LOCK_SHADOW)/$$file; \
	    echo $(LOCK_SHADOW)/$$file; \
	done > $(LOCK_SHADOW)/files.tmp
	@if grep -n -w -f $(LOCK_SHADOW)/modules.txt $$(cat $(LOCK_SHADOW)/files.tmp); then \
	    echo "release module names left without $(LOCK_PREFIX)"; exit 1; fi
	@grep -q -w $(LOCK_PREFIX)cockle_dde $$(cat $(LOCK_SHADOW)/files.tmp) \
	    || { echo "no $(LOCK_PREFIX)cockle_dde in release $(LOCK_RELEASE)"; exit 1; }
	@mv $(LOCK_SHADOW)/files.tmp $@
	@echo "release $(LOCK_RELEASE): $$(wc -l < $@) files, $$(wc -l < $(LOCK_SHADOW)/modules.txt) modules renamed $(LOCK_PREFIX)*"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# $(1) build folder, $(2) gated RTL files
define lockstep_build
	@mkdir -p $(1) && echo "verilator $(BENCH_TOP) with release $(LOCK_RELEASE) beside it, in $(1)"
	@verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(1)/obj \
	    $(addprefix -I,$(BENCH_INC) rtl) $(MACRO_FILES) $(CELL_FILES) $(2) \
	    $$(cat $(LOCK_SHADOW)/files.txt) $(LOCK_FILES) $(BENCH_FILES) \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; echo "lockstep build failed"; exit 1; }
endef

$(LOCK_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(wildcard tb/*.svh) $(RTL_FILES) $(LOCK_FILES) \
                               $(LOCK_SHADOW)/files.txt design.json
	$(call lockstep_build,$(LOCK_DIR),$(RTL_FILES))

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

.PHONY: lockstep
lockstep: $(LOCK_DIR)/obj/V$(BENCH_TOP)
	@bash $(LOCK_RUNS) $< $(LOCK_DIR)/logs $(LOCK_JOBS)

# ------------------------------------------------------------------
# Damaged designs
# ------------------------------------------------------------------

# Each case file is a patch of rtl/ whose "# run:" line names the runs
# that must end with mismatches. A case whose run crashes, times out or
# compares nothing is not counted as caught.
.PHONY: lockstep-case
lockstep-case: $(addprefix lockstep-case-,$(LOCK_CASES))

.PHONY: $(addprefix lockstep-case-,$(LOCK_CASES))
$(addprefix lockstep-case-,$(LOCK_CASES)): lockstep-case-%: tests/cases/lockstep_%.patch $(LOCK_SHADOW)/files.txt
	@dir=$(LOCK_DIR)/cases/$*; rm -rf $$dir && mkdir -p $$dir; \
	runs=$$(sed -n 's/^# run: //p' $<); \
	[ -n "$$runs" ] || { echo "$<: no run line"; exit 1; }; \
	cp -r rtl $$dir/rtl; \
	patch -s -p1 -d $$dir < $< || { echo "$< does not apply"; exit 1; }
	$(call lockstep_build,$(LOCK_DIR)/cases/$*,$(addprefix $(LOCK_DIR)/cases/$*/,$(RTL_FILES)))
	@dir=$(LOCK_DIR)/cases/$*; \
	bash $(LOCK_RUNS) $$dir/obj/V$(BENCH_TOP) $$dir/logs $(LOCK_JOBS); \
	awk '$$1 == "broken" { print "run " $$4 " could not be judged"; bad = 1 } END { exit bad }' \
	    $$dir/logs/results.txt || { echo "lockstep could not judge $<"; exit 1; }; \
	for run in $$(sed -n 's/^# run: //p' $<); do \
	    awk -v run="+test=$$run" '$$4 == run && $$1 == "mismatch" { found = 1 } END { exit !found }' \
	        $$dir/logs/results.txt || { echo "lockstep run $$run passed $<"; exit 1; }; \
	done; \
	echo "lockstep rejects $<"
