# ------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir clock_arrivals.tcl]
source [file join $flow_dir clock_config.tcl]
source [file join $flow_dir buffer_chains.tcl]
source [file join $flow_dir extraction.tcl]
source [file join $flow_dir macro_diodes.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Each mode is repaired in a session of its own, since both SDCs set
# port delays against reference pins, which one session cannot hold twice.
# The func session edits and routes globally, and the shift session
# edits, routes globally and then routes in detail. The extraction before
# them runs in a session of its own: the extractor rewrites the wires that
# it reads, drops the router's patch metal and leaves paths that the
# detailed router then rejects as kept wires (DRT-1010, non-orthogonal
# wire, at an off-track payload-bank pin on the first trial of route-17).
# For the same reason a last session, on the database that the shift
# session wrote, mends the slew and capacitance faults that its
# extraction still shows and then repairs hold (section Repair).
set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {extract func shift last}} { error "ECO_MODE must be extract, func, shift or last, not $eco_mode" }

# Changed nets are timed on placement estimates until the final
# extraction. On route-6 the func session ended at +0.054 ns and the
# extraction after the detailed route read -0.346 ns on the same paths,
# so setup is repaired to that 0.40 ns spread.
set eco_setup_margin 0.40
set eco_hold_margin  0.03
set eco_slew_margin  10
set eco_cap_margin   10
set eco_long_net_buffer sg13g2_buf_8
set eco_sram_input_buffer sg13g2_buf_4
set eco_sram_output_buffer sg13g2_buf_4
set eco_sram_input_reach  100.0
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set eco_electrical_margin 0.10
set eco_last_margin       0.03
# A register leaf more than this late of the register mean on the
# extraction is moved onto the input net of a leaf that is within the
# settled figure of it, at most the reach away (ns, ns, um)
set eco_leaf_late    0.08
set eco_leaf_settled 0.04
set eco_leaf_reach   250.0
set tune_faster_cells {sg13g2_buf_4 sg13g2_buf_8}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

proc extract_corners {name} {
    extract_kit_corners $::out_dir/$name
    file delete $::out_dir/$name.spef
    read_corners_spef $name
}

proc read_corners_spef {name} {
    foreach {corner scale} $::extraction_cap_scale { read_spef -corner $corner $::out_dir/$name.$corner.spef }
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc report_state {title} {
    report_slacks "$::eco_mode, $title"
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
    puts [format "%-28s slew violations %5d  capacitance violations %5d  slow hold WNS %8.3f" \
        "$::eco_mode, $title" $slew $cap $hold]
}

# Every SRAM clock pin, grouped by the net that drives it
proc sram_clock_groups {} {
    set groups [dict create]
    foreach inst [sram_instances] {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict lappend groups [[$iterm getNet] getName] [$inst getName]/$name
        }
    }
    return $groups
}

proc group_arrival {pins} {
    return [mean_of [lmap pin $pins {pin_slow_arrival [get_pins $pin]}]]
}

proc report_sram_arrivals {title} {
    set mean [mean_of [dict values [slow_arrivals core_clk]]]
    set target [expr {$mean - $::sram_clock_advance}]
    puts "SRAM clock arrivals at the slow corner, $title"
    puts [format "  %-28s %6s %8s %8s %8s" branch pins target arrival offset]
    dict for {net pins} [sram_clock_groups] {
        set arrival [group_arrival $pins]
        puts [format "  %-28s %6d %8.3f %8.3f %+8.3f" $net [llength $pins] $target $arrival [expr {$arrival - $target}]]
    }
    puts [format "  core_clk register mean %.3f ns" $mean]
}

proc drc_count {file} {
    if {![file readable $file]} { error "no router report $file" }
    return [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $file]]]
}

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------

# A net is routed again once any of its pins belongs to a new, resized
# or moved cell
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc cell_masters {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set found [$inst getName] [[$inst getMaster] getName] }
    return $found
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Cells that the edits left as they were are locked while the new,
# resized and moved ones are legalized, so that only those move
set eco_moved_cells [dict create]
proc legalize_changed {masters} {
    set locked {}
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
            [dict exists $::eco_moved_cells $name]} {
            lappend free [list $inst {*}[$inst getLocation]]
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set moves {}
    foreach entry $free {
        lassign $entry inst x y
        lassign [$inst getLocation] new_x new_y
        lappend moves [list [$inst getName] [[$inst getMaster] getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
    }
    puts "Legalized [llength $free] new and resized cells with [llength $locked] cells locked, largest moves (um):"
    foreach move [lrange [lsort -real -decreasing -index 2 $moves] 0 4] { puts [format "  %-60s %-20s %8.1f" {*}$move] }
}

proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        destroy_wire [$block findNet $name]
        incr changed
    }
    puts "Nets to route again: $changed"
}

