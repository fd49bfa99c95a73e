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
# most a round. A late one has its gate fed from one buffer further up,
# where that net has room under the fanout limit. With most registers
# behind gates, late gated branches set the mean, and leaf balance then
# delayed every free leaf after them (trial gate-1: 5,266 tree cells).
proc balance_gates {rounds tolerance buffer_cell fanout_limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set kept  [dict create]
    for {set round 1} {$round <= 2 * $rounds} {incr round} {
        lassign [gated_arrivals] mean gated

        # Late branches first. A reconnection leaves the estimate stale, and
        # insert_buffer then stops (EST-0104), so delays wait for a round
        # that raises nothing.
        set raised 0
        set moves {}
        dict for {gate values} $gated {
            if {[mean_of $values] - $mean <= $tolerance} continue
            if {[dict exists $kept $gate]} continue
            set input [clock_input_term $gate]
            set feed [$input getNet]
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set up [[[$driver getInst] findITerm A] getNet]
            if {$up eq "NULL" || [$up getFirstOutput] eq "NULL"} continue
            set loads [llength [lmap iterm [$up getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$loads + 1 > $fanout_limit} continue
            # A buffer that drives only the gate stays
            set siblings [llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$siblings < 2} continue
            $input disconnect
            $input connect $up
            lappend moves $gate $input $feed
            incr raised
        }

        # A gate fed from far up the tree loads a net that serves many
        # registers. On route-32's first tree five such raises moved the
        # register mean from 2.26 to 2.89 ns, so a round that moves the mean
        # by more than half the tolerance is taken back.
        if {$raised} {
            estimate_parasitics -placement
            set after [lindex [gated_arrivals] 0]
            if {$after - $mean > $tolerance / 2} {
                foreach {gate input feed} $moves {
                    $input disconnect
                    $input connect $feed
                    dict set kept $gate 1
                }
                estimate_parasitics -placement
                puts [format "Gate balance round %d: mean %.3f, %d raised would move it to %.3f, taken back: %s" \
                    $round $mean $raised $after [join [lmap {gate input feed} $moves {$gate getName}] ", "]]
            } else {
                puts [format "Gate balance round %d: mean %.3f, %d gated branches, %d raised" $round $mean [dict size $gated] $raised]
            }
            continue
        }

        set delayed 0
        dict for {gate values} $gated {
            set deviation [expr {[mean_of $values] - $mean}]
            if {$deviation >= -$tolerance} continue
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

# ------------------------------------------------------------------
# Branch straightening
# ------------------------------------------------------------------

# The tree builder stacks the upper buffers of a subtree near its centre
# and leaves the last wire to the leaves long. On route-11's tree the two
# buffers that fed the scheduler's north-east leaves stood 600 to 670 um
# from them, and those leaves came 0.2 to 0.3 ns after the register mean.
# A buffer that drives only buffers, and stands far from them or off the
# way from its driver to them, moves to the midpoint of that way, so that
# the wire is split evenly between the two stages. Deeper buffers move
# first, since their position is the one that their driver aims at. A
# buffer whose straight way crosses a macro stays where it is.
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc inside_keepout {keepouts point} {
    lassign $point x y
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc clock_buffer_depth {inst} {
    set depth 0
    while {$depth < 40} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        set inst [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        incr depth
    }
    return $depth
}

proc straighten_branches {reach_limit detour_limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach_limit  [expr {$reach_limit * $dbu}]
    set detour_limit [expr {$detour_limit * $dbu}]

    set upper {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {![llength $loads]} continue
        if {[llength [lmap load $loads {expr {[string match sg13g2_buf_* [[$load getMaster] getName]] ? [continue] : 1}}]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend upper [list $inst [clock_buffer_depth $inst] $loads [$driver getInst]]
    }

    set keepouts {}
    set macros {}
    set halo [expr {round($::macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set moved 0
    foreach entry [lsort -integer -decreasing -index 1 $upper] {
        lassign $entry inst depth loads driver
        set here   [inst_point $inst]
        set source [inst_point $driver]
        set points [lmap load $loads {inst_point $load}]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        set reach  [manhattan $here $centre]
        set detour [expr {[manhattan $source $here] + $reach - [manhattan $source $centre]}]
        if {$reach <= $reach_limit && $detour <= $detour_limit} continue
        if {[macro_between $macros {*}$source {*}$centre] ne ""} continue
        set target ""
        foreach share {0.5 0.4 0.6 0.3 0.7} {
            set point [list [expr {[lindex $source 0] + $share * ([lindex $centre 0] - [lindex $source 0])}] \
                            [expr {[lindex $source 1] + $share * ([lindex $centre 1] - [lindex $source 1])}]]
            if {![inside_keepout $keepouts $point]} { set target $point; break }
        }
        if {$target eq ""} continue
        $inst setLocation [expr {round([lindex $target 0] - [[$inst getMaster] getWidth] / 2.0)}] [expr {round([lindex $target 1])}]
        puts [format "Clock buffer %-44s depth %2d, reach %4.0f um, detour %4.0f um, moved %4.0f um" [$inst getName] $depth \
            [expr {$reach / $dbu}] [expr {$detour / $dbu}] [expr {[manhattan $here [inst_point $inst]] / $dbu}]]
        incr moved
    }
    return $moved
}

# ------------------------------------------------------------------
# Branches across macros
# ------------------------------------------------------------------

# The tree builder groups buffers on both sides of a macro under one
# subtree. On route-16's tree four buffers stood in the payload channel
# below payload bank 0 and drove leaf buffers above it, while their
# driver's driver stood above it too, so that those clock wires ran twice
# round the 785 um bank. The placement estimate sees no detour: the leaf
# balance left those 11 leaves on the register mean, and on the
# extraction their registers came 0.27 to 0.32 ns after it (capture and
# per-flow state registers of the skew schedule).
# The buffer loads of a clock buffer that lie across a macro from it are
# handed, deepest drivers first, to the nearest buffer up its line, a few
# levels at most and never past a clock gate, that stands on their side:
# a single load directly, more through a new buffer at their centre. A
# buffer left with no load is removed. The loads come out one or more
# levels shallower, and the leaf balance that follows delays them to the
# register mean. A trial that also let buffers of other lines take the
# loads handed some of them to buffers 1.4 to 2.1 mm away.

# Without the tree builder's obstruction mode its buffers stand on both
# sides of the macro rows, and on the first such tree four level-7 buffers
# in the member channel above RAM2 were fed from below it, round through
# the gap to RAM3, while the same buffers drove hunt-state leaves below
# RAM2. The placement estimate takes those wires straight across the macro,
# so the leaf balance saw no detour and the leaves read 0.1 to 0.3 ns late
# at global route. Loads across a macro from their driver are therefore
# moved, shallowest drivers first, to a new buffer beside the driver on its
# own input net, placed at the last turn of the path that enters their
# side of the row (branch_path, clear of every macro). They keep their
# depth, and each wire of the tree then has a straight or L-shaped way
# clear of the macros, which is what the placement estimate assumes. A
# first trial put the buffer halfway along the last run, and its input
# wire, estimated straight across payload bank 1, read 0.09 ns slower at
# global route.
# Where the driver's input net is full, the new buffer hangs below the
# driver instead, one level deeper. Where the loads across are all clock
# buffers, those buffers move to the way in themselves and keep their
# depth. The gear line gates' line fields above payload bank 0, entered
# through the gap to bank 1 below a gated root that drove eight loads,
# came one level deeper behind such a buffer and read +0.12 to +0.16 ns
# at global route after the leaf balance, and up to +0.24 ns on
# route-29's routed extraction. Fed from the gate's own output instead,
# they read +0.7 ns, since the gate then drove the wire round the bank.
proc enter_round_macros {fanout_limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        lappend drivers [list $inst [clock_buffer_depth $inst]]
    }

    set entered 0
    set deeper 0
    set moved 0
    foreach entry [lsort -integer -increasing -index 1 $drivers] {
        set inst [lindex $entry 0]
        set net  [[$inst findITerm X] getNet]
        lassign [inst_point $inst] x y
        set sides [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [inst_point [$iterm getInst]] lx ly
            set box [macro_between $macros $x $y $lx $ly]
            if {$box eq ""} continue
            dict lappend sides [list $box [expr {$ly > [lindex $box 3]}]] $iterm
        }
        if {![dict size $sides]} continue

        dict for {side far} $sides {
            set points [lmap iterm $far {inst_point [$iterm getInst]}]
            set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                             [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
            set feed [[$inst findITerm A] getNet]
            set source [list $x $y]
            set full 1
            if {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
                set loads [llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
                if {$loads + 1 <= $fanout_limit} {
                    set source [inst_point [[$feed getFirstOutput] getInst]]
                    set full 0
                }
            }
            if {$full} { set feed $net }
            if {[catch {branch_path $source $centre} path]} {
                puts "Clock loads across a macro from [$inst getName]: $path"
                continue
            }
            lassign [lindex $path end-1] way_x way_y

            # Buffers across a full line move to the way in
            set buffers [lmap iterm $far {expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
            if {$full && [llength $buffers] == [llength $far]} {
                foreach load $buffers {
                    $load setLocation [expr {round($way_x - [[$load getMaster] getWidth] / 2.0)}] [expr {round($way_y)}]
                    $load setPlacementStatus PLACED
                }
                incr moved [llength $far]
                puts [format "Clock buffers across a macro from %-40s %2d moved to the way in at (%.0f, %.0f)" [$inst getName] \
                    [llength $far] [expr {$way_x / double($dbu)}] [expr {$way_y / double($dbu)}]]
                continue
            }
            if {$full} { incr deeper [llength $far] }
            set way_x [expr {$way_x / double($dbu)}]
            set way_y [expr {$way_y / double($dbu)}]
            set names [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
            set buffer [insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -load_pins $names \
                -buffer_name clock_way_in -location [list $way_x $way_y]]
            if {$feed ne $net} {
                set input [[$block findInst [get_full_name $buffer]] findITerm A]
                $input disconnect
                $input connect $feed
            }
            incr entered [llength $far]
            puts [format "Clock loads across a macro from %-40s %2d to a buffer at (%.0f, %.0f)%s" [$inst getName] [llength $far] \
                $way_x $way_y [expr {$feed eq $net ? ", one level deeper" : ""}]]
        }

        if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    return [list $entered $deeper $moved]
}

# A way in adds the detour to its registers' arrival, and the leaf balance
# only delays. On the second trial the payload channel's leaves under
# payload bank 1, entered through the gap to bank 0 from a level-5 buffer
# above the bank, read 0.24 ns after the register mean on the estimate.
# A buffer at a way in whose registers arrive more than the limit after
# the mean is fed from one level further up, where that net has room.
proc downstream_arrivals {inst arrivals} {
    set found {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {\\ ""} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
            if {[dict exists $arrivals $name]} {
                lappend found [dict get $arrivals $name]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc raise_late_entries {rounds late fanout_limit} {
    set block [ord::get_db_block]
    set raised 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals [dict create]
        dict for {name arrival} [slow_arrivals core_clk] { dict set arrivals [string map {\\ ""} $name] $arrival }
        set mean [mean_of [dict values $arrivals]]
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clock_way_in* [$inst getName]]} continue
            set values [downstream_arrivals $inst $arrivals]
            if {![llength $values]} continue
            set deviation [expr {[mean_of $values] - $mean}]
            if {$deviation <= $late} continue
            set feed [[$inst findITerm A] getNet]
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set up [[[$driver getInst] findITerm A] getNet]
            if {$up eq "NULL" || [$up getFirstOutput] eq "NULL"} continue
            set loads [llength [lmap iterm [$up getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$loads + 1 > $fanout_limit} {
                puts [format "Way in %-24s %+.3f ns, %s drives %d already" [$inst getName] $deviation [[[$up getFirstOutput] getInst] getName] $loads]
                continue
            }
            set input [$inst findITerm A]
            $input disconnect
            $input connect $up
            puts [format "Way in %-24s %+.3f ns over %3d registers, fed from %s" [$inst getName] $deviation [llength $values] \
                [[[$up getFirstOutput] getInst] getName]]
            incr changed
        }
        estimate_parasitics -placement
        incr raised $changed
        if {!$changed} break
    }
    return $raised
}

# The buffer that drives a clock buffer, NULL at a gate, a mux or a port
proc tree_driver {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return NULL }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return NULL }
    return $inst
}

proc uncross_branches {levels fanout_limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set macros {}
    set keepouts {}
    set halo [expr {round($::macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        lappend drivers [list $inst [clock_buffer_depth $inst]]
    }
    set removed_insts [dict create]

    set handed 0
    set inserted 0
    set removed 0
    foreach entry [lsort -integer -decreasing -index 1 $drivers] {
        set inst [lindex $entry 0]
        if {[dict exists $removed_insts $inst]} continue
        set net  [[$inst findITerm X] getNet]
        lassign [inst_point $inst] x y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
            lassign [inst_point $load] lx ly
            if {[macro_between $macros $x $y $lx $ly] ne ""} { lappend far $iterm }
        }
        if {![llength $far]} continue
        set points [lmap iterm $far {inst_point [$iterm getInst]}]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        if {[llength $far] > 1 && [inside_keepout $keepouts $centre]} continue

        # The nearest buffer up the line that stands on the loads' side
        set best NULL
        set up $inst
        for {set level 1} {$level <= $levels} {incr level} {
            set up [tree_driver $up]
            if {$up eq "NULL"} break
            lassign [inst_point $up] ax ay
            if {[llength [lmap point [list $centre {*}$points] {expr {[macro_between $macros $ax $ay {*}$point] eq "" ? [continue] : 1}}]]} continue
            set best $up
            break
        }
        if {$best eq "NULL"} {
            puts [format "Clock loads across a macro from %-40s %2d, no buffer up the line on their side" [$inst getName] [llength $far]]
            continue
        }
        set loads [llength [lmap iterm [[[$best findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads + 1 > $fanout_limit} {
            puts [format "Clock loads across a macro from %-40s %2d, %s drives %d already" [$inst getName] [llength $far] [$best getName] $loads]
            continue
        }
        set target [[$best findITerm X] getNet]

        set names [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        if {[llength $far] == 1} {
            set iterm [lindex $far 0]
            $iterm disconnect
            $iterm connect $target
        } else {
            set buffer [insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] -load_pins $names \
                -buffer_name clock_uncross -location [list [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]]]
            set input [[$block findInst [get_full_name $buffer]] findITerm A]
            $input disconnect
            $input connect $target
            incr inserted
        }
        incr handed [llength $far]
        puts [format "Clock loads across a macro from %-40s %2d to %-40s %d levels up, %4.0f um" [$inst getName] [llength $far] \
            [$best getName] $level [expr {[manhattan [inst_point $best] $centre] / $dbu}]]

        set left [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {!$left} {
            dict set removed_insts $inst 1
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return [list $handed $inserted $removed]
}

# ------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------

# The loop register groups must arrive within 100 ps of the register
# mean, and the tree builder leaves its leaves up to 0.2 ns early of it,
# most of all registers that hang on an upper net of the tree. The
# registers of one clock net arrive within a few picoseconds of each
# other, so a net whose registers are early is slowed by one step a
# round, and each round raises the mean, so the rounds go on until no net
# is early. A delay cell in front of eight registers overshot by up to
# 0.06 ns on route-11's tree.
#
# A leaf buffer that drives nothing else is first sized down one cell a
# round, which saves power where a delay cell would add it. Once it is
# at the smallest cell that its input wire allows, or a smaller one broke
# the slew limit or overshot, a delay cell goes in front of it. Only a
# leaf of sg13g2_buf_4 or less, within reach of its driver, takes the
# small near cell there. On trial gate-3 a sg13g2_buf_2 in front of a
# sg13g2_buf_16 leaf took 0.154 ns on average on the estimate and left
# the scheduler's flow words +0.111 ns late at global route. A net with
# other loads gets its delay cell in front of the registers.
proc leaf_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins [lindex $pin 0]] slew_max}]
}

proc balance_leaves {rounds tolerance buffer_cell leaf_cells reach max_slew} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set near_cell [lindex $leaf_cells 0]
    set resized [dict create]
    set held    [dict create]
    # A last round only checks the leaves that the round before sized down
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set arrivals [slow_arrivals core_clk]
        set mean [mean_of [dict values $arrivals]]
        set by_net [dict create]
        dict for {name arrival} $arrivals {
            set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} continue
            dict lappend by_net [[$iterm getNet] getName] [list $name $arrival]
        }

        # Last round's smaller leaves that broke the slew limit or overshot
        set restored {}
        dict for {net_name previous} $resized {
            set pins [dict get $by_net $net_name]
            set deviation [expr {[mean_of [lmap pin $pins {lindex $pin 1}]] - $mean}]
            if {$deviation <= $tolerance && [leaf_slew $pins] <= $max_slew} continue
            lappend restored [list [[[$block findNet $net_name] getFirstOutput] getInst] $previous]
            dict set held $net_name 1
        }
        set resized [dict create]

        set delays {}
        set smaller {}
        dict for {net_name pins} $by_net {
            if {$round > $rounds} break
            set deviation [expr {[mean_of [lmap pin $pins {lindex $pin 1}]] - $mean}]
            if {$deviation >= -$tolerance} continue
            set net    [$block findNet $net_name]
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            set loads  [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {![string match sg13g2_buf_* $master] || $loads != [llength $pins]} {
                set load_pins [lmap pin $pins {lindex $pin 0}]
                set point [inst_point [[sta::sta_to_db_pin [sta::find_pin [lindex $load_pins 0]]] getInst]]
                lappend delays [list $net_name $load_pins $buffer_cell $point]
                continue
            }
            set input [[[$driver findITerm A] getNet] getName]
            if {[lsearch -index 0 $restored $driver] >= 0} {
                lappend delays [list $input [list [$driver getName]/A] $buffer_cell [inst_point $driver]]
                continue
            }
            set near 0
            set feed [[[$driver findITerm A] getNet] getFirstOutput]
            if {$feed ne "NULL"} {
                set distance [expr {[manhattan [inst_point $driver] [inst_point [$feed getInst]]] / double($dbu)}]
                set near [expr {$distance <= $reach}]
            }
            set index    [lsearch -exact $leaf_cells $master]
            set smallest [expr {$near ? 0 : 1}]
            if {$index > $smallest && ![dict exists $held $net_name]} {
                lappend smaller [list $driver [lindex $leaf_cells [expr {$index - 1}]]]
                dict set resized $net_name $master
                continue
            }
            set cell [expr {$near && $index >= 0 && $index <= 1 ? $near_cell : $buffer_cell}]
            lappend delays [list $input [list [$driver getName]/A] $cell [inst_point $driver]]
        }

        # Delay cells first, since a resize leaves the estimate stale
        foreach entry $delays {
            lassign $entry net_name load_pins cell point
            insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pins -buffer_name leaf_balance \
                -location [list [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu + 4}]]
        }
        foreach entry [concat $restored $smaller] {
            lassign $entry inst cell
            replace_cell [sta::find_instance [$inst getName]] $cell
        }
        estimate_parasitics -placement
        puts [format "Leaf balance round %d: mean %.3f, %d register nets, %d delayed, %d sized down, %d sized back" \
            $round $mean [dict size $by_net] [llength $delays] [llength $smaller] [llength $restored]]
        if {![llength $delays] && ![llength $smaller] && ![llength $restored]} break
    }
}

# ------------------------------------------------------------------
# Leaf and upper sizes
# ------------------------------------------------------------------

# The tree builder's leaves and upper buffers are sg13g2_buf_16 cells,
# which drew 19.0 and 11.3 mW of release 1.1's 66.4 mW on the workload.
# Once the gated branches are balanced, each buffer that drives only
# register clock pins takes the smallest leaf cell that brings its
# registers no later than the tolerance after the late register mean
# (moved by a shift, if one is given). The buffers that drive only leaf
# buffers are then sized the same way, against the latest leaf below
# each. A cell is taken only while the slew at its loads and at the
# registers below stays within max_slew at the slow corner. The levels
# above keep the builder's cells: sized one level at a time from the
# deepest, they left registers up to 0.4 ns after the mean on route-24's
# placement. The roots, the trunk, the ways in across the macro rows and
# the SRAM branches keep their cells. A way in sized to sg13g2_buf_8 on
# route-25 left its two sg13g2_buf_4 leaves of capture registers +0.145
# and +0.121 ns late on the extraction, where the estimate had them on
# the mean.
#
# replace_cell drops the estimated wires of both nets at the cell, so
# each step sizes a whole group, estimates every wire again and then
# reads the arrivals: every driver still too late goes on to the next
# larger cell.

# A net's first register clock pin, and its late arrival at the slow corner
proc leaf_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        foreach pin [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]]] {
            if {[get_property $pin lib_pin_name] eq $name} { return $pin }
        }
    }
    error "no load on [$net getName]"
}

proc leaf_arrival {net} { get_property [leaf_pin $net] arrival_max_rise }

# drivers: {instance {leaf nets}} pairs; returns the count of each cell
proc size_group {drivers cells target max_slew} {
    set pending $drivers
    set counts [dict create]
    if {![llength $drivers]} { return $counts }
    foreach cell $cells {
        foreach entry $pending {
            set inst [sta::find_instance [[lindex $entry 0] getName]]
            if {[get_property $inst ref_name] ne $cell} { replace_cell $inst $cell }
        }
        estimate_parasitics -placement
        if {$cell eq [lindex $cells end]} {
            dict incr counts $cell [llength $pending]
            break
        }
        set later {}
        foreach entry $pending {
            lassign $entry driver nets
            set output [get_pins -of_objects [sta::find_instance [$driver getName]] -filter "direction == output"]
            set latest [tcl::mathfunc::max {*}[lmap net $nets {leaf_arrival $net}]]
            set slew [tcl::mathfunc::max [get_property $output slew_max] {*}[lmap net $nets {get_property [leaf_pin $net] slew_max}]]
            if {$slew > $max_slew || $latest > $target} {
                lappend later $entry
            } else {
                dict incr counts $cell
            }
        }
        set pending $later
        if {![llength $pending]} break
    }
    return $counts
}

proc format_counts {counts cells} {
    join [lmap cell $cells {expr {[dict exists $counts $cell] ? "[dict get $counts $cell] $cell" : [continue]}}] ", "
}

proc late_mean {registers} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    dict for {net_name weight} $registers {
        set sum [expr {$sum + $weight * [leaf_arrival [$block findNet $net_name]]}]
        incr count $weight
    }
    return [expr {$sum / $count}]
}

proc size_tree {leaf_cells leaf_shift upper_cells upper_shift tolerance max_slew} {
    set block [ord::get_db_block]

    # Register nets and their weights
    set registers [dict create]
    dict for {name arrival} [slow_arrivals core_clk] {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} continue
        dict incr registers [[$iterm getNet] getName]
    }

    # Leaves. The smallest cell's gate is kept off long input wires, where
    # a sg13g2_buf_2 read an antenna ratio of 314 for 200 on route-14.
    set dbu [$block getDbUnitsPerMicron]
    set near {}
    set far  {}
    dict for {net_name weight} $registers {
        set net    [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        if {[lsearch -exact $leaf_cells [[$driver getMaster] getName]] < 0} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads != $weight} continue
        set input [[$driver findITerm A] getNet]
        set reach 0
        if {[$input getFirstOutput] ne "NULL"} {
            lassign [inst_point $driver] x y
            lassign [inst_point [[$input getFirstOutput] getInst]] from_x from_y
            set reach [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
        }
        if {$reach > $::leaf_antenna_reach} {
            lappend far [list $driver [list $net]]
        } else {
            lappend near [list $driver [list $net]]
        }
    }
    set target [expr {[late_mean $registers] + $leaf_shift + $tolerance}]
    set counts [size_group $near $leaf_cells $target $max_slew]
    dict for {cell count} [size_group $far [lrange $leaf_cells 1 end] $target $max_slew] { dict incr counts $cell $count }
    puts [format "Leaf sizes: late target %.3f ns, %s; %d leaves beyond %.0f um of their driver" $target \
        [format_counts $counts $leaf_cells] [llength $far] $::leaf_antenna_reach]

    # Buffers above the leaves: every load is a leaf buffer
    set leaf_drivers [lmap entry [concat $near $far] {[lindex $entry 0] getName}]
    set uppers {}
    foreach entry [concat $near $far] {
        set input [[[lindex $entry 0] findITerm A] getNet]
        if {[$input getFirstOutput] eq "NULL"} continue
        set upper [[$input getFirstOutput] getInst]
        if {![regexp {^(clkbuf_[0-9]|delaybuf_)} [$upper getName]]} continue
        if {[lsearch -exact $upper_cells [[$upper getMaster] getName]] < 0} continue
        if {[lsearch -exact [lmap item $uppers {[lindex $item 0] getName}] [$upper getName]] >= 0} continue
        set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
        if {[llength [lmap load $loads {expr {$load in $leaf_drivers ? [continue] : 1}}]]} continue
        set nets {}
        foreach load $loads { lappend nets [[[$block findInst $load] findITerm X] getNet] }
        lappend uppers [list $upper $nets]
    }
    set target [expr {[late_mean $registers] + $upper_shift + $tolerance}]
    set total [size_group $uppers $upper_cells $target $max_slew]
    puts [format "Upper sizes: late target %.3f ns, %s" $target [format_counts $total $upper_cells]]
}
