# ------------------------------------------------------------------
# scan_stitch.tcl : eight chains stitched by placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

open_checkpoint 05_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan flops, clock trees and synchronizer stages
# ------------------------------------------------------------------

# The clock tree of a flop is the port behind the clock mux that feeds it,
# traced back through clock gates, buffers and inverters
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
            set input ""
            if {[string match sg13g2_mux2_* $master]} {
                set input A0
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                set input CLK
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set input A
            }
            if {$input ne ""} { set root [clock_root [[$inst findITerm $input] getNet]] }
        }
    }
    set root_of($net) $root
    return $root
}

# Synchronizer stages are the flops reset by a raw reset port
proc on_raw_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]]}
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "[$inst getName] has no clock from a port" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y [on_raw_reset $inst]]
}
set flop_count [llength $flops]
puts "Scan flops $flop_count"

# ------------------------------------------------------------------
# Chains by placement
# ------------------------------------------------------------------

# Flops are cut into west-to-east stripes of equal count. Each stripe is
# walked north on its west half and south on its east half, so that both
# ends lie near the scan pins on the south edge.
proc snake {members} {
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set rising  [lsort -integer -index 3 [lrange $members 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 3 [lrange $members $half end]]
    return [concat $rising $falling]
}

# Synchronizer stages lead their run, each chain of stages in order, so that
# a stage's Q feeds only its next stage and never a lockup latch or the
# scan-out gate. The last stage may feed the run's next flop.
proc synchronizers_first {run} {
    set staged {}
    set others {}
    foreach member $run {
        if {[lindex $member 4]} { lappend staged $member } else { lappend others $member }
    }
    set by_output [dict create]
    foreach member $staged {
        dict set by_output [[[lindex $member 0] findITerm Q] getNet] $member
    }
    set heads {}
    set next_of [dict create]
    foreach member $staged {
        set data [[[lindex $member 0] findITerm D] getNet]
        if {$data ne "NULL" && [dict exists $by_output $data]} {
            dict set next_of [lindex [dict get $by_output $data] 0] $member
        } else {
            lappend heads $member
        }
    }
    set ordered {}
    foreach member $heads {
        while 1 {
            lappend ordered $member
            set inst [lindex $member 0]
            if {![dict exists $next_of $inst]} break
            set member [dict get $next_of $inst]
        }
    }
    if {[llength $ordered] != [llength $staged]} { error "synchronizer stages form a loop" }
    return [concat $ordered $others]
}

set ordered [lsort -integer -index 2 $flops]
set groups {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    lappend groups [lrange $ordered $first $last]
}

proc tree_members {members root} {
    lmap member $members {expr {[lindex $member 1] eq $root ? $member : [continue]}}
}

proc plain_members {members} {
    lmap member $members {expr {[lindex $member 4] ? [continue] : $member}}
}

# A tree whose only flops in a stripe are synchronizer stages would end its
# run on a stage, so those stages join the nearest stripe that holds other
# flops of the same tree
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach root [lsort -unique [lmap member [lindex $groups $chain] {lindex $member 1}]] {
        set tree [tree_members [lindex $groups $chain] $root]
        if {[llength [plain_members $tree]]} continue
        set target ""
        for {set distance 1} {$distance < $scan_chains && $target eq ""} {incr distance} {
            foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
                if {$target ne "" || $other < 0 || $other >= $scan_chains} continue
                if {[llength [plain_members [tree_members [lindex $groups $other] $root]]]} { set target $other }
            }
        }
        if {$target eq ""} { error "the synchronizer stages on $root share no stripe with other flops of their tree" }
        set rest [lmap member [lindex $groups $chain] {expr {[lindex $member 1] eq $root ? [continue] : $member}}]

        # As many of the target's other flops, nearest the stripe, come back
        # in exchange, so that the chain lengths stay within one flop
        set roots [lsort -unique [lmap member $rest {lindex $member 1}]]
        set offered [lmap member [plain_members [lindex $groups $target]] {
            expr {[lindex $member 1] in $roots ? $member : [continue]}
        }]
        set offered [lsort -integer [expr {$target > $chain ? "-increasing" : "-decreasing"}] -index 2 $offered]
        set returned [lrange $offered 0 [expr {[llength $tree] - 1}]]
        set names [lmap member $returned {[lindex $member 0] getName}]
        set kept [lmap member [lindex $groups $target] {
            expr {[[lindex $member 0] getName] in $names ? [continue] : $member}
        }]
        lset groups $target [concat $kept $tree]
        lset groups $chain [concat $rest $returned]
        puts "Stages on $root moved from chain $chain to chain $target: [llength $tree], [llength $returned] flops back"
    }
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $groups $chain]

    # One run for each clock tree, so that a chain changes trees at most
    # once. The larger run (core_clk) goes first. The lockup latch is then
    # open while core_clk is low and feeds a cfg_clk flop, which leaves the
    # functional-mode path through it most of a cfg_clk period.
    set runs {}
    foreach root [lsort -unique [lmap member $members {lindex $member 1}]] {
        set run [lmap member $members {expr {[lindex $member 1] eq $root ? $member : [continue]}}]
        lappend runs [list [llength $run] $run]
    }
    set walk {}
    foreach entry [lsort -integer -decreasing -index 0 $runs] {
        lappend walk {*}[synchronizers_first [snake [lindex $entry 1]]]
    }
    if {[lindex $walk end 4]} { error "chain $chain ends on a synchronizer stage" }
    lappend chains $walk
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Port names are held escaped in the database
set port_nets [dict create]
foreach bterm [$block getBTerms] { dict set port_nets [string map {\\ ""} [$bterm getName]] [$bterm getNet] }