# The incremental global route rips up unchanged nets where the changed
# ones meet congestion, and destroys their wires: 40 buffers in the
# payload channel of route-17's routed database took the wires of 253
# further nets, and route-17's ECO routed 1,698 nets where 490 had
# changed, 35 clock nets among them. A copy of every kept wire is
# therefore made before that route and given to each net that lost its
# wire in it, so that only the changed nets are routed again in detail.
# Holding the wires apart from their nets instead took 1 s in a trial
# with 40 buffers, but in both first ECOs of route-19 the route then ran
# on (30 minutes and GRT-0232 in the first), where the same edits with
# the wires left on their nets passed in seconds.
proc end_incremental_keeping_wires {args} {
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend copies $net $copy
    }
    global_route -end_incremental {*}$args
    set given 0
    foreach {net copy} $copies {
        if {[$net getWire] eq "NULL"} {
            $copy attach $net
            incr given
        } else {
            odb::dbWire_destroy $copy
        }
    }
    puts "Wires copied before the incremental global route: [expr {[llength $copies] / 2}], given back after it: $given"
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

if {$eco_mode eq "extract"} {
    open_checkpoint 11_detail_route
    extract_corners 12_eco_before
    exit
}
if {$eco_mode eq "func"} {
    open_checkpoint 11_detail_route
} elseif {$eco_mode eq "shift"} {
    open_checkpoint 12_eco_func
} else {
    open_checkpoint 12_eco
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [expr {$eco_mode eq "last" ? "func" : $eco_mode}]

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_route_resources
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

# Buffers that repair_design adds here are sized on placement estimates.
# On route-14 four of them were sg13g2_buf_1 on wires that run round a
# payload bank and read 306 to 390 fF at sign-off for 300 fF.
set_dont_use [get_lib_cells */sg13g2_buf_1]

foreach cell [get_lib_cells *] {
    if {[$cell is_buffer]} { dict set buffer_masters [$cell name] 1 }
}

# Both sessions read the extraction of the routed design, so that nets
# changed by the func session are timed on their old wires until the
# final extraction.
set start [clock seconds]
read_corners_spef [expr {$eco_mode eq "last" ? "12_eco" : "12_eco_before"}]
report_state "extracted, before"
if {$eco_mode eq "func"} { report_sram_arrivals "extracted, before" }

# The electrical faults are listed at both corners from the extraction
# read with its capacitance raised by the margin. The fast corner's slew
# limit at the SRAM pins is 0.38 ns against 0.60 ns at the slow corner,
# and a weak driver such as a tie cell can break it there alone: route-19
# signed off bank 2's A_BIST_DIN[2] at 0.424 ns fast and under the limit
# slow.
proc list_electrical_faults {name report margin} {
    set out_dir $::out_dir
    set first 1
    foreach {corner scale} $::extraction_cap_scale {
        set scale [expr {$scale * (1 + $margin)}]
        exec sed "s/^\\*C_UNIT \[0-9.\]* PF/*C_UNIT $scale PF/" $out_dir/$name.$corner.spef > $out_dir/${name}_margin.$corner.spef
        read_spef -corner $corner $out_dir/${name}_margin.$corner.spef
        if {$first} {
            report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
        } else {
            report_check_types -max_slew -max_capacitance -violators -corner $corner >> $report
        }
        set first 0
        read_spef -corner $corner $out_dir/$name.$corner.spef
        file delete $out_dir/${name}_margin.$corner.spef
    }
    return [regexp -all -line {VIOLATED} [exec cat $report]]
}

# Before any edit the margin is 10%. On route-14 five drivers that this
# extraction read under their 300 fF limit came to 301 to 306 fF at
# sign-off.
if {$eco_mode eq "func"} {
    set long_net_report $out_dir/reports/electrical_eco_func.rpt
    list_electrical_faults 12_eco_before $long_net_report $eco_electrical_margin
    report_state "extracted, before, read again"
}

# After the route the ECO's own wires have changed the coupling of nets
# that it kept: on route-21 bank 0's A_DOUT[18], whose pins the ECO left
# as they were, came to 68.6 fF for 64 fF at sign-off, where the
# extraction before the ECO had not listed it with the 10% margin. The
# extraction after the route is the sign-off's, so a small margin is
# enough.
if {$eco_mode eq "last"} {
    set long_net_report $out_dir/reports/electrical_eco_last.rpt
    set faults [list_electrical_faults 12_eco $long_net_report $eco_last_margin]
    puts "Slew and capacitance faults in the extraction after the route, read $eco_last_margin high: $faults"
    report_sram_arrivals "last, extracted, before"
    set branches_off [llength [lmap {net pins} [sram_clock_groups] {
        expr {abs([group_arrival $pins] - ([mean_of [dict values [slow_arrivals core_clk]]] - $sram_clock_advance)) > $tune_tolerance ? 1 : [continue]}
    }]]
    puts "SRAM branches more than $tune_tolerance ns off their target in the extraction after the route: $branches_off"
    set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    puts [format "Fast hold WNS in the extraction after the route: %.3f ns" $hold_slack]
    if {!$faults && !$branches_off && $hold_slack >= 0} { exit }
}

remove_fillers
set before_pins    [net_pins]
set before_masters [cell_masters]
global_route -start_incremental

# ------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------

# Each branch runs from the core_clk root through delay cells and
# repeaters to a driver at its SRAM clock pins. A late branch loses delay
# cells, the one next to the root last. An early branch gets fine delay
# cells ahead of its driver while each brings it nearer to its target.
# Repeaters are not upsized: on route-14 two sg13g2_buf_16 in the
# next-pointer branch loaded the long wires before them and took the
# branch from +0.121 to +0.183 ns on the extraction after the ECO, which
# the estimate had read as +0.026 ns.
proc branch_chain {net_name} {
    set block [ord::get_db_block]
    set chain {}
    set net [$block findNet $net_name]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![dict exists $::buffer_masters [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        lappend chain $inst
        set loads [lmap term [$upstream getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] > 1} break
        set net $upstream
    }
    return $chain
}

proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[pin_slow_arrival [get_pins $name/X]] - [pin_slow_arrival [get_pins $name/A]]}]
}

