# ------------------------------------------------------------------
# macro_diodes.tcl : protection diodes at the SRAMs' signal pins
# ------------------------------------------------------------------
#
# The SRAM views give each input pin its gate area and the Metal2 of its
# own wire, but not the metal and gates that the macro holds on higher
# layers, so check_antennas passes nets whose ratio in the GDS breaks the
# rule. A diode counts only from the layer that joins it to the gate: a
# driver or tie cell reached over Metal4 or Metal5 leaves the pin's lower
# metal unprotected. Every SRAM input therefore gets a diode of its own in
# the first row in front of the pin, which the router joins to the pin
# by a short wire, and every gate that an SRAM output drives gets one
# beside it, since the macro's driver can join its pin from above.
#
# add_macro_diodes adds only the diodes that are missing: a pin counts as
# protected when a diode on its net stands within the reach below. Each
# stage that edits the netlist after the diodes calls it again, on the
# nets whose pins its edits changed, before it legalizes and routes,
# since a buffer put in front of a pin or gate takes the pin onto a net
# of its own. Pins whose diode legalization took past the reach are not
# given another at each stage.

# A diode serves an SRAM input when it stands within the first reach of
# the first row in front of the pin, and a gate that an SRAM drives when
# it stands within the second reach of the gate's pin (um)
set macro_diode_pin_reach  30.0
set macro_diode_gate_reach 10.0

# The first rows outside the halo in front of an SRAM pin, in microns
proc pin_front {iterm {rows 2}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found px py
    set offset [expr {$::macro_halo * $dbu + $rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set y [expr {$py - [$box yMin] < [$box yMax] - $py ? [$box yMin] - $offset : [$box yMax] + $offset}]
    return [list [expr {$px / double($dbu)}] [expr {$y / double($dbu)}]]
}

# 1 when a diode on the net stands within reach (um, Manhattan, from the
# diode's centre) of the point x y (um)
proc diode_within {net x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::antenna_diode} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
    }
    return 0
}

proc new_macro_diode {net x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_diode]
    while {[$block findInst macro_diode_$::macro_diode_next] ne "NULL"} { incr ::macro_diode_next }
    set diode [odb::dbInst_create $block $master macro_diode_$::macro_diode_next]
    incr ::macro_diode_next
    $diode setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

set ::macro_diode_next 0

# Names of the nets whose pins differ from the dictionary that net_pins
# (defined by the calling stage) gave before the edits
proc changed_nets {before} {
    set changed [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set changed $name 1 }
    }
    return $changed
}

# Adds the missing diodes, unplaced on the rows; the caller legalizes
# them and runs global_connect. With a dictionary of net names, only
# SRAM pins on those nets are looked at. Returns the number added.
proc add_macro_diodes {{only *}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set every [expr {$only eq "*"}]
    set at_inputs 0
    set at_gates  0
    set inputs    0
    set gates     0
    foreach macro [sram_instances] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {!$every && ![dict exists $only [$net getName]]} continue
            if {[$iterm isInputSignal]} {
                incr inputs
                lassign [pin_front $iterm 0.5] x y
                if {[diode_within $net $x $y $::macro_diode_pin_reach]} continue
                new_macro_diode $net $x $y
                incr at_inputs
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::antenna_diode} continue
                    incr gates
                    lassign [$load getAvgXY] found px py
                    set x [expr {$px / double($dbu)}]
                    set y [expr {$py / double($dbu)}]
                    if {[diode_within $net $x $y $::macro_diode_gate_reach]} continue
                    new_macro_diode $net $x $y
                    incr at_gates
                }
            }
        }
    }
    puts "Macro diodes added: $at_inputs for $inputs SRAM inputs, $at_gates for $gates gates driven by SRAM outputs[expr {$every ? "" : ", on [dict size $only] changed nets"}]"
    return [expr {$at_inputs + $at_gates}]
}

# Pins that still lack a diode within reach, listed after legalization
proc report_macro_diodes {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set missing {}
    set protected 0
    foreach macro [sram_instances] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lassign [pin_front $iterm 0.5] x y
                if {[diode_within $net $x $y $::macro_diode_pin_reach]} { incr protected } else {
                    lappend missing [$macro getName]/[[$iterm getMTerm] getName]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::antenna_diode} continue
                    lassign [$load getAvgXY] found px py
                    if {[diode_within $net [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $::macro_diode_gate_reach]} {
                        incr protected
                    } else {
                        lappend missing [$inst getName]/[[$load getMTerm] getName]
                    }
                }
            }
        }
    }
    puts "Macro pins and gates with a diode within reach: $protected; without: [llength $missing]"
    foreach pin [lrange $missing 0 19] { puts "  no diode within reach: $pin" }
    return [llength $missing]
}
