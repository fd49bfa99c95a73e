# ------------------------------------------------------------------
# clock_repair.tcl : setup and hold repair on the built trees
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir buffer_chains.tcl]

open_checkpoint 08_clock_tree

# Port budgets follow the tree, so the constraints are read again with the
# tree built and the SRAM clock advance now made of tree buffers
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $route_min_layer-$route_max_layer
set_route_resources
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

estimate_parasitics -placement
report_slacks "Before repair"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design -match_cell_footprint
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -match_cell_footprint
remove_buffer_chains
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -match_cell_footprint -skip_buffering

# Hold is repaired with both corners loaded and the shift paths timed
# beside the functional ones, since scan_en is left free in the flow
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slacks "After repair"

write_stage 09_clock_repair
