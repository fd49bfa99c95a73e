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

# Pins and places of every net, to find the nets that repair changes
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

remove_fillers
set before [net_pins]
global_route -start_incremental

repair_design -match_cell_footprint
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -match_cell_footprint
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
detailed_placement
check_placement -verbose

# Unchanged nets keep their wires, so that the repair holds for them. A net
# whose pins changed or moved is routed again, and so is every net at an
# SRAM pin or a port: kept wires at those off-track pins stopped the router
# with DRT-1010 (non-orthogonal wires) in trials.
set after   [net_pins]
set changed 0
set at_edge 0
dict for {name pins} $after {
    set net [$block findNet $name]
    set again [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
    if {$again} {
        incr changed
    } elseif {[llength [$net getBTerms]]} {
        set again 1
        incr at_edge
    } else {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set again 1; incr at_edge; break }
        }
    }
    if {!$again} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets routed again: $changed changed, $at_edge at SRAM pins or ports"

global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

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