proc bypass_cell {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc tune_sram_branches {} {
    set block  [ord::get_db_block]
    set mean   [mean_of [dict values [slow_arrivals core_clk]]]
    set target [expr {$mean - $::sram_clock_advance}]
    dict for {net pins} [sram_clock_groups] {
        set offset [expr {[group_arrival $pins] - $target}]
        set chain  [branch_chain $net]
        set delays [lmap inst $chain {expr {[[$inst getMaster] getName] in [list $::tune_coarse_cell $::tune_fine_cell] ? $inst : [continue]}}]
        set removed 0
        set added   0

        # The delay cell next to the root is the last in the chain
        foreach inst $delays {
            if {$offset <= $::tune_tolerance} break
            set delay [cell_delay $inst]
            if {$offset - $delay < -$::tune_tolerance} continue
            bypass_cell $inst
            set offset [expr {$offset - $delay}]
            incr removed
        }
        set offset [expr {[group_arrival $pins] - $target}]

        # Where every delay cell left would overshoot, one coarse cell is
        # swapped for a fine one if that brings the branch nearer. On
        # route-19 the pointer branch stayed 0.091 ns late this way, and
        # the descriptor macro signed off at +0.102 ns.
        set swapped 0
        if {$offset > $::tune_tolerance} {
            foreach inst [branch_chain $net] {
                if {[[$inst getMaster] getName] ne $::tune_coarse_cell} continue
                set name [$inst getName]
                replace_cell [get_cells $name] $::tune_fine_cell
                set after [expr {[group_arrival $pins] - $target}]
                if {abs($after) < abs($offset)} {
                    set offset $after
                    incr swapped
                    break
                }
                replace_cell [get_cells $name] $::tune_coarse_cell
            }
        }

        # A branch still late gets a fine delay cell resized to a faster
        # buffer where that brings it nearer. The cell keeps its place and
        # its wires, so the extraction still holds for the branch. On
        # route-23 the payload branch kept one fine cell of 0.189 ns at
        # +0.106 ns, where removing it would have overshot.
        set resized 0
        if {$offset > $::tune_tolerance} {
            set best_offset $offset
            set best {}
            foreach inst [branch_chain $net] {
                if {[[$inst getMaster] getName] ne $::tune_fine_cell} continue
                set name [$inst getName]
                foreach master $::tune_faster_cells {
                    replace_cell [get_cells $name] $master
                    set after [expr {[group_arrival $pins] - $target}]
                    if {abs($after) < abs($best_offset)} { set best_offset $after; set best [list $name $master] }
                    replace_cell [get_cells $name] $::tune_fine_cell
                }
            }
            if {[llength $best]} {
                replace_cell [get_cells [lindex $best 0]] [lindex $best 1]
                set offset [expr {[group_arrival $pins] - $target}]
                incr resized
            }
        }

        while {$offset < -$::tune_tolerance && $added < 8} {
            set driver [lindex [branch_chain $net] 0]
            set location [$driver getLocation]
            set dbu [$block getDbUnitsPerMicron]
            set input [[$driver findITerm A] getNet]
            insert_buffer -buffer_cell $::tune_fine_cell -net [$input getName] \
                -load_pins [list [$driver getName]/A] -buffer_name sram_clock_eco_delay \
                -location [list [expr {[lindex $location 0] / double($dbu) - 6}] [expr {[lindex $location 1] / double($dbu)}]]
            set after [expr {[group_arrival $pins] - $target}]
            if {abs($after) >= abs($offset)} {
                bypass_cell [lindex [branch_chain $net] 1]
                break
            }
            set offset $after
            incr added
        }
        puts [format "Branch %-24s delay cells removed %d, swapped %d, resized %d, added %d, offset %+.3f ns (estimated)" \
            $net $removed $swapped $resized $added $offset]
    }
}


# ------------------------------------------------------------------
# Late register leaves
# ------------------------------------------------------------------

# The register tree is balanced on estimated wires, which see no detour
# round a macro. Where a line of the tree stands on one side of a macro
# and its leaves on the other, with no buffer up the line on their side
# (Cockle-DDE Skew Schedule, section 5, step 7), the leaves arrive late on the
# extraction: on route-18's routed extraction two leaves in the member
# channel west of RAM2, fed from below it, read up to 0.216 ns after the
# register mean, against 0.1 ns for the capture group. Such a leaf buffer
# is moved onto the input net of a leaf buffer of the same tree close by,
# on the same side of every macro, whose registers arrive on the mean
# and whose input net drives fewer than eight loads. The leaf then sees
# about that leaf's input arrival, and its registers come near the mean.
proc clock_tree_top {inst} {
    for {set level 0} {$level < 40} {incr level} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return [$inst getName] }
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return [$driver getName] }
        set inst $driver
    }
    return [$inst getName]
}

