# ------------------------------------------------------------------
# unit_front.mk : aligner to descrambler testbench under Verilator
# ------------------------------------------------------------------

FRONT_BUILD   := $(BUILD)/front
FRONT_THREADS := 4
FRONT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FRONT_CELLS   := $(FRONT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(FRONT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(FRONT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(FRONT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FRONT_RTL     := rtl/cdde_aligner.sv \
                 rtl/cdde_transposer.sv \
                 rtl/cdde_delineator.sv \
                 rtl/cdde_descrambler.sv \
                 rtl/cdde_sram_2p_512x32.sv \
                 rtl/cdde_clock_gate.sv
FRONT_TB      := tests/unit/front/front_tb.sv
FRONT_FLAGS   := --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                 --timescale 1ns/1ps

# mode:members:seed[:spread]
FRONT_RUNS    := basic:01:1 basic:81:2 basic:52:3 basic:0f:4 basic:b5:5 basic:7e:6 basic:fe:7 basic:ff:8 \
                 startup:ff:1 startup:06:2 \
                 realign:ff:1 realign:05:2 \
                 hec:ff:1 hec:24:2 hec:01:3 \
                 jumbo:ff:1 jumbo:03:2 \
                 sq:ff:1 sq:30:2 \
                 spread:ff:1:190 spread:03:2:190 \
                 burst:30:1 burst:ff:2 burst:31:3 burst:55:4 \
                 pause:ff:1 pause:30:2 pause:01:3 pause:5a:4

.PHONY: unit-front lint-front
unit-front: lint-front $(FRONT_BUILD)/bench/bench
	@fails=0; for run in $(FRONT_RUNS); do \
	    IFS=: read mode members seed spread <<< "$$run"; \
	    log=$(FRONT_BUILD)/$$mode-$$members-$$seed.log; \
	    timeout 20 $(FRONT_BUILD)/bench/bench +mode=$$mode +members=$$members +seed=$$seed \
	        $${spread:+ +spread=$$spread} > $$log 2>&1; \
	    grep -q "^PASS" $$log || fails=$$((fails + 1)); \
	    grep "^RESULT" $$log || echo "NO RESULT $$run"; \
	done; \
	echo "unit-front: $$fails of $(words $(FRONT_RUNS)) runs failed"; \
	test $$fails -eq 0

# RTL at full warning level, one unit at a time
FRONT_LINT := verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -DFUNCTIONAL

lint-front:
	mkdir -p $(FRONT_BUILD)
	for top in cdde_aligner cdde_transposer cdde_delineator cdde_descrambler; do \
	    $(FRONT_LINT) --top-module $$top $(FRONT_RTL) $(FRONT_CELLS) > $(FRONT_BUILD)/lint.log 2>&1; \
	    ! grep -E -A3 "^%(Error|Warning)[^ ]*: rtl/" $(FRONT_BUILD)/lint.log || exit 1; \
	done

$(FRONT_BUILD)/bench/bench: $(FRONT_TB) $(FRONT_RTL)
	mkdir -p $(@D)
	verilator --binary $(FRONT_FLAGS) -j $(FRONT_THREADS) --top-module front_tb --Mdir $(@D) -o bench \
	    $(FRONT_TB) $(FRONT_RTL) $(FRONT_CELLS) > $(@D)/build.log 2>&1 \
	    || { tail -40 $(@D)/build.log; exit 1; }
