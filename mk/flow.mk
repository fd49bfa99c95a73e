# ------------------------------------------------------------------
# flow.mk : synthesis to placement, floorplan check and CI
# ------------------------------------------------------------------

FLOW_OUT    ?= $(BUILD)/flow
DESIGN_JSON ?= design.json
export FLOW_OUT DESIGN_JSON

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)
YOSYS    := TMPDIR=/tmp yosys -q

FLOW_COMMON := flow/config.tcl flow/open.tcl flow/wire_rc.tcl flow/sram_schedule.tcl flow/scan_timing.tcl flow/clock_arrivals.tcl \
               constraints/cockle_dde.func.sdc constraints/cockle_dde.shift.sdc

# A stage reruns only when the content of its inputs changes. Its stamp holds
# the hash of those inputs and of the previous stage's stamp, since the
# checkout is laid anew with fresh dates in every session.
#   $(call stage,NAME,INPUTS,COMMAND)
define stage
	@mkdir -p $(FLOW_OUT)/logs
	@hash=$$( { cat $(2); echo "$(DESIGN_JSON)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_OUT)/$(1).odb -o -f $(FLOW_OUT)/$(1).v ] && \
	   [ "$$(cat $(FLOW_OUT)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_OUT)/$(1).stamp; \
		echo "$(1): running"; \
		( $(3) ) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_OUT)/logs/$(1).log; exit 1; }; \
		echo $$hash > $(FLOW_OUT)/$(1).stamp; \
	fi
endef

RTL_FILES = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"]))')

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan scan_replace pdn global_place scan_stitch place patch \
        clock_tree clock_repair global_route detail_route eco final

synth:
	$(call stage,01_synth,flow/synth.tcl flow/config.tcl flow/abc_map.script $(DESIGN_JSON) $(RTL_FILES),$(YOSYS) -l $(FLOW_OUT)/logs/01_synth.yosys.log -c flow/synth.tcl)
	@tail -4 $(FLOW_OUT)/reports/synth_stat.txt | head -2

floorplan: synth
	$(call stage,02_floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_OUT)/01_synth.stamp,$(OPENROAD) flow/floorplan.tcl)

scan_replace: floorplan
	$(call stage,03_scan_replace,flow/scan_replace.tcl $(FLOW_COMMON) $(FLOW_OUT)/02_floorplan.stamp,$(OPENROAD) flow/scan_replace.tcl)

pdn: scan_replace
	$(call stage,04_pdn,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_OUT)/03_scan_replace.stamp,$(OPENROAD) flow/pdn.tcl)

global_place: pdn
	$(call stage,05_global_place,flow/global_place.tcl $(FLOW_COMMON) $(FLOW_OUT)/04_pdn.stamp,$(OPENROAD) flow/global_place.tcl)

scan_stitch: global_place
	$(call stage,06_scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_OUT)/05_global_place.stamp,$(OPENROAD) flow/scan_stitch.tcl)

place: scan_stitch
	$(call stage,07_place,flow/place.tcl flow/report_place.tcl flow/buffer_chains.tcl $(FLOW_COMMON) $(FLOW_OUT)/06_scan_stitch.stamp,$(OPENROAD) flow/place.tcl && REPORT_MODE=func $(OPENROAD) flow/report_place.tcl && REPORT_MODE=shift $(OPENROAD) flow/report_place.tcl)
	@printf '%-24s %12s %12s\n' figure func shift
	@paste $(FLOW_OUT)/reports/place_summary.func.txt $(FLOW_OUT)/reports/place_summary.shift.txt | awk '{ printf "%-24s %12s %12s\n", $$1, $$2, $$4 }'

clock_tree: place
	$(call stage,08_clock_tree,flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_config.tcl $(FLOW_COMMON) $(FLOW_OUT)/07_place.stamp,$(OPENROAD) flow/clock_tree.tcl)
	@sed -n '/Arrivals at the slow corner, after tuning/,/^  sram/p' $(FLOW_OUT)/logs/08_clock_tree.log

clock_repair: clock_tree
	$(call stage,09_clock_repair,flow/clock_repair.tcl flow/buffer_chains.tcl $(FLOW_COMMON) $(FLOW_OUT)/08_clock_tree.stamp,$(OPENROAD) flow/clock_repair.tcl)

global_route: clock_repair
	$(call stage,10_global_route,flow/global_route.tcl flow/buffer_chains.tcl flow/macro_diodes.tcl $(FLOW_COMMON) $(FLOW_OUT)/09_clock_repair.stamp,$(OPENROAD) flow/global_route.tcl)

detail_route: global_route
	$(call stage,11_detail_route,flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_OUT)/10_global_route.stamp,$(OPENROAD) flow/detail_route.tcl)

final: patch
	$(call stage,final,flow/final.tcl $(FLOW_COMMON) $(FLOW_OUT)/13_patch.stamp,$(OPENROAD) flow/final.tcl)

# Cells on the nets that the ECO's last extraction still reads over the
# slew limit are sized, and only those nets are routed again
patch: eco
	$(call stage,13_patch,flow/eco_patch.tcl flow/extraction.tcl flow/macro_diodes.tcl $(FLOW_COMMON) $(FLOW_OUT)/12_eco.stamp,THREADS=$(THREADS) $(OPENROAD) flow/eco_patch.tcl)

# The ECO extracts the routed design in a session of its own, then repairs
# one session a mode, func first, and mends in a last session any slew or
# capacitance fault that the extraction after the route still shows
ECO_RUN := THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl

eco: detail_route
	$(call stage,12_eco,flow/eco.tcl flow/buffer_chains.tcl flow/macro_diodes.tcl flow/extraction.tcl flow/clock_config.tcl $(FLOW_COMMON) $(FLOW_OUT)/11_detail_route.stamp,ECO_MODE=extract $(ECO_RUN) && ECO_MODE=func $(ECO_RUN) && ECO_MODE=shift $(ECO_RUN) && ECO_MODE=last $(ECO_RUN))

# The sign-off feed points follow the grid, so they are renewed from the
# list that pdn.tcl writes whenever the core size changes
.PHONY: power-sources
power-sources: pdn
	sed '/^sources\.VDD/,$$d' signoff/cockle_dde.toml > $(FLOW_OUT)/cockle_dde.toml
	cat $(FLOW_OUT)/reports/power_sources.toml >> $(FLOW_OUT)/cockle_dde.toml
	mv $(FLOW_OUT)/cockle_dde.toml signoff/cockle_dde.toml
	signoff validate signoff/cockle_dde.toml

# ------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-case

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The damaged case must be rejected, each of its faults by name
check-floorplan-case: place
	@if CHECK_CASE=tests/cases/floorplan_faults.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW_OUT)/logs/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@for item in $$(sed -n 's/^# rejects: //p' tests/cases/floorplan_faults.tcl); do \
		grep -q "^FAIL $$item " $(FLOW_OUT)/logs/check_floorplan_case.log || \
			{ echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep -E "^FAIL " $(FLOW_OUT)/logs/check_floorplan_case.log
	@echo "check_floorplan rejects the damaged floorplan"

# ------------------------------------------------------------------
# Sign-off runs and CI
# ------------------------------------------------------------------

.PHONY: signoff-ci signoff-early ci

signoff-ci:
	signoff run signoff/cockle_dde.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

signoff-early: place
	signoff run signoff/cockle_dde.toml --early $(FLOW_OUT)/07_place.odb --out $(BUILD)/signoff-early

ci: signoff-ci place signoff-early check-floorplan check-floorplan-case \
    four-state four-state-case antenna-strict-case check-views-cases bench-case bench-one-member unit-back-case lockstep
