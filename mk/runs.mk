# ------------------------------------------------------------------
# runs.mk : layout pictures and report excerpts for runs/
# ------------------------------------------------------------------

.PHONY: runs-place
runs-place: place
	PICTURE_ODB=$(FLOW_OUT)/07_place.odb PICTURE_PNG=runs/place.png $(OPENROAD) scripts/save_picture.tcl
	cp $(FLOW_OUT)/reports/place_summary.func.txt runs/place_summary.func.txt
	cp $(FLOW_OUT)/reports/place_summary.shift.txt runs/place_summary.shift.txt
	cp $(FLOW_OUT)/reports/scan_chains.txt runs/place_scan_chains.txt
	sed -n '/Path Group: core_clk/,/slack/p' $(FLOW_OUT)/reports/place_setup.func.txt | head -80 > runs/place_setup_core_clk.txt

# Routed picture, and the worst setup and hold paths of each mode read
# with the extracted parasitics of the views
.PHONY: runs-route
runs-route:
	PICTURE_ODB=$(FLOW_OUT)/final.odb PICTURE_PNG=runs/route.png $(OPENROAD) scripts/save_picture.tcl
	for mode in func shift; do \
		REPORT_MODE=$$mode REPORT_SPEF=$(BUILD)/views/cockle_dde.spef $(OPENROAD) flow/report_final.tcl || exit 1; \
		sed -n '/^Startpoint/,/slack/p' $(FLOW_OUT)/reports/final_setup.$$mode.txt | head -70 > runs/route_setup.$$mode.txt; \
		sed -n '/^Startpoint/,/slack/p' $(FLOW_OUT)/reports/final_hold.$$mode.txt | head -40 > runs/route_hold.$$mode.txt; \
	done
