# ------------------------------------------------------------------
# checks.mk : scan shift and four-state simulations
# ------------------------------------------------------------------

CHECKS_DIR  := $(BUILD)/checks
CHECKS_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_TOOL := command -v iverilog > /dev/null && command -v vvp > /dev/null || \
               { echo "FAIL Icarus Verilog (iverilog, vvp) is not installed"; exit 1; }

# ------------------------------------------------------------------
# Development netlist
# ------------------------------------------------------------------

# Written from the placed database for use until the flow writes its
# final netlist: make scan-shift NETLIST=$(CHECKS_DIR)/dev_netlist.v
$(CHECKS_DIR)/dev_netlist.v: $(BUILD)/flow/07_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS_DIR)/dev_netlist.tcl
	$(OPENROAD) $(CHECKS_DIR)/dev_netlist.tcl > $(CHECKS_DIR)/dev_netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/dev_netlist.log; exit 1; }

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

NETLIST      ?= $(BUILD)/flow/final.v
SCAN_DIR     ?= $(CHECKS_DIR)/scan
SCAN_TIMEOUT ?= 1200
SCAN_LIBERTY := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MACROS  := $(foreach macro,$(shell jq -r '.macros[]' design.json), \
                $(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Cell models come from the Liberty functions, apart from the clock gate
# and the lockup latch, whose models are in tests/scan. The SRAMs are
# empty boxes because no chain passes through them.
SCAN_MODELS  := read_liberty -ignore_miss_func $(SCAN_LIBERTY); \
                delete sg13g2_dll* sg13g2_dlh*; opt_clean -purge; \
                write_verilog -noattr $(SCAN_DIR)/cells.v; design -reset; \
                $(foreach lib,$(SCAN_MACROS),read_liberty -lib $(lib);) \
                write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v

# The trace fails on a chain it cannot follow or on a faulty scan-out
# gate. The shift still runs whenever every chain has a length.
.PHONY: scan-shift
scan-shift: $(NETLIST)
	@$(CHECKS_TOOL)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/models.log -p "$(SCAN_MODELS)"
	@status=0; \
	python3 scripts/scan_shift.py $(NETLIST) --chains $(SCAN_DIR)/chains.txt \
	    --wrapper $(SCAN_DIR)/scan_shift_dut.sv --plusargs $(SCAN_DIR)/plusargs.txt \
	    > $(SCAN_DIR)/trace.log 2>&1 || status=1; \
	cat $(SCAN_DIR)/trace.log; \
	test -s $(SCAN_DIR)/plusargs.txt || { echo "scan-shift: no chain to shift"; exit 1; }; \
	iverilog -g2012 -o $(SCAN_DIR)/scan_shift.vvp -s scan_shift_tb tests/scan/scan_shift_tb.sv \
	    $(SCAN_DIR)/scan_shift_dut.sv $(NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v \
	    tests/scan/scan_cells.v > $(SCAN_DIR)/build.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/build.log; echo "FAIL the netlist does not compile"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_DIR)/scan_shift.vvp $$(cat $(SCAN_DIR)/plusargs.txt) \
	    > $(SCAN_DIR)/sim.log 2>&1 || echo "FAIL vvp ended with status $$?" >> $(SCAN_DIR)/sim.log; \
	grep -v -e '^FAIL chain [0-9]* bit' -e 'finish called' $(SCAN_DIR)/sim.log | grep -v '^$$'; \
	grep '^FAIL chain [0-9]* bit' $(SCAN_DIR)/sim.log | head -8; \
	echo "Simulation time $$(( $$(date +%s) - start )) s"; \
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/sim.log && ! grep -q '^FAIL' $(SCAN_DIR)/sim.log || status=1; \
	exit $$status

# Each fault of the case file is put into a copy of the netlist, and the
# check must then fail on that chain alone with the message given
SCAN_CASE     := tests/cases/scan_chain_faults.py
SCAN_CASE_DIR := $(CHECKS_DIR)/scan_case

.PHONY: scan-shift-case
scan-shift-case: $(NETLIST)
	@mkdir -p $(SCAN_CASE_DIR)
	@python3 scripts/scan_shift.py $(NETLIST) --chains $(SCAN_CASE_DIR)/chains.txt \
	    > $(SCAN_CASE_DIR)/trace.log 2>&1 \
	    || { cat $(SCAN_CASE_DIR)/trace.log; echo "scan-shift-case needs a netlist that passes the trace"; exit 1; }
	@sed -n 's/^# rejects: //p' $(SCAN_CASE) | while read -r fault chain message; do \
	    log=$(SCAN_CASE_DIR)/$$fault.log; \
	    python3 $(SCAN_CASE) $$fault $(NETLIST) $(SCAN_CASE_DIR)/chains.txt $(SCAN_CASE_DIR)/$$fault.v || exit 1; \
	    if $(MAKE) --no-print-directory scan-shift NETLIST=$(SCAN_CASE_DIR)/$$fault.v \
	            SCAN_DIR=$(SCAN_CASE_DIR)/$$fault > $$log 2>&1; then \
	        echo "scan-shift passed the $$fault fault"; exit 1; \
	    fi; \
	    grep -E "$$message" $$log || { echo "scan-shift missed the $$fault fault"; exit 1; }; \
	    if grep -E '^FAIL chain [0-9]' $$log | grep -v "^FAIL chain $$chain[ :]"; then \
	        echo "scan-shift blamed another chain for the $$fault fault"; exit 1; \
	    fi; \
	done
	@echo "scan-shift rejects every fault of $(SCAN_CASE)"

# ------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------

FOUR_DIR     ?= $(CHECKS_DIR)/four_state
FOUR_FLOWS   ?= 8
FOUR_RTL     ?= $(shell jq -r '.files[]' design.json)
FOUR_TIMEOUT ?= 300
FOUR_SRAM    := $(CHECKS_KIT)/sg13g2_sram/verilog
FOUR_MODELS  := $(foreach macro,$(shell jq -r '.macros[]' design.json),$(FOUR_SRAM)/$(macro).v) \
                $(FOUR_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(FOUR_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FOUR_BENCH   := tests/four_state/four_state_tb.sv tests/four_state/four_state_cells.v

# Icarus has no concurrent assertions, so those of the RTL are left out.
# The immediate ones still run and fail the check.
.PHONY: four-state
four-state:
	@$(CHECKS_TOOL)
	@rm -rf $(FOUR_DIR) && mkdir -p $(FOUR_DIR)
	@iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -Pfour_state_tb.FLOWS=$(FOUR_FLOWS) \
	    -o $(FOUR_DIR)/four_state.vvp -s four_state_tb \
	    $(FOUR_BENCH) $(FOUR_RTL) $(FOUR_MODELS) > $(FOUR_DIR)/build.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(FOUR_DIR)/build.log | tail -20; \
	         echo "FAIL the RTL does not compile"; exit 1; }
	@timeout $(FOUR_TIMEOUT) vvp -n $(FOUR_DIR)/four_state.vvp > $(FOUR_DIR)/sim.log 2>&1 \
	    || echo "FAIL vvp ended with status $$?" >> $(FOUR_DIR)/sim.log
	@grep -v 'finish called' $(FOUR_DIR)/sim.log
	@grep -q '^FOUR STATE PASS$$' $(FOUR_DIR)/sim.log && ! grep -q -e '^FAIL' -e '^ERROR' $(FOUR_DIR)/sim.log

# The patched unit replaces its original, and the check must name every
# port that the case file lists
FOUR_CASE     := tests/cases/four_state_response_reset.patch
FOUR_CASE_DIR := $(CHECKS_DIR)/four_state_case

.PHONY: four-state-case
four-state-case:
	@rm -rf $(FOUR_CASE_DIR) && mkdir -p $(FOUR_CASE_DIR)
	@patched=$$(sed -n 's|^+++ b/||p' $(FOUR_CASE)); \
	for file in $$patched; do mkdir -p $(FOUR_CASE_DIR)/$$(dirname $$file); cp $$file $(FOUR_CASE_DIR)/$$file; done; \
	patch -s -p1 -d $(FOUR_CASE_DIR) < $(FOUR_CASE) || exit 1; \
	rtl=$$(for file in $(FOUR_RTL); do \
	    if echo "$$patched" | grep -qx "$$file"; then echo $(FOUR_CASE_DIR)/$$file; else echo $$file; fi; done); \
	if $(MAKE) --no-print-directory four-state FOUR_RTL="$$(echo $$rtl)" FOUR_DIR=$(FOUR_CASE_DIR)/run \
	        > $(FOUR_CASE_DIR)/four_state.log 2>&1; then \
	    echo "four-state passed $(FOUR_CASE)"; exit 1; \
	fi; \
	for port in $$(sed -n 's/^# rejects: //p' $(FOUR_CASE)); do \
	    grep "^FAIL $$port is" $(FOUR_CASE_DIR)/four_state.log || { echo "four-state missed $$port"; exit 1; }; \
	done
	@echo "four-state rejects $(FOUR_CASE)"

# ------------------------------------------------------------------
# Strict antenna check
# ------------------------------------------------------------------

# The kit's antenna deck, edited at run time so that a layer's metal
# counts while no diffusion is joined to the gate on that layer or
# below, on the final GDS with the SRAMs' own metal and gates. A gate
# ratio up to 220 stands; above it, or any other antenna rule, fails.
ANTENNA_DIR     ?= $(CHECKS_DIR)/antenna
ANTENNA_GDS     ?= $(FLOW_OUT)/final.gds
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_TIMEOUT ?= 7200
ANTENNA_CASE    := tests/cases/antenna_faults.py

.PHONY: antenna-strict antenna-strict-case
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) cockle_dde $(ANTENNA_DIR) $(ANTENNA_THREADS) $(ANTENNA_TIMEOUT)

# The damaged case must fail on each gate that it names, and list the
# gate that stands under 220 without failing on it
antenna-strict-case:
	@mkdir -p $(ANTENNA_DIR)_case
	$(PYTHON_EXE) $(ANTENNA_CASE) $(ANTENNA_DIR)_case/antenna_faults.gds
	@if scripts/antenna_strict.sh $(ANTENNA_DIR)_case/antenna_faults.gds antenna_faults $(ANTENNA_DIR)_case 2 600 \
	        > $(ANTENNA_DIR)_case/check.log 2>&1; then \
		cat $(ANTENNA_DIR)_case/check.log; echo "antenna-strict passed a damaged GDS"; exit 1; \
	fi
	@for gate in $$(sed -n 's/^# rejects: //p' $(ANTENNA_CASE)); do \
	    at="gate at ($${gate%,*}, $${gate#*,})"; \
	    grep "^fault .*$$at" $(ANTENNA_DIR)_case/check.log || { echo "antenna-strict missed the fault $$at"; exit 1; }; \
	done
	@for gate in $$(sed -n 's/^# stands: //p' $(ANTENNA_CASE)); do \
	    at="gate at ($${gate%,*}, $${gate#*,})"; \
	    grep "^standing .*$$at" $(ANTENNA_DIR)_case/check.log || { echo "antenna-strict did not list $$at as standing"; exit 1; }; \
	done
	@test "$$(grep -c '^fault' $(ANTENNA_DIR)_case/check.log)" = "$$(sed -n 's/^# rejects: //p' $(ANTENNA_CASE) | wc -w)" || \
	    { echo "antenna-strict failed gates that the case does not name"; exit 1; }
	@echo "antenna-strict rejects $(ANTENNA_CASE)"