proc across_macro {a b} {
    lassign $a x0 y0
    lassign $b x1 y1
    if {![info exists ::eco_macro_boxes]} {
        set ::eco_macro_boxes [lmap inst [sram_instances] {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    }
    foreach box $::eco_macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {min($y0, $y1) < $by0 && max($y0, $y1) > $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} { return 1 }
        if {min($x0, $x1) < $bx0 && max($x0, $x1) > $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} { return 1 }
    }
    return 0
}

# A clock net whose driver and one of its loads lie across a macro from
# each other runs round it. An edit on such a net has it routed again from
# the start, and the incremental route can take it farther round: on the
# gear line gates' level-3 net of entry 1, which reaches the leaves above
# payload bank 0 through the gap to bank 1, taking a delay cell out onto
# it took the net from 0.20 to 0.40 pF and the entry's line fields from
# +0.13 to +0.48 ns. Edits that would route such a net again are left
# out. The loads are counted as they would be after the edit.
proc round_macro {net {added {}} {dropped {}}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set from [[$driver getInst] getLocation]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $dropped} continue
        if {[across_macro $from [[$iterm getInst] getLocation]]} { return 1 }
    }
    foreach inst $added {
        if {[across_macro $from [$inst getLocation]]} { return 1 }
    }
    return 0
}

