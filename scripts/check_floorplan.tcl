# ------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set out_dir $::env(FLOW_OUT)
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    read_db $::env(CHECK_ODB)
} else {
    read_db $out_dir/07_place.odb
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Damaging the design with $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} { incr ::passed } else { incr ::failed }
    puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

#   name              value
set targets {
    utilization       0.53
    aspect            0.5
    halo_um           40.0
    member_channel_um  195.0
    payload_channel_um 226.0
    max_die_area_um2   4197600
    pointer_gap_um    80.0
    chains            8
    top_signal_layer  Metal5
    pin_layers        {Metal2 Metal3}
    supply_pin_layer  TopMetal1
    chip_layer        TopMetal2
    max_placed_util   0.70
}
dict with targets {}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

set settings_ok [expr {
    $floor_utilization == $utilization && $floor_aspect == $aspect &&
    $macro_halo >= $halo_um && $member_channel == $member_channel_um && $payload_channel == $payload_channel_um &&
    $pointer_gap >= $pointer_gap_um && $scan_chains == $chains &&
    $route_max_layer eq $top_signal_layer && $pin_hor_layer in $pin_layers && $pin_ver_layer in $pin_layers
}]
result settings $settings_ok "utilization $floor_utilization, aspect $floor_aspect, halo $macro_halo, channels $member_channel and $payload_channel, chains $scan_chains, layers $route_min_layer-$route_max_layer"

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result outline [expr {abs($core_height / $core_width - $aspect) < 0.01 && $die_area <= $max_die_area_um2}] \
    [format "core %.2f x %.2f um, long side west to east, die %.0f um2" $core_width $core_height $die_area]

set summary [dict create]
set channel [open $out_dir/reports/floorplan_summary.txt]
foreach line [split [read $channel] \n] { if {[llength $line] == 2} { dict set summary {*}$line } }
close $channel
set start_util [expr {([dict get $summary synth_cell_area_um2] + [dict get $summary macro_area_um2]) / ($core_width * $core_height)}]
result start_utilization [expr {abs($start_util - $utilization) < 0.01}] [format "%.4f at the floorplan" $start_util]

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result placed_utilization [expr {$placed_util <= $max_placed_util}] [format "%.3f of the core, fill cells aside" $placed_util]

set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
result placed [expr {![llength $unplaced]}] "[llength $unplaced] instances unplaced"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc by_master {master} {
    set found [lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master ? [list [$inst getName] $inst] : [continue]}}]
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