set scan_enable [dict get $port_nets scan_en]
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master    [$db findMaster $scan_tie_high]
set lockups 0

set report [open $out_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %8s %8s  %s" chain flops lockups trees]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set walk [lindex $chains $chain]
    set source [dict get $port_nets "scan_in\[$chain\]"]
    set source_root ""
    set source_inst ""
    set chain_lockups 0

    foreach member $walk {
        lassign $member inst root x y
        if {$source_root ne "" && $root ne $source_root} {

            # Lockup latch, open while the launching tree's clock is low
            set name scan_lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$source_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [$source_inst getLocation] latch_x latch_y
            foreach cell [list $latch $tie] {
                $cell setLocation $latch_x $latch_y
                $cell setPlacementStatus PLACED
            }
            set source $latch_net
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $source
        [$inst findITerm SCE] connect $scan_enable
        set source [[$inst findITerm Q] getNet]
        set source_root $root
        set source_inst $inst
    }

    # The scan-out gate is an AND with scan_en whose other input the RTL ties
    # low. The chain end takes the place of that tie. The tie is found by its
    # driver, since scan_en may reach the gate through a port buffer.
    set out_net [dict get $port_nets "scan_out\[$chain\]"]
    set gate ""
    foreach term [$out_net getITerms] { if {[$term isOutputSignal]} { set gate [$term getInst] } }
    if {$gate eq ""} { error "scan_out\[$chain\] has no driving gate" }
    set tied ""
    foreach term [$gate getITerms] {
        if {![$term isInputSignal]} continue
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[[[$driver getInst] getMaster] getName] eq [lindex $tie_low 0]} { set tied $term }
    }
    if {$tied eq ""} { error "the scan_out\[$chain\] gate has no tied-low input" }
    $tied disconnect
    $tied connect $source

    incr lockups $chain_lockups
    set trees [lsort -unique [lmap member $walk {lindex $member 1}]]
    puts $report [format "%-6d %8d %8d  %s" $chain [llength $walk] $chain_lockups $trees]
}
close $report

# Remove tie cells left without loads by the stitch
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    set out [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        odb::dbInst_destroy $inst
    }
}

global_connect
puts "Stitched $flop_count flops into $scan_chains chains with $lockups lockup latches"

read_constraints
estimate_parasitics -placement
check_constraints
write_stage 06_scan_stitch