proc move_late_leaves {late settled reach fanout_limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set arrivals [slow_arrivals core_clk]
    set mean [mean_of [dict values $arrivals]]
    set by_net [dict create]
    dict for {name arrival} $arrivals {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} continue
        dict lappend by_net [[$iterm getNet] getName] $arrival
    }
    # Leaf nets: a buffer drives them and only registers load them
    set leaves [dict create]
    dict for {net_name values} $by_net {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
        if {[llength $loads] != [llength $values]} continue
        lassign [$inst getLocation] x y
        dict set leaves $inst [list [expr {[mean_of $values] - $mean}] [list $x $y] [clock_tree_top $inst]]
    }
    set moved 0
    dict for {inst entry} $leaves {
        lassign $entry deviation point top
        if {$deviation <= $late} continue

        # A delay cell that the leaf balance put in front of the leaf alone
        # is taken out first, since the balance was made on estimates. On
        # route-25 three such leaves were resized instead: their
        # sg13g2_buf_2 delay cells then drove the larger input, and the
        # scheduler state went from +0.094 to +0.117 ns.
        set input [$inst findITerm A]
        set feed  [[$input getNet] getFirstOutput]
        if {$feed ne "NULL" && [string match leaf_balance* [[$feed getInst] getName]]} {
            set cell     [$feed getInst]
            set cell_net [$input getNet]
            set loads [llength [lmap iterm [$cell_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$loads == 1} {
                set upstream [[$cell findITerm A] getNet]
                if {[round_macro $upstream [list $inst] [list $cell]]} {
                    puts [format "Late leaf %-44s %+.3f ns, left, since %s runs round a macro" [$inst getName] $deviation [$upstream getName]]
                    continue
                }
                $input disconnect
                $input connect $upstream
                puts [format "Late leaf %-44s %+.3f ns, delay cell %s (%s) taken out" [$inst getName] $deviation \
                    [$cell getName] [[$cell getMaster] getName]]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $cell_net
                incr moved
                continue
            }
        }

        # A driver above the leaves that the tree stage sized down is given
        # back the largest cell as well, so that the larger leaf below does
        # not slow it. On the trial eco-27 the driver alone took a way in's
        # capture leaf only from +0.145 to +0.123 ns.
        set driver NULL
        if {$feed ne "NULL"} {
            set driver [$feed getInst]
            set driver_master [[$driver getMaster] getName]
            if {![regexp {^(clkbuf_[0-9]|delaybuf_|clock_way_in)} [$driver getName]] ||
                [lsearch -exact $::upper_cells $driver_master] < 0 || $driver_master eq [lindex $::upper_cells end]} { set driver NULL }
        }

        # A leaf that the tree stage sized down is then given back the
        # largest leaf cell in place. Moved as it is onto the input of a
        # larger leaf, it would stay behind that leaf by the difference of
        # the two cells.
        set master [[$inst getMaster] getName]
        set resize [expr {[lsearch -exact $::leaf_cells $master] >= 0 && $master ne [lindex $::leaf_cells end]}]

        # A resized cell has the nets at its pins routed again
        if {$driver ne "NULL" && ([round_macro [[$driver findITerm A] getNet]] || [round_macro [$input getNet]])} { set driver NULL }
        if {$resize && [round_macro [$input getNet]]} {
            puts [format "Late leaf %-44s %+.3f ns, left, since %s runs round a macro" [$inst getName] $deviation [[$input getNet] getName]]
            continue
        }
        if {$driver ne "NULL"} {
            replace_cell [sta::find_instance [$driver getName]] [lindex $::upper_cells end]
            puts [format "Late leaf %-44s %+.3f ns, its driver %s resized from %s to %s" [$inst getName] $deviation \
                [$driver getName] $driver_master [lindex $::upper_cells end]]
        }
        if {$resize} {
            replace_cell [sta::find_instance [$inst getName]] [lindex $::leaf_cells end]
            puts [format "Late leaf %-44s %+.3f ns, %s resized to %s" [$inst getName] $deviation $master [lindex $::leaf_cells end]]
            incr moved
            continue
        }
        set best NULL
        set best_key {}
        dict for {other other_entry} $leaves {
            lassign $other_entry other_deviation other_point other_top
            if {$other eq $inst || $other_top ne $top || abs($other_deviation) > $settled} continue
            set distance [expr {(abs([lindex $point 0] - [lindex $other_point 0]) + abs([lindex $point 1] - [lindex $other_point 1])) / double($dbu)}]
            if {$distance > $reach || [across_macro $point $other_point]} continue
            set target [[$other findITerm A] getNet]
            set loads [llength [lmap iterm [$target getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
            if {$loads + 1 > $fanout_limit} continue
            set key [expr {abs($other_deviation) + $distance / 1000.0}]
            if {$best eq "NULL" || $key < $best_key} { set best $other; set best_key $key; set best_deviation $other_deviation; set best_distance $distance }
        }
        if {$best eq "NULL"} {
            puts [format "Late leaf %-44s %+.3f ns, no leaf on the mean within %.0f um" [$inst getName] $deviation $reach]
            continue
        }
        set input [$inst findITerm A]
        set old [$input getNet]
        if {[round_macro $old {} [list $inst]] || [round_macro [[$best findITerm A] getNet] [list $inst]]} {
            puts [format "Late leaf %-44s %+.3f ns, left, since its net or that of %s runs round a macro" [$inst getName] \
                $deviation [$best getName]]
            continue
        }
        $input disconnect
        $input connect [[$best findITerm A] getNet]
        puts [format "Late leaf %-44s %+.3f ns onto the input of %-40s (%+.3f ns, %.0f um)" [$inst getName] $deviation \
            [$best getName] $best_deviation $best_distance]
        incr moved
        if {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
            set driver [[$old getFirstOutput] getInst]
            puts "  [$driver getName] is left without a load and removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
    return $moved
}

# ------------------------------------------------------------------
# Late gated branches
# ------------------------------------------------------------------

# A leaf moves only onto a leaf behind the same gate, so a gated branch
# that is late as a whole stays late. Its gate is fed instead from one
# buffer further up, as the tree stage does, where that net drives fewer
# than eight loads and the buffer keeps other loads. A buffer that drives
# the gate alone is taken out, and the gate takes its place on the net
# above, whose load count stays as it was. Either edit is made only where
# the arrival one level up brings the branch nearer the mean, and on no
# net that runs round a macro.
proc gate_above {inst} {
    for {set level 0} {$level < 40} {incr level} {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return NULL }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return NULL
}

proc raise_late_gates {late fanout_limit} {
    set block [ord::get_db_block]
    set arrivals [slow_arrivals core_clk]
    set mean [mean_of [dict values $arrivals]]
    set above [dict create]
    set gated [dict create]
    dict for {name arrival} $arrivals {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![dict exists $above $leaf]} { dict set above $leaf [gate_above $leaf] }
        set gate [dict get $above $leaf]
        if {$gate ne "NULL"} { dict lappend gated $gate $arrival }
    }

    set raised 0
    dict for {gate values} $gated {
        set deviation [expr {[mean_of $values] - $mean}]
        if {$deviation <= $late} continue
        set input  [$gate findITerm CLK]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set feed   [$input getNet]
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            puts [format "Late gated branch %-40s %+.3f ns over %3d registers, not fed by a buffer" [$gate getName] $deviation [llength $values]]
            continue
        }
        set buffer [$driver getInst]
        set up [[$buffer findITerm A] getNet]
        if {$up eq "NULL" || [$up getFirstOutput] eq "NULL"} continue
        set gain [expr {[pin_slow_arrival [get_pins [$gate getName]/CLK]] - [pin_slow_arrival [get_pins [$buffer getName]/A]]}]
        set after [expr {$deviation - $gain}]
        if {abs($after) >= abs($deviation)} {
            puts [format "Late gated branch %-40s %+.3f ns, %+.3f ns one level up, left" [$gate getName] $deviation $after]
            continue
        }
        set siblings [llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        set loads    [llength [lmap iterm [$up getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {[round_macro $up [list $gate] [list $buffer]] || ($siblings > 1 && [round_macro $feed {} [list $gate]])} {
            puts [format "Late gated branch %-40s %+.3f ns, left, since %s or %s runs round a macro" [$gate getName] $deviation \
                [$feed getName] [$up getName]]
            continue
        }
        if {$siblings < 2} {
            $input disconnect
            $input connect $up
            puts [format "Late gated branch %-40s %+.3f ns over %3d registers, %s (%s) taken out, %+.3f ns estimated" \
                [$gate getName] $deviation [llength $values] [$buffer getName] [[$buffer getMaster] getName] $after]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $feed
        } elseif {$loads + 1 <= $fanout_limit} {
            $input disconnect
            $input connect $up
            puts [format "Late gated branch %-40s %+.3f ns over %3d registers, fed from %s, %+.3f ns estimated" \
                [$gate getName] $deviation [llength $values] [[[$up getFirstOutput] getInst] getName] $after]
        } else {
            puts [format "Late gated branch %-40s %+.3f ns, %s drives %d already" [$gate getName] $deviation \
                [[[$up getFirstOutput] getInst] getName] $loads]
            continue
        }
        incr raised
    }
    return $raised
}

# Gates are raised before the leaves are moved, so that a leaf that is
# still late behind a raised gate is judged on its new arrival. The
# branches are tuned after both, since they move the register mean that
# sets their target.
if {$eco_mode eq "func"} {
    puts "Late gated branches raised: [raise_late_gates $eco_leaf_late 8]"
    puts "Late register leaves moved: [move_late_leaves $eco_leaf_late $eco_leaf_settled $eco_leaf_reach 8]"
    tune_sram_branches
    report_sram_arrivals "after branch tuning, estimated"
}

# The branches are tuned once more on the extraction after the route,
# since the func session times its changed nets on estimates. On route-23
# the payload branch, tuned to +0.049 ns there, read +0.107 ns after the
# route, 7 ps outside the schedule.
if {$eco_mode eq "last"} {
    tune_sram_branches
    report_sram_arrivals "last, after branch tuning, estimated"
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The resizer estimates each net that it changes from placement, over
# the extraction. Without a source it times new nets with no wire at all
# (EST-0027) and keeps the old extraction on nets that it splits. The
# source is set only here, since estimate_parasitics would replace the
# extraction, and branch edits made under it stop the resizer (EST-0104).
est::set_parasitics_src placement

# repair_design times every net that it visits from placement, so a net
# whose wire runs round a macro row looks short to it and is left as it
# is. On route-11's routed database it left 14 slew and 28 capacitance
# violations that way, up to 0.38 pF on a remapper packer register.
# Each net that breaks a limit in the extraction first gets a strong
# buffer beside its driver, which then drives the whole wire. SRAM
# outputs are not buffered at their driver, since no row lies within a
# halo of their pins. An SRAM input over its 0.6 ns slew limit also gets
# a buffer of its own in front of the pin: on route-14 a strong buffer at
# the driver still left 0.75 ns at a payload bank's address pin at the
# end of a 1.3 mm wire.

proc in_any_halo {point} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {$::macro_halo * $dbu}]
    lassign $point x y
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} { return 1 }
    }
    return 0
}

proc buffer_long_nets {cell report} {
    set wanted [dict create]
    set ports {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {![string match *VIOLATED* $line]} continue
        if {[regexp {^(\S+)/(\S+)\s} $line -> inst_name term_name]} {
            dict set wanted $inst_name $term_name 1
        } elseif {[regexp {^(\S+)\s} $line -> port_name]} {
            lappend ports $port_name
        } else {
            error "unread line in $report: $line"
        }
    }
    close $stream

    set block [ord::get_db_block]
    set nets [dict create]
    set sram_inputs {}
    set sram_outputs {}
    set tied {}
    foreach port_name [lsort -unique $ports] {
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL"} { error "violating port $port_name not found in the database" }
        set net [$bterm getNet]
        if {[$net getFirstOutput] ne "NULL"} { dict set nets [$net getName] 1 }
    }
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {![dict exists $wanted $plain]} continue
        foreach term_name [dict keys [dict get $wanted $plain]] {
            set net [[$inst findITerm $term_name] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
            if {[[[[$net getFirstOutput] getInst] getMaster] getName] in $::tie_masters} {
                lappend tied [$inst findITerm $term_name]
                continue
            }
            if {[[[[$net getFirstOutput] getInst] getMaster] isBlock]} {
                if {[[$inst getMaster] isBlock] && [[$inst findITerm $term_name] isOutputSignal]} {
                    lappend sram_outputs [$inst findITerm $term_name]
                }
                continue
            }
            dict set nets [$net getName] 1
            if {[[$inst getMaster] isBlock]} { lappend sram_inputs [$inst findITerm $term_name] }
        }
        dict unset wanted $plain
    }
    if {[dict size $wanted]} { error "violating pins not found in the database: [dict keys $wanted]" }

    set dbu [$block getDbUnitsPerMicron]

    # A tie cell that breaks a limit stands far from its pin, since
    # placement spreads the cells of a full channel: on route-19 bank 2's
    # A_BIST_DIN[2] was held by a tie cell 1,300 um away. It is moved in
    # front of an SRAM pin, or onto a cell's own place, and legalized there.
    foreach iterm $tied {
        set tie [[[$iterm getNet] getFirstOutput] getInst]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [pin_front $iterm] x y
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        $tie setLocation $x $y
        dict set ::eco_moved_cells [$tie getName] 1
    }

    # Every other SRAM input on a net that gets a strong buffer at its
    # driver gets a buffer of its own in front of the pin too, since the
    # strong buffer drives the whole wire: on route-19 bank 0's A_DIN[50]
    # hung 565 um along a 1.4 mm net to bank 1 and read 0.721 ns.
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        lassign [[$net getFirstOutput] getAvgXY] found dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock] || $iterm in $sram_inputs} continue
            lassign [$iterm getAvgXY] found px py
            if {(abs($px - $dx) + abs($py - $dy)) / double($dbu) <= $::eco_sram_input_reach} continue
            lappend sram_inputs $iterm
        }
    }
    foreach iterm $sram_inputs {
        set macro [$iterm getInst]
        insert_buffer -buffer_cell $::eco_sram_input_buffer -net [[$iterm getNet] getName] \
            -load_pins [list [$macro getName]/[[$iterm getMTerm] getName]] -buffer_name sram_input \
            -location [pin_front $iterm]
    }

    # An SRAM output whose pin faces rows gets a buffer there that drives
    # the whole net. Where another macro's halo lies in front of the pin,
    # the buffer would stand farther than the loads (route-11), so none is
    # added.
    set fronted 0
    foreach iterm $sram_outputs {
        set net   [$iterm getNet]
        set front [pin_front $iterm]
        if {[in_any_halo $front]} continue
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}}]
        if {![llength $loads]} continue
        insert_buffer -buffer_cell $::eco_sram_output_buffer -net [$net getName] -load_pins $loads \
            -buffer_name sram_output -location $front
        incr fronted
    }
    foreach name [dict keys $nets] {
        set net    [$block findNet $name]
        set box    [[$net getFirstOutput] getBBox]
        set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
        if {![llength $loads]} continue
        insert_buffer -buffer_cell $cell -net $name -load_pins $loads -buffer_name long_net \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    puts "Tie cells moved to the pin that they hold: [llength $tied]"
    puts "SRAM inputs over the slew limit or on a buffered long net, buffered in front of the pin: [llength $sram_inputs]"
    puts "SRAM outputs over the capacitance limit, buffered in front of the pin: $fronted of [llength $sram_outputs]"
    puts "Nets over a slew or capacitance limit in the extraction, buffered at their driver: [dict size $nets]"
}