set members     [by_master RM_IHPSG13_2P_512x32_c2_bm_bist]
set banks       [by_master RM_IHPSG13_1P_512x64_c2_bm_bist]
set descriptors [by_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set pointers    [by_master RM_IHPSG13_2P_256x16_c2_bm_bist]
result macro_count [expr {[llength $members] == 4 && [llength $banks] == 4 && [llength $descriptors] == 1 && [llength $pointers] == 1}] \
    "[llength $members] member buffers, [llength $banks] payload banks, [llength $descriptors] descriptor, [llength $pointers] next pointer"

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box west south east north
set near 1.0

# Signal pins face the side where their centre lies
proc pin_side {inst} {
    set total 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] && ![$term isOutputSignal]} continue
        set found [$term getBBox]
        set total [expr {$total + ([$found yMin] + [$found yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    expr {$total / $count < $middle ? "south" : "north"}
}

lassign [lmap inst $members {box_of $inst}] ram0 ram1 ram2 ram3
lassign [lmap inst $banks {box_of $inst}] bank0 bank1 bank2 bank3
set descriptor [box_of [lindex $descriptors 0]]
set pointer    [box_of [lindex $pointers 0]]

set member_ok [expr {
    abs([lindex $ram0 0] - $west) < $near && abs([lindex $ram0 3] - $north) < $near &&
    abs([lindex $ram1 3] - $north) < $near && [lindex $ram1 0] > [lindex $ram0 2] &&
    abs([lindex $ram2 0] - $west) < $near && [lindex $ram3 0] > [lindex $ram2 2] &&
    [lindex $ram2 3] < [lindex $ram0 1] && [lindex $ram3 3] < [lindex $ram1 1]
}]
result macro_place_member $member_ok "RAM0 and RAM1 on the north edge from the west corner, RAM2 and RAM3 below"

set payload_ok [expr {
    abs([lindex $bank3 2] - $east) < $near && abs([lindex $bank3 1] - $south) < $near &&
    abs([lindex $bank2 1] - $south) < $near && [lindex $bank2 2] < [lindex $bank3 0] &&
    abs([lindex $bank1 2] - $east) < $near && [lindex $bank0 2] < [lindex $bank1 0] &&
    [lindex $bank0 1] > [lindex $bank2 3] && [lindex $bank1 1] > [lindex $bank3 3]
}]
result macro_place_payload $payload_ok "banks 2 and 3 on the south edge at the east corner, banks 0 and 1 above"

set descriptor_ok [expr {
    abs([lindex $descriptor 3] - $north) < $near && [lindex $descriptor 0] > [lindex $ram1 2] &&
    [lindex $pointer 3] <= [lindex $descriptor 1] - $pointer_gap_um + 0.01 &&
    [lindex $pointer 0] < [lindex $descriptor 2] && [lindex $pointer 2] > [lindex $descriptor 0]
}]
result macro_place_descriptor $descriptor_ok [format "descriptor on the north edge, next pointer %.2f um below it" \
    [expr {[lindex $descriptor 1] - [lindex $pointer 3]}]]

set member_gap  [expr {[lindex $ram0 1] - [lindex $ram2 3]}]
set payload_gap [expr {[lindex $bank0 1] - [lindex $bank2 3]}]
result channels [expr {abs($member_gap - $member_channel_um) < 0.5 && abs($payload_gap - $payload_channel_um) < 0.5}] \
    [format "member channel %.2f um, payload channel %.2f um" $member_gap $payload_gap]

# Orientation, with the side that the signal pins face
set expected {}
foreach inst [lrange $members 0 1] { lappend expected $inst R0 south }
foreach inst [lrange $members 2 3] { lappend expected $inst MX north }
foreach inst [lrange $banks 0 1]   { lappend expected $inst R0 south }
foreach inst [lrange $banks 2 3]   { lappend expected $inst MX north }
lappend expected [lindex $descriptors 0] R0 south [lindex $pointers 0] R0 south
set wrong {}
foreach {inst orientation side} $expected {
    if {[$inst getOrient] ne $orientation || [pin_side $inst] ne $side} {
        lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
    }
}
result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "pins face the channels and the logic"}]

# Spacing between macros, legal places and halos
set spacing_faults {}
set legal_faults {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $west - 0.001 || $y0 < $south - 0.001 || $x1 > $east + 0.001 || $y1 > $north + 0.001} { lappend legal_faults "[$inst getName] outside the core" }
    if {[[$inst getBBox] xMin] % 5 || [[$inst getBBox] yMin] % 5} { lappend legal_faults "[$inst getName] off grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend legal_faults "[$inst getName] not fixed" }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] u0 v0 u1 v1
        if {$x0 < $u1 + 2 * $halo_um - 0.01 && $x1 + 2 * $halo_um - 0.01 > $u0 && $y0 < $v1 + 2 * $halo_um - 0.01 && $y1 + 2 * $halo_um - 0.01 > $v0} {
            lappend spacing_faults "[$inst getName] near [$other getName]"
        }
    }
}
result macro_legal [expr {![llength $legal_faults]}] [expr {[llength $legal_faults] ? [join $legal_faults ", "] : "inside the core, on grid and fixed"}]
result macro_spacing [expr {![llength $spacing_faults]}] [expr {[llength $spacing_faults] ? [lindex $spacing_faults 0] : "every pair two halos apart"}]

