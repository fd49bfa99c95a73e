# ------------------------------------------------------------------
# unit_back.mk : back-end unit testbenches under Verilator
# ------------------------------------------------------------------

BACK_BUILD   := $(BUILD)/back
BACK_THREADS := 4
BACK_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BACK_SRAM    := $(BACK_KIT)/sg13g2_sram/verilog
BACK_CELLS   := $(BACK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BACK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BACK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BACK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(BACK_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(BACK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BACK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BACK_RTL     := rtl/cdde_frame_writer.sv \
                rtl/cdde_frame_store.sv \
                rtl/cdde_scheduler.sv \
                rtl/cdde_remapper.sv \
                rtl/cdde_back_crc16.sv \
                rtl/cdde_clock_gate.sv \
                rtl/cdde_sram_1p_512x64.sv \
                rtl/cdde_sram_1p_256x64.sv \
                rtl/cdde_sram_2p_256x16.sv
BACK_FLAGS   := --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                --timescale 1ns/1ps
BACK_SIZED   := tb_frame_writer tb_scheduler tb_back_end
BACK_BENCHES := tb_remapper $(foreach bench,$(BACK_SIZED),$(foreach flows,8 16 32,$(bench)_flows$(flows)))

# Runs of one bench, by plusargs
BACK_RUNS_tb_remapper := +members=1 +members=5 +members=8

.PHONY: unit-back lint-back
.PRECIOUS: $(BACK_BUILD)/%/bench
unit-back: lint-back $(foreach bench,$(BACK_BENCHES),$(BACK_BUILD)/$(bench)/run.log)
	! grep -h "^FAIL" $(foreach bench,$(BACK_BENCHES),$(BACK_BUILD)/$(bench)/run.log)
	! grep -L "^PASS" $(foreach bench,$(BACK_BENCHES),$(BACK_BUILD)/$(bench)/run.log) | grep .

# RTL at full warning level, every sized unit at 8, 16 and 32 flows. Unused bits of shared buses,
# constant bank compares and the open port A output of the link memory are expected.
BACK_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD \
             -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-CMPCONST --timing -DFUNCTIONAL

lint-back:
	mkdir -p $(BACK_BUILD)
	for top in cdde_frame_store cdde_remapper; do \
	    $(BACK_LINT) --top-module $$top $(BACK_RTL) $(BACK_CELLS) > $(BACK_BUILD)/lint.log 2>&1; \
	    ! grep -E "^%(Error|Warning)[^ ]*: rtl/" $(BACK_BUILD)/lint.log || exit 1; \
	done
	for top in cdde_frame_writer cdde_scheduler; do for flows in 8 16 32; do \
	    $(BACK_LINT) --top-module $$top -GFLOWS=$$flows $(BACK_RTL) $(BACK_CELLS) > $(BACK_BUILD)/lint.log 2>&1; \
	    ! grep -E "^%(Error|Warning)[^ ]*: rtl/" $(BACK_BUILD)/lint.log || exit 1; \
	done; done

# A run that crashes or times out leaves a FAIL line of its own.
$(BACK_BUILD)/%/run.log: $(BACK_BUILD)/%/bench
	cd $(@D) && rm -f run.log && for args in $(or $(BACK_RUNS_$*),+run); do \
	    timeout 60 ./bench $$args >> run.log 2>&1 || echo "FAIL $* $$args: exit status $$?" >> run.log; \
	done
	grep -h "^PASS\|^FAIL\|^tb_" $@

$(BACK_BUILD)/%/bench: tests/unit/back/%.sv $(BACK_RTL)
	mkdir -p $(@D)
	verilator --binary $(BACK_FLAGS) -j $(BACK_THREADS) --top-module $* --Mdir $(@D) -o bench \
	    tests/unit/back/$*.sv $(BACK_RTL) $(BACK_CELLS) > $(@D)/build.log 2>&1 \
	    || { tail -40 $(@D)/build.log; exit 1; }

# Benches of a sized unit, built once for each value of FLOWS
define back_sized_bench
$(BACK_BUILD)/$(1)_flows$(2)/bench: tests/unit/back/$(1).sv $(BACK_RTL)
	mkdir -p $$(@D)
	verilator --binary $(BACK_FLAGS) -j $(BACK_THREADS) --top-module $(1) -GFLOWS=$(2) --Mdir $$(@D) -o bench \
	    tests/unit/back/$(1).sv $(BACK_RTL) $(BACK_CELLS) > $$(@D)/build.log 2>&1 \
	    || { tail -40 $$(@D)/build.log; exit 1; }
endef

$(foreach bench,$(BACK_SIZED),$(foreach flows,8 16 32,$(eval $(call back_sized_bench,$(bench),$(flows)))))

# ------------------------------------------------------------------
# Broken copies of the back-end RTL
# ------------------------------------------------------------------

# Each case is a patch of the RTL headed by the unit bench it breaks
# ("# run:"), the bench's arguments ("# args:") and the message that bench
# must print ("# expects:"). The case passes only when that bench fails
# with that message.
UNIT_CASES := $(patsubst tests/cases/unit_%.patch,%,$(wildcard tests/cases/unit_*.patch))

.PHONY: unit-back-case $(addprefix unit-back-case-,$(UNIT_CASES))
unit-back-case: $(addprefix unit-back-case-,$(UNIT_CASES))

$(addprefix unit-back-case-,$(UNIT_CASES)): unit-back-case-%: tests/cases/unit_%.patch
	@dir=$(BACK_BUILD)/cases/$*; rm -rf $$dir && mkdir -p $$dir/rtl; \
	run=$$(sed -n 's/^# run: //p' $<); \
	expects=$$(sed -n 's/^# expects: //p' $<); \
	if [ -z "$$run" ] || [ -z "$$expects" ]; then echo "$<: no run or expected message"; exit 1; fi; \
	cp $(BACK_RTL) $$dir/rtl/; \
	patch -s -p1 -d $$dir < $< || { echo "$< does not apply"; exit 1; }; \
	verilator --binary $(BACK_FLAGS) -j $(BACK_THREADS) --top-module $$run --Mdir $$dir/obj -o bench \
	    tests/unit/back/$$run.sv $(addprefix $$dir/,$(BACK_RTL)) $(BACK_CELLS) > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "$< does not build"; exit 1; }; \
	args=$$(sed -n 's/^# args: //p' $<); \
	(cd $$dir/obj && timeout 60 ./bench $$args > ../run.log 2>&1); \
	if grep -q "^PASS" $$dir/run.log && ! grep -q "Assertion failed\|^FAIL" $$dir/run.log; then echo "$$run passed $<"; exit 1; fi; \
	grep -m 1 "$$expects" $$dir/run.log || { echo "$$run failed $< without \"$$expects\""; tail -5 $$dir/run.log; exit 1; }; \
	echo "$$run rejects $<"