if {$eco_mode eq "func"} {
    buffer_long_nets $eco_long_net_buffer $long_net_report
    report_state "after long-net buffers"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    report_state "after repair_design"
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    report_state "after setup repair"

    # On route-9 this repair strung 22 buffers on one path (2.6 ns), and
    # the path read -0.870 ns at sign-off. The chains are removed outside
    # the incremental route, since remove_buffers inside it stops with
    # GRT-0703 (route-11). The nets that they leave are then touched
    # inside a new incremental route, so that it routes them again. On
    # route-11 removing four chains (30 buffers) took the estimate from
    # -0.326 to -0.297 ns, and a repair without buffering after it took
    # it back to -0.504 ns, so none follows.
    add_macro_diodes [changed_nets $before_pins]
    legalize_changed $before_masters
    destroy_changed_wires $before_pins
    end_incremental_keeping_wires
    set before_pins    [net_pins]
    set before_masters [cell_masters]

    remove_buffer_chains
    set merged {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} { lappend merged $name }
    }
    global_route -start_incremental
    foreach name $merged {
        set net [$block findNet $name]
        set iterm [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
    puts "Nets left by the removed chains: [llength $merged]"
    report_state "after buffer chains"
}
# The last session's buffers and branch edits come after the hold repair
# of the sessions before, so it repairs func hold after them and then
# checks slew again. Hold buffers that break a slew or capacitance limit
# are mended, and hold is repaired once more.
if {$eco_mode eq "last"} {
    buffer_long_nets $eco_long_net_buffer $long_net_report
    report_state "after long-net buffers"
    repair_timing -hold -hold_margin $eco_hold_margin
    report_state "after hold repair"
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        report_state "after repair_design"
        repair_timing -hold -hold_margin $eco_hold_margin
        report_state "after hold repair again"
    }
} else {
    repair_timing -hold -hold_margin $eco_hold_margin
    report_state "after hold repair"
}

