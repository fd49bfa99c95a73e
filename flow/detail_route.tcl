# ------------------------------------------------------------------
# detail_route.tcl : fill cells, detailed routing and antenna check
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

open_checkpoint 10_global_route
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
read_guides $out_dir/10_global_route.guide

# Fill cells go in before routing, where they route clean. The kit's decap
# cells are left out.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
    -output_drc $out_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# Diodes for the antenna faults that routing leaves, each round followed by
# an incremental route of the changed nets
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/reports/antenna.$round.rpt]} break
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -output_drc $out_dir/reports/route_drc.$round.rpt \
        -droute_end_iter $route_iterations \
        -verbose 1
}
check_antennas -report_file $out_dir/reports/antenna.rpt

write_stage 11_detail_route
