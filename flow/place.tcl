# ------------------------------------------------------------------
# place.tcl : repair, detailed placement and setup repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir buffer_chains.tcl]

open_checkpoint 06_scan_stitch
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $route_min_layer-$route_max_layer
set_route_resources

set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port but the clocks gets a buffer of its own, placed inside the
# core at its pin. buffer_ports passes over inputs under case analysis
# (test_mode), so those are buffered by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [[[lindex $cells 0] getMaster] getName] eq $port_buffer} {
        set buffer [lindex $cells 0]
    } elseif {[llength $cells]} {
        set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer]]]
    } else {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
}
puts "Port buffers at their pins: [llength $port_buffers]"

# The registers at the boundary stand beside their port buffers. Global
# placement sees wire length only, and on route-5 (6d006b7) it left
# eg_data registers above the payload bank row while their pins face the
# payload channel, so their wires ran round a bank (490 fF on one output).
# A register whose D is driven by an input port's buffer, or whose Q
# drives an output port's buffer, on the data ports, moves to the buffer,
# one row inward, and legalization places it beside.
proc is_register {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
set boundary_moved 0
foreach buffer $port_buffers {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set port   [lindex [concat [$input getBTerms] [$output getBTerms]] 0]
    if {$port eq "" || ![regexp {^(in|slot|eg|s_axi)_} [$port getName]]} continue
    set registers {}
    if {[llength [$input getBTerms]]} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
                lappend registers [$iterm getInst]
            }
        }
    } else {
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [is_register [$driver getInst]]} { lappend registers [$driver getInst] }
    }
    lassign [$buffer getLocation] bx by
    set pin [[lindex [$port getBPins] 0] getBBox]
    set row [[$buffer getMaster] getHeight]
    set step [expr {[[$buffer getMaster] getWidth] + 2 * $row}]
    # Inward from the buffer, away from the pin's edge
    set dx [expr {[$pin xMin] <= [$core xMin] ? $step : [$pin xMax] >= [$core xMax] ? -$step : 0}]
    set dy [expr {[$pin yMin] <= [$core yMin] ? 2 * $row : [$pin yMax] >= [$core yMax] ? -2 * $row : 0}]
    foreach inst $registers {
        $inst setLocation [expr {$bx + $dx}] [expr {$by + $dy}]
        $inst setPlacementStatus PLACED
        incr boundary_moved
    }
}
puts "Boundary registers beside their port buffers: $boundary_moved"

# Read data go straight into a capture register beside the macro. Global
# placement put the descriptor's capture registers below the next-pointer
# macro, 260 um from their pins and round that macro (route-14). A
# register that is the only load of an SRAM output and stands farther
# than the halo and one more halo from its pin moves to the first rows
# outside the halo in front of the pin.
set capture_reach [expr {round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
set capture_moved 0
foreach macro [sram_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap term [[$iterm getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {![is_register $register] || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        lassign [$iterm getAvgXY] found px py
        lassign [$register getLocation] rx ry
        if {abs($rx - $px) + abs($ry - $py) <= $capture_reach} continue
        set row [[$register getMaster] getHeight]
        set offset [expr {round($macro_halo * [$block getDbUnitsPerMicron]) + $row}]
        set y [expr {$py - [$box yMin] < [$box yMax] - $py ? [$box yMin] - $offset : [$box yMax] + $offset}]
        $register setLocation $px $y
        incr capture_moved
    }
}
puts "SRAM capture registers moved in front of their pins: $capture_moved"

# ------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design -match_cell_footprint

detailed_placement
improve_placement
optimize_mirroring

# ------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------

# Both corners stay loaded, so sizing sees hold at the fast corner too
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -match_cell_footprint
remove_buffer_chains
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp -match_cell_footprint -skip_buffering

# Setup repair leaves slew and capacitance faults on long nets into the
# SRAM pins (0.6 ns limit), so the electrical repair runs once more
repair_design -match_cell_footprint

detailed_placement
check_placement -verbose

write_stage 07_place