# The edits can take an SRAM pin, or a gate that an SRAM drives, onto a
# new net without its diode, as add_macro_diodes describes
add_macro_diodes [changed_nets $before_pins]
legalize_changed $before_masters
report_macro_diodes
destroy_changed_wires $before_pins
end_incremental_keeping_wires -congestion_report_file $out_dir/reports/congestion_eco_$eco_mode.rpt
report_state "after global route"
puts [format "Edit and global route: %d s" [expr {[clock seconds] - $start}]]

if {$eco_mode eq "func"} {
    write_stage 12_eco_func
    exit
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Only the nets whose pins changed or moved lost their wires (in either
# session); every other net keeps the wire of the routed database. On
# route-16 the earlier practice, every signal net routed again from its
# guides, took unchanged nets elsewhere: a leaf clock net from 0.299 to
# 0.462 pF, which made a scan hold path -0.127 ns, and 58 unchanged nets
# up by more than 0.02 pF. Kept wires stop this router (DRT-1010,
# non-orthogonal wire) only where the extractor has rewritten them, which
# is why the extraction has a session of its own. A trial on route-16's
# routed database, never extracted in that session, with 66 wires removed
# converged to no violation in five passes and 518 s.
set kept 0
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} { incr open_nets } else { incr kept }
}
puts "Nets to route: $open_nets; nets keeping their wires: $kept"

