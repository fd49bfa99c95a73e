# ------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics of the routed design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

open_checkpoint 11_detail_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

# Routed nets detour round the SRAM rows, and the extracted load of some
# reached four times the estimate at global route. Repair therefore reads
# the extraction that sign-off makes, from the platform's single model,
# with a margin for the 12% more capacitance of the slow corner.
# The extraction is read back from SPEF, since extract_parasitics alone
# annotates none of the two timing corners
proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $::out_dir/$name.spef }
}

extract_and_read 12_eco_before
report_slacks "Extracted, before repair"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set eco_setup_margin 0.15
set eco_hold_margin  0.05

remove_fillers

repair_design -match_cell_footprint
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
detailed_placement
check_placement -verbose

# Every net is routed again. Kept wires at the SRAM pins stopped the router
# with DRT-1010 (non-orthogonal wires) in an incremental run.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $out_dir/reports/congestion_eco.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin

filler_placement $fill_cells
global_connect
detailed_route \
    -output_drc $out_dir/reports/route_drc_eco.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/reports/antenna_eco.$round.rpt]} break
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -output_drc $out_dir/reports/route_drc_eco.$round.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
}
check_antennas -report_file $out_dir/reports/antenna_eco.rpt

extract_and_read 12_eco_after
report_slacks "Extracted, after repair"

write_stage 12_eco
