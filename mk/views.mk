# ------------------------------------------------------------------
# views.mk : GDS stream and hand-off views of the final database
# ------------------------------------------------------------------

PYTHON_EXE       ?= python3
VIEWS_ODB        ?= $(FLOW_OUT)/final.odb
VIEWS_DIR        ?= $(BUILD)/views
VIEWS_PARASITICS ?= spef
GDS_FILE         ?= $(FLOW_OUT)/final.gds
export VIEWS_ODB VIEWS_DIR VIEWS_PARASITICS

VIEWS_TOP     := cockle_dde
VIEWS_CORNERS := slow fast
VIEWS_MODES   := func shift
VIEWS_COMMON  := $(VIEWS_ODB) flow/views.tcl flow/extraction.tcl flow/config.tcl

# A step reruns only when the content of its inputs changes, and fails
# when any of its outputs is missing or empty afterwards.
#   $(call view_step,NAME,OUTPUTS,INPUTS,COMMAND)
define view_step
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/stamps
	@hash=$$( { cat $(3); echo "$(2) $(VIEWS_PARASITICS)"; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(VIEWS_DIR)/stamps/$(1) 2>/dev/null)" = "$$hash" ] && \
	   ( for file in $(2); do [ -s $$file ] || exit 1; done ); then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(VIEWS_DIR)/stamps/$(1) $(2); \
		echo "$(1): running"; \
		start=$$(date +%s); \
		( $(4) ) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
		faults=0; \
		for file in $(2); do \
			[ -s $$file ] || { echo "FAIL $(1): $$file missing or empty"; faults=1; }; \
		done; \
		[ $$faults -eq 0 ] || exit 1; \
		echo "$(1): written in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(VIEWS_DIR)/stamps/$(1); \
	fi
endef

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

STREAM_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_MACROS   := $(shell jq -r '.macros[]' design.json)
STREAM_LEF      := $(STREAM_PLATFORM)/lef/sg13g2_tech.lef $(STREAM_PLATFORM)/lef/sg13g2_stdcell.lef \
                   $(foreach macro,$(STREAM_MACROS),$(STREAM_KIT)/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS      := $(STREAM_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach macro,$(STREAM_MACROS),$(STREAM_KIT)/sg13g2_sram/gds/$(macro).gds)
STREAM_KIT_ARGS := --tech $(STREAM_PLATFORM)/sg13g2.lyt --map $(STREAM_PLATFORM)/sg13g2.map \
                   --lef $(STREAM_LEF) --gds $(STREAM_GDS)
STREAM_INPUTS   := $(VIEWS_COMMON) flow/stream_gds.py $(STREAM_PLATFORM)/sg13g2.lyt \
                   $(STREAM_PLATFORM)/sg13g2.map $(STREAM_LEF) $(STREAM_GDS)
STREAM_COMMAND  := VIEW=def $(OPENROAD) flow/views.tcl && \
                   $(PYTHON_EXE) flow/stream_gds.py --def $(VIEWS_DIR)/stream/$(VIEWS_TOP).def \
                   --top $(VIEWS_TOP) $(STREAM_KIT_ARGS) --out $(GDS_FILE) \
                   --vias $$(cat $(VIEWS_DIR)/stream/$(VIEWS_TOP).vias)

.PHONY: gds
gds:
	$(call view_step,gds,$(GDS_FILE),$(STREAM_INPUTS),$(STREAM_COMMAND))
	@tail -2 $(VIEWS_DIR)/logs/gds.log

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# An unrouted database has no wires to extract, so its timing views are
# made with VIEWS_PARASITICS=placement and without views-spef
VIEWS_SPEF_STEP := $(if $(filter spef,$(VIEWS_PARASITICS)),views-spef)
VIEWS_SPEF_HASH := $(if $(VIEWS_SPEF_STEP),$(VIEWS_DIR)/stamps/spef)

.PHONY: views views-lef views-netlist views-spef views-sdc views-lib
views: views-lef views-netlist views-sdc views-lib

views-lef:
	$(call view_step,lef,$(VIEWS_DIR)/$(VIEWS_TOP).lef,$(VIEWS_COMMON),VIEW=lef $(OPENROAD) flow/views.tcl)
	@awk '/^  PIN / { pin = $$2 } /LAYER/ && pin { print $$2; pin = "" }' $(VIEWS_DIR)/$(VIEWS_TOP).lef | \
	    sort | uniq -c | awk '{ printf "lef: %d pins on %s\n", $$1, $$2 }'

views-netlist:
	$(call view_step,netlist,$(VIEWS_DIR)/$(VIEWS_TOP).v,$(VIEWS_COMMON),VIEW=netlist $(OPENROAD) flow/views.tcl)

views-spef:
	$(call view_step,spef,$(VIEWS_DIR)/$(VIEWS_TOP).spef,$(VIEWS_COMMON),VIEW=spef $(OPENROAD) flow/views.tcl)

views-sdc: $(addprefix views-sdc-,$(VIEWS_MODES))
views-lib: $(addprefix views-lib-,$(VIEWS_CORNERS))

# Pattern targets, so not phony
views-sdc-%: $(VIEWS_SPEF_STEP)
	$(call view_step,sdc-$*,$(VIEWS_DIR)/$(VIEWS_TOP).$*.sdc,$(VIEWS_COMMON) constraints/$(VIEWS_TOP).$*.sdc $(VIEWS_SPEF_HASH),VIEW=sdc VIEW_MODE=$* VIEW_SDC=constraints/$(VIEWS_TOP).$*.sdc $(OPENROAD) flow/views.tcl)

views-lib-%: $(VIEWS_SPEF_STEP)
	$(call view_step,lib-$*,$(VIEWS_DIR)/$(VIEWS_TOP).$*.lib,$(VIEWS_COMMON) constraints/$(VIEWS_TOP).func.sdc $(VIEWS_SPEF_HASH),VIEW=lib VIEW_CORNER=$* VIEW_SDC=constraints/$(VIEWS_TOP).func.sdc $(OPENROAD) flow/views.tcl)

# ------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------

VIEWS_CASES := $(VIEWS_DIR)/cases

# The damaged design must be refused, each of its faults by name
.PHONY: check-views-cases check-stream-case check-view-step-case check-view-sdc-case
check-views-cases: check-stream-case check-view-step-case check-view-sdc-case

check-stream-case:
	@mkdir -p $(VIEWS_CASES)
	@if $(PYTHON_EXE) flow/stream_gds.py --def tests/cases/stream_faults.def --top stream_faults \
	        $(STREAM_KIT_ARGS) --out $(VIEWS_CASES)/stream_faults.gds \
	        --vias $$(sed -n 's/^# vias: //p' tests/cases/stream_faults.def) > $(VIEWS_CASES)/stream.log 2>&1; then \
		echo "stream_gds passed a damaged design"; exit 1; \
	fi
	@sed -n 's/^# rejects: //p' tests/cases/stream_faults.def | while read -r item; do \
		grep -qxF "FAIL $$item" $(VIEWS_CASES)/stream.log || { echo "stream_gds missed: $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(VIEWS_CASES)/stream.log
	@echo "stream_gds refuses the damaged design"

# A step that leaves one output empty and another unwritten must fail on both
check-view-step-case:
	@rm -rf $(VIEWS_CASES)/step
	@if $(MAKE) --no-print-directory VIEWS_DIR=$(VIEWS_CASES)/step view-step-case > $(VIEWS_CASES)/step.log 2>&1; then \
		echo "view_step passed an empty view"; exit 1; \
	fi
	@grep -q "^FAIL case: $(VIEWS_CASES)/step/empty.lib missing or empty" $(VIEWS_CASES)/step.log && \
	 grep -q "^FAIL case: $(VIEWS_CASES)/step/unwritten.lib missing or empty" $(VIEWS_CASES)/step.log || \
		{ cat $(VIEWS_CASES)/step.log; echo "view_step missed an empty or missing view"; exit 1; }
	@grep "^FAIL" $(VIEWS_CASES)/step.log
	@echo "view_step refuses empty and missing views"

.PHONY: view-step-case
view-step-case:
	$(call view_step,case,$(VIEWS_DIR)/empty.lib $(VIEWS_DIR)/unwritten.lib,tests/cases/empty_view.lib,cp tests/cases/empty_view.lib $(VIEWS_DIR)/empty.lib)

# A constraint on a port that the netlist lacks must stop the view. Any
# placed database serves.
VIEWS_CASE_ODB ?= $(FLOW_OUT)/07_place.odb

check-view-sdc-case:
	@mkdir -p $(VIEWS_CASES)
	@if VIEW=sdc VIEW_MODE=unmatched VIEW_SDC=tests/cases/views_unmatched.sdc VIEWS_ODB=$(VIEWS_CASE_ODB) \
	        VIEWS_PARASITICS=placement VIEWS_DIR=$(VIEWS_CASES)/sdc $(OPENROAD) flow/views.tcl \
	        > $(VIEWS_CASES)/sdc.log 2>&1; then \
		echo "views.tcl passed a constraint on a missing port"; exit 1; \
	fi
	@for item in $$(sed -n 's/^# rejects: //p' tests/cases/views_unmatched.sdc); do \
		grep -q "names objects that do not exist" $(VIEWS_CASES)/sdc.log && grep -q "$$item" $(VIEWS_CASES)/sdc.log || \
			{ tail -5 $(VIEWS_CASES)/sdc.log; echo "views.tcl missed $$item"; exit 1; }; \
	done
	@grep -A1 "names objects that do not exist" $(VIEWS_CASES)/sdc.log
	@echo "views.tcl refuses a constraint on a missing port"