set start [clock seconds]
detailed_route -output_drc $out_dir/reports/route_drc_eco.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drc_count $out_dir/reports/route_drc_eco.rpt]
puts "Router violations after detailed routing: $violations"

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/reports/antenna_eco.$round.rpt]} break
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $out_dir/reports/route_drc_eco.$round.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [drc_count $out_dir/reports/route_drc_eco.$round.rpt]
    puts "Router violations after antenna round $round: $violations"
}
set antennas [check_antennas -report_file $out_dir/reports/antenna_eco.rpt]
puts "Antenna violations: $antennas"
puts [format "Detailed routing: %d s" [expr {[clock seconds] - $start}]]

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

# The database is written before the extraction, which drops the
# router's patch metal and leaves min-area faults in what it reads
write_stage 12_eco
extract_corners 12_eco
report_state "extracted, after"
if {$eco_mode eq "last"} { report_sram_arrivals "last, extracted, after" }

# A pin that the antenna rounds could not mend is left to the sign-off
# antenna check, which then fails, so that every other check still runs.
# On route-12 and route-13 one delay cell of the leaf balance on a gated
# root kept its Metal2 ratio over the limit through every round.
if {$violations} { error "ECO routing left $violations router violations" }
if {$antennas} { puts "WARNING ECO routing left $antennas antenna violations (reports/antenna_eco.rpt)" }