set halo_faults {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $halo_um || [um [$halo yMin]] < $halo_um || [um [$halo xMax]] < $halo_um || [um [$halo yMax]] < $halo_um} {
        lappend halo_faults "[$inst getName] has no ${halo_um} um halo"
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        lassign [box_of $macro] x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $halo_um + 0.01 && [um [$box xMin]] < $x1 + $halo_um - 0.01 &&
            [um [$box yMax]] > $y0 - $halo_um + 0.01 && [um [$box yMin]] < $y1 + $halo_um - 0.01} {
            incr intruders
            if {$intruders <= 3} { lappend halo_faults "[$inst getName] inside the halo of [$macro getName]" }
        }
    }
}
result halo [expr {![llength $halo_faults]}] [expr {[llength $halo_faults] ? "[join $halo_faults ", "] ($intruders cells in halos)" : "no cell within $halo_um um of a macro"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc port_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [list [um [$::die xMin]] [um [$::die yMin]] [um [$::die xMax]] [um [$::die yMax]]] x0 y0 x1 y1
    set side [lindex [lsort -real -index 1 [list [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
    list $side $x $y
}

set side_faults {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    if {!$signal} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend layer_faults "$name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend side_faults "$name has no pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $pin_layers} { lappend layer_faults "$name on [[$box getTechLayer] getName]" }
        }
    }
    lassign [port_side $bterm] side x y
    if {[string match in_* $name]} {
        set ok [expr {$side eq "west" && $y > [lindex $ram2 3] && $y < [lindex $ram0 1]}]
    } elseif {[string match slot_* $name] || [string match eg_* $name]} {
        set ok [expr {$side eq "east" && $y > [lindex $bank3 3] && $y < [lindex $bank1 1]}]
    } else {
        set ok [expr {$side eq "south" && $x < [lindex $bank2 0]}]
    }
    if {!$ok} { lappend side_faults [format "%s on the %s edge at (%.1f, %.1f)" $name $side $x $y] }
}
result pin_sides [expr {![llength $side_faults]}] [expr {[llength $side_faults] ? [join [lrange $side_faults 0 4] ", "] : "ingress west, slot and egress east, the rest south"}]
result pin_layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] ", "] : "signal pins on [join $pin_layers " and "], supply pins on $supply_pin_layer"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} { incr high_wires }
        }
    }
}
result routing_layers [expr {!$high_wires && [[$tech findLayer $route_max_layer] getRoutingLevel] <= $top_level}] \
    "signals up to $route_max_layer, $high_wires supply shapes on $chip_layer"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} { return $root_of($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[string match sg13g2_mux2_* $master] ? "A0" : [string match sg13g2_*lgcp_* $master] ? "CLK" : [regexp {^sg13g2_(buf|inv)_} $master] ? "A" : ""}]
            if {$input ne ""} { set root [clock_root [[$inst findITerm $input] getNet]] }
        }
    }
    set root_of($net) $root
    return $root
}

# A net's port through any buffers that repair put in front of it
proc driving_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set next ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                set next [[[$term getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# The chain elements that a net feeds, through buffers and delay cells
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$master eq $::scan_lockup_cell && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            } elseif {[info exists ::scan_out_gate([$inst getName])]} {
                lappend found [list end $inst]
            }
        }
    }
    return $found
}

set port_nets [dict create]
foreach bterm [$block getBTerms] { dict set port_nets [string map {\\ ""} [$bterm getName]] [$bterm getNet] }
# The gate that drives each scan_out port, behind the port's buffer
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [dict get $port_nets "scan_out\[$chain\]"]
    for {set step 0} {$step < 4} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set scan_out_gate([$inst getName]) $chain
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}

set flop_total [llength [lmap inst $cells {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set chain_faults {}
set lengths {}
set visited 0
set lockup_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [dict get $port_nets "scan_in\[$chain\]"]
    set length 0
    set previous_root ""
    set pending_lockup 0
    set last ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "end"} {
            if {$scan_out_gate([$inst getName]) != $chain} { lappend chain_faults "chain $chain ends on scan_out\[$scan_out_gate([$inst getName])\]" }
            break
        }
        if {$kind eq "lockup"} {
            if {$last ne "" && [driving_port [[$last findITerm RESET_B] getNet]] ne ""} {
                lappend chain_faults "synchronizer stage [$last getName] feeds a lockup latch"
            }
            set pending_lockup 1
            incr lockup_total
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_root ne "" && $root ne $previous_root && !$pending_lockup} {
            lappend chain_faults "chain $chain passes from $previous_root to $root at [$inst getName] without a lockup latch"
        }
        set pending_lockup 0
        set previous_root $root
        set last $inst
        incr length
        incr visited
        if {$length > $flop_total} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$last ne "" && [driving_port [[$last findITerm RESET_B] getNet]] ne ""} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
if {$visited != $flop_total} { lappend chain_faults "$visited of $flop_total scan flops lie on chains" }
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 2} { lappend chain_faults "chain lengths differ by $spread" }
result scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : "$chains chains of [join $lengths /] flops, $lockup_total lockup latches"}]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
