# ------------------------------------------------------------------
# signoff.mk : whole sign-off run and the project's own checks
# ------------------------------------------------------------------

SIGNOFF_OUT  ?= $(BUILD)/signoff

# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

.PHONY: signoff check-floorplan-final

# The flow, GDS and views are built first. The sign-off command and every
# own check then run even when one of them fails, and make fails at the end
# if any did, with a line for each. The strict antenna check runs beside
# the sign-off command, on four threads.
signoff:
	$(MAKE) final
	$(MAKE) gds views
	@status=0; failed=""; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_THREADS=4 > $(BUILD)/antenna-strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/cockle_dde.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || { status=1; failed="$$failed signoff"; }; \
	tail -3 $(BUILD)/signoff.log; \
	echo "== antenna-strict"; \
	wait $$antenna || { status=1; failed="$$failed antenna-strict"; }; \
	tail -5 $(BUILD)/antenna-strict.log; \
	for check in scan-shift four-state check-skew hold-share check-floorplan-final; do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check CLOCK_SPEF=$(BUILD)/views/cockle_dde.slow.spef > $(BUILD)/$$check.log 2>&1 || { status=1; failed="$$failed $$check"; }; \
		tail -5 $(BUILD)/$$check.log; \
	done; \
	echo "own checks and sign-off failed:$${failed:- none}"; \
	exit $$status

# Utilization, outline, pins, macros, chains and layers of the final database
check-floorplan-final:
	CHECK_ODB=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/check_floorplan.tcl
