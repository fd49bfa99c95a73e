# ------------------------------------------------------------------
# eco_patch.tcl : slew faults left after the ECO's last route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir extraction.tcl]
source [file join $flow_dir macro_diodes.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# The ECO's last session reads the extraction after its own route but
# does not edit again. On route-32 that extraction still held twelve pins
# over the 1.0 ns slew limit: the net of frame_writer's commit gate, which
# a clock gate drives into four sg13g2_buf_16 inputs (1.27 ns), and three
# nets of sg13g2_buf_2 fanout buffers (up to 1.06 ns). This session sizes
# those cells, repairs the hold that the faster gate net costs, and routes
# only the changed nets again.
open_checkpoint 12_eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_route_resources
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]
set_dont_use [get_lib_cells */sg13g2_buf_1]
foreach {corner scale} $extraction_cap_scale { read_spef -corner $corner $out_dir/12_eco.$corner.spef }
report_slacks "patch, extracted, before"

# ------------------------------------------------------------------
# Pins over the slew limit
# ------------------------------------------------------------------

set over {}
foreach {corner scale} $extraction_cap_scale {
    set report $out_dir/reports/slew_patch_before.$corner.rpt
    report_check_types -max_slew -violators -corner $corner > $report
    foreach line [split [exec cat $report] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend over $pin }
    }
}
set over [lsort -unique $over]
puts "Pins over the slew limit: [llength $over]"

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

remove_fillers
set before_pins [net_pins]
set before_insts [dict create]
foreach inst [$block getInsts] { dict set before_insts [$inst getName] 1 }
global_route -start_incremental

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------

# A clock gate drives like a weak buffer, so the ways in below it are
# sized down to sg13g2_buf_2 and its other sg13g2_buf_16 loads to
# sg13g2_buf_8. On a trial with the ways in at sg13g2_buf_4 alone the net
# still read 1.04 ns. A data net's buffer or register driver is sized up
# one step, since on route-35 four pins read up to 1.02 ns behind
# registers of drive 1. Any other driver is left and listed.
set db [ord::get_db]
set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
                sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]
