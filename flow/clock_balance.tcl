# ------------------------------------------------------------------
# clock_balance.tcl : clock leaves across macros, gated branch balance
# ------------------------------------------------------------------

# The tree builder balances the branches behind clock gates against the
# free ones only coarsely. On route-4's tree the transposer's round and
# stage-one registers arrived 0.6 ns before the register mean.

proc clock_input_term {inst} {
    foreach name {A CLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { return $term }
    }
    return NULL
}

proc clock_gate_above {inst} {
    for {set level 0} {$level < 30} {incr level} {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return $inst }
        set input [clock_input_term $inst]
        if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return NULL }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return NULL
}

# Register clock arrivals at the slow corner, the mean of all and those
# behind each clock gate
proc gated_arrivals {} {
    set latencies [::clock_arrival::latencies]
    set all {}
    set gated {}
    set above {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners slow]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master] || [string match sg13g2_dll* $master]} continue
        set arrival [expr {[dict get $corners slow] * 1e9}]
        lappend all $arrival
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set leaf [[$net getFirstOutput] getInst]
        if {![dict exists $above $leaf]} { dict set above $leaf [clock_gate_above $leaf] }
        set gate [dict get $above $leaf]
        if {$gate ne "NULL"} { dict lappend gated $gate $arrival }
    }
    return [list [mean_of $all] $gated]
}

# A gated branch that is early of the register mean by more than the
# tolerance gets buffers in front of its gate, about 0.09 ns each, three at
# most a round. Late branches are left, since moving a gate up the tree
# loaded the upper nets and moved the mean (Cockle-DDE Flow Runs, Clock
# Balance).
proc balance_gates {rounds tolerance buffer_cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [gated_arrivals] mean gated
        set delayed 0
        dict for {gate values} $gated {
            set deviation [expr {[mean_of $values] - $mean}]
            if {$deviation < -$tolerance} {
                set location [$gate getLocation]
                set count [expr {min(3, max(1, int(round(-$deviation / 0.09))))}]
                for {set index 0} {$index < $count} {incr index} {
                    set input [clock_input_term $gate]
                    insert_buffer -buffer_cell $buffer_cell -load_pins [list [$gate getName]/[[$input getMTerm] getName]] \
                        -buffer_name clock_balance \
                        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) + 4}]]
                }
                incr delayed
            }
        }
        estimate_parasitics -placement
        puts [format "Gate balance round %d: mean %.3f, %d gated branches, %d delayed" $round $mean [dict size $gated] $delayed]
        if {!$delayed} break
    }
}

# The tree builder clusters sinks without regard to the SRAMs, and on
# route-4 13 leaf nets had registers on both sides of a macro row, whose
# wire ran round the row (419 ps of clock slew at the typical corner).
# A register clock pin that lies across an SRAM from its net's driver is
# moved to a buffer of its own, placed at the centroid of those pins.
# Where every sink of a buffer lies across, the buffer itself moves to
# them: on route-5 (6d006b7) 21 leaf buffers of the aligner, transposer
# and frame writer stood below RAM2 and RAM3 with all their registers in
# the member channel above, up to 346 ps of clock slew at the typical
# corner on the wire round the macro.
proc macro_between {macros x0 y0 x1 y1} {
    foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        set low  [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        if {$low < $my0 && $high > $my1 && max($x0, $x1) > $mx0 && min($x0, $x1) < $mx1} { return $box }
    }
    return ""
}

proc split_across_macros {master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set split 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set near {}
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set load [list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] $x $y]
            set sink [expr {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]}]
            if {$sink && [macro_between $macros $dx $dy $x $y] ne ""} { lappend far $load } else { lappend near $load }
        }
        if {![llength $far]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) / $dbu}]
        set inst [$driver getInst]
        if {![llength $near] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            # Every sink lies across a macro: the buffer moves to its sinks,
            # so that the wire round the macro is its input, with one load
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr moved
            continue
        }
        insert_buffer -buffer_cell $master -net [$net getName] -load_pins [lmap load $far {lindex $load 0}] \
            -buffer_name clock_across -location [list $x $y]
        incr split
    }
    return [list $split $moved]
}
