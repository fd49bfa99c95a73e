# ------------------------------------------------------------------
# integration.mk : pin table of the final database
# ------------------------------------------------------------------

PIN_TABLE_RUN := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2

# The table is read from whatever final database FLOW_OUT holds and is
# never rebuilt from an older one, so a missing database stops the target
.PHONY: pin-table
pin-table:
	@test -f $(FLOW_OUT)/final.odb || { echo "FAIL $(FLOW_OUT)/final.odb is missing"; exit 1; }
	$(PIN_TABLE_RUN) scripts/pin_table.tcl
