# ------------------------------------------------------------------
# global_place.tcl : global placement and constraint checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

open_checkpoint 04_pdn
read_constraints

set_route_resources
set_routing_layers -signal $route_min_layer-$route_max_layer

# Timing-driven placement works here with the scan pins still open. On the
# synthesized design it took placed WNS from -1.94 to -1.18 ns.
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven -routability_driven
} else {
    global_placement -density $place_density -routability_driven
}

# ------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------

estimate_parasitics -placement
check_constraints 1

report_tns
report_wns
write_stage 05_global_place
