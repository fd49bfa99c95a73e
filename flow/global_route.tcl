# ------------------------------------------------------------------
# global_route.tcl : global routing, antennas and routed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir buffer_chains.tcl]
source [file join $flow_dir macro_diodes.tcl]

open_checkpoint 09_clock_repair
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_route_resources

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The first route only guides timing repair, so a few overflowing edges
# are allowed there. The route after repair must be clean.
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $out_dir/reports/congestion.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_slacks "At global route"
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -match_cell_footprint

# The chains are taken out and the design routed again whole. With an
# incremental route around the removal, the second repair's own reroute
# stopped with GRT-0229 (an edge usage of 65534) on the mended RTL.
remove_buffer_chains
global_route \
    -congestion_iterations 30 \
    -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -match_cell_footprint -skip_buffering
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# Every SRAM input and every gate that an SRAM output drives gets a
# protection diode, after the last repair here and before the route that
# the detailed router follows (add_macro_diodes gives the reason). In
# dense rows legalization takes some diodes past the reach. A second
# round on a trial placed 211 more diodes and left 225 pins without one
# in reach for 211 before, so none is made, and the pins are listed.
add_macro_diodes

# Repairs move and add cells, so every net is routed again. The incremental
# router stopped with GRT-0116 (congestion) after one such repair, where a
# whole route of the same placement has none.
detailed_placement
report_macro_diodes
global_connect
check_placement -verbose
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $out_dir/reports/congestion_repaired.rpt \
    -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Antennas are repaired on the clean route. On a route that still
# overflowed, the incremental reroute after the diodes ran past 20 minutes.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin

estimate_parasitics -global_routing
report_slacks "After global route repair"

write_guides $out_dir/10_global_route.guide
write_stage 10_global_route
