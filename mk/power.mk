# ------------------------------------------------------------------
# power.mk : power by class on the workload's activity
# ------------------------------------------------------------------

# The defaults read the final database with the sign-off's typical
# extraction and workload activity, so they follow a sign-off run. For an
# estimate at an earlier stage, name its database and leave POWER_SPEF
# empty: the parasitics are then estimated, and the activity is that of
# the last sign-off's netlist, read by pin name.
POWER_DIR      ?= $(BUILD)/power
POWER_ODB      ?= $(BUILD)/flow/final.odb
POWER_SPEF     ?= $(BUILD)/signoff/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@FLOW_OUT=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_OUT=$(POWER_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) \
	    scripts/power_breakdown.tcl > $(POWER_DIR)/power_breakdown.log 2>&1 || \
	    { tail -5 $(POWER_DIR)/power_breakdown.log; exit 1; }
	@cat $(POWER_DIR)/power_breakdown.txt