set sized [dict create]
foreach pin $over {
    # The report drops the escapes that the database keeps in bus names
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ "" [ \\[ ] \\]} $pin]] }
    if {$iterm eq "NULL"} { puts "Pin $pin is not in the database, left"; continue }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $driver_master]} {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![$load isInputSignal] || [dict exists $sized [$inst getName]]} continue
            if {[string match clock_way_in* [$inst getName]] && $master ne "sg13g2_buf_2"} {
                set smaller sg13g2_buf_2
            } elseif {$master eq "sg13g2_buf_16"} {
                set smaller sg13g2_buf_8
            } else {
                continue
            }
            dict set sized [$inst getName] "$master to $smaller"
            $inst swapMaster [$db findMaster $smaller]
        }
    } elseif {[dict exists $sized [$driver_inst getName]]} {
        continue
    } elseif {[dict exists $larger $driver_master]} {
        set master [dict get $larger $driver_master]
        dict set sized [$driver_inst getName] "$driver_master to $master"
        $driver_inst swapMaster [$db findMaster $master]
    } else {
        puts "Pin $pin driven by $driver_master, left"
    }
}
# A way in of sg13g2_buf_2 at the end of a long wire broke the clock
# slew target on a trial (187 ps at the typical corner on
# frame_writer.desc_write_data[43]), so a way in whose output reads over
# 0.22 ns at the slow corner takes sg13g2_buf_4
foreach name [dict keys $sized] {
    set inst [$block findInst $name]
    if {![string match clock_way_in* $name] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set slew [get_property [get_pins $name/X] slew_max]
    if {$slew > 0.22} {
        $inst swapMaster [$db findMaster sg13g2_buf_4]
        dict set sized $name "[lindex [dict get $sized $name] 0] to sg13g2_buf_4, [format %.3f $slew] ns as sg13g2_buf_2"
    }
}
dict for {name change} $sized { puts "Sized $name: $change" }

# On route-35 one leaf of regfile's write strobe clock ran 1015 um from its
# sg13g2_buf_16 to two far registers, whose clock pins read 166 ps at the
# typical corner against the 150 ps of the sign-off's clocks check (0.217
# ns at the slow corner). A clock net with a register clock pin over
# 0.19 ns at the slow corner is split: the registers further than half
# the farthest one from the driver get an sg13g2_buf_8 of their own at
# their centroid, fed from the same net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_nets [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![[$inst getMaster] isSequential]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq "" || [get_property $pin slew_max] <= 0.19} continue
    dict set split_nets [[$clock_pin getNet] getName] 1
}
set split 0
foreach name [dict keys $split_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    set farthest 0
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend loads [list $load $x $y $distance]
        if {$distance > $farthest} { set farthest $distance }
    }
    set far [lmap load $loads { if {[lindex $load 3] > $farthest / 2} { set load } else continue }]
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} continue
    set center_x [expr {round([::tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set center_y [expr {round([::tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_split_$split]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block ${name}_far]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $far_net
    }
    dict set sized [$buffer getName] "new sg13g2_buf_8 on $name for [llength $far] of [llength $loads] loads, [format %.0f [expr {$farthest / double($dbu)}]] um"
    puts "Split $name: [llength $far] of [llength $loads] loads to [$buffer getName]"
    incr split
}
report_slacks "patch, after sizing"

# On a trial the sized gate net moved the commit registers' clock earlier
# and a scan hop into frame_writer's accepted length read -0.030 ns at the
# fast corner after the route
repair_timing -hold -hold_margin 0.03
report_slacks "patch, after hold repair"

# A hold buffer or split can take an SRAM pin, or a gate that an SRAM
# drives, onto a new net without its diode (add_macro_diodes)
add_macro_diodes [changed_nets $before_pins]

# Legalizes the edits of this stage, routes the nets whose pins changed,
# fills the rows and writes and extracts the stage
proc finish_edits {round_title} {
    global block sized before_insts before_pins out_dir route_iterations antenna_rounds antenna_diode
    global antenna_iterations antenna_margin fill_cells extraction_cap_scale violations
    # Cells that were there and kept their size are locked while the sized
    # and new ones are legalized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $sized $name] || ![dict exists $before_insts $name]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
    report_macro_diodes

    # ------------------------------------------------------------------
    # Routing
    # ------------------------------------------------------------------

    # Only the nets whose pins changed lose their wires. The incremental
    # global route can rip up further nets and destroy their wires, so every
    # kept wire is copied first and given back to a net that lost it (the
    # ECO does the same, for the reason given there).
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    puts "Nets to route again: $changed"

    set copies {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend copies $net $copy
    }
    global_route -end_incremental
    foreach {net copy} $copies {
        if {[$net getWire] eq "NULL"} { $copy attach $net } else { odb::dbWire_destroy $copy }
    }

    detailed_route -output_drc $out_dir/reports/route_drc_patch.rpt -droute_end_iter $route_iterations -verbose 1
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        if {![check_antennas -report_file $out_dir/reports/antenna_patch.$round.rpt]} break
        repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
        global_connect
        detailed_route -output_drc $out_dir/reports/route_drc_patch.$round.rpt -droute_end_iter $route_iterations -verbose 1
    }
    set last_report $out_dir/reports/route_drc_patch.rpt
    if {$round > 1} { set last_report $out_dir/reports/route_drc_patch.[expr {$round - 1}].rpt }
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $last_report]]]
    set antennas [check_antennas -report_file $out_dir/reports/antenna_patch.rpt]
    puts "Router violations: $violations, antenna violations: $antennas"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # ------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------

    # Written before the extraction, which rewrites the wires that it reads
    write_stage 13_patch
    extract_kit_corners $out_dir/13_patch
    file delete $out_dir/13_patch.spef
    foreach {corner scale} $extraction_cap_scale { read_spef -corner $corner $out_dir/13_patch.$corner.spef }
    report_slacks "patch, extracted, after$round_title"
}

finish_edits ""

# The route and extraction can move a gated clock after the hold repair
# above. On route-38 the clock of one frame information entry came 0.4 ns
# late and scan hops into it read -0.086 ns at the fast corner, so the
# hold is repaired once more on the extracted database.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) < 0} {
    remove_fillers
    set before_pins [net_pins]
    set before_insts [dict create]
    foreach inst [$block getInsts] { dict set before_insts [$inst getName] 1 }
    set sized [dict create]
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.03
    report_slacks "patch, extracted, hold repair"
    add_macro_diodes [changed_nets $before_pins]
    finish_edits ", second route"
}
foreach {corner scale} $extraction_cap_scale {
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $out_dir/reports/electrical_patch.$corner.rpt
}
puts "Pins over a slew or capacitance limit after the patch: [regexp -all -line {VIOLATED} \
    [exec cat {*}[lmap {corner scale} $extraction_cap_scale {string cat $out_dir/reports/electrical_patch.$corner.rpt}]]]"
set worst 0
set worst_pin ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
puts [format "Register clock pins after the patch: worst slew %.3f ns at %s" $worst $worst_pin]
if {$violations} { error "patch routing left $violations router violations" }
