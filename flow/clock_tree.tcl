# ------------------------------------------------------------------
# clock_tree.tcl : register trees and the SRAM clock branch
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir clock_arrivals.tcl]
source [file join $flow_dir clock_config.tcl]

open_checkpoint 07_place
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_min_layer-$route_max_layer
set_route_resources
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells {string cat */ $cell}]]

# ------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------

# Each clock mux stands at its port. The placer left the core_clk mux
# mid-die on 0.15 pF of port wire, which slowed every clock pin by 0.4 ns.
# A buffer after the mux is no help, since the tree builder then balances
# every branch against the longest and adds hundreds of delay buffers.
proc place_at_port {inst_name port_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [$block findInst $inst_name]
    set port  [[$block findBTerm $port_name] getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core  [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {[$port xMin] - [[$inst getMaster] getWidth] / 2 - [$core xMin]}]
    set x [expr {[$core xMin] + round(double($x) / $site_width) * $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $row_height}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The tree builder moves a placed clock mux back to the sinks' centroid, so
# each is fixed once it is legal
set muxes [list [place_at_port core_clock_mux.mux core_clk] [place_at_port cfg_clock_mux.mux cfg_clk]]
detailed_placement
foreach mux $muxes { $mux setPlacementStatus FIRM }

# The SRAM clock pins are taken off the core_clk root first, so that the
# tree builder neither balances them with the registers nor delays them
set core_mux [$block findInst core_clock_mux.mux]
set cfg_mux  [$block findInst cfg_clock_mux.mux]
set root_net [[$core_mux findITerm X] getNet]
set sram_pins {}
foreach inst [sram_instances] {
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# The tree builder's obstruction mode merges the macros of each group, with
# the channels between them, into one blockage (CTS-0201 reads 3 blockages
# for the ten macros) and pushes every buffer inside it to the group's
# edge. On route-22's tree 106 leaf buffers stood more than 100 um from
# their registers, 22 um from the core's west edge for capture registers
# 250 um into the member channel. Without it a buffer that lands on a macro
# is legalized beside it.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_sink_buffer \
    -sink_clustering_enable \
    -no_obstruction_aware \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets

# Buffers that the tree builder put on a macro are legalized beside it
# first, so that the steps below see the side that each one stands on
detailed_placement

# The tree builder leaves the roots of some gated trees driving 16 or 32
# buffers, above the kit's fanout limit of 8. Their loads are split by
# position into groups of 8 at most, each behind a buffer of its own.
proc split_loads {net limit master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    set sorted [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $master -net [$net getName] -load_pins [lmap load $group {lindex $load 0}] \
            -buffer_name clock_split -location [list $x $y]
    }
}

set wide {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > $cts_cluster_size} { lappend wide $net }
}
foreach net $wide { split_loads $net $cts_cluster_size $sram_branch_buffer }
puts "Clock nets split for fanout: [llength $wide]"

# ------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------

# Each SRAM group gets a branch of its own from the core_clk root: a line of
# repeaters from the clock mux to a driver at the group's clock pins. The
# groups are far apart and need different delays, so each branch is tuned
# on its own afterwards. Repeaters stand at most this far apart (um).
set branch_step 450.0

proc branch_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs west to
# east, so no clock wire crosses a macro from south to north. On route-14
# the next-pointer branch rose straight through payload bank 0, its wire
# went round the bank, and the branch read 0.12 ns late on the extraction
# against its estimate. The repeaters therefore follow the shortest path of
# three straight runs (across, up, across or up, across, up) that crosses
# no macro, with the turns just outside a macro's edge.
proc macro_boxes {} {
    set boxes {}
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc run_crosses {from to boxes} {
    lassign $from x0 y0
    lassign $to x1 y1
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$high_x > $bx0 && $low_x < $bx1 && $high_y > $by0 && $low_y < $by1} { return 1 }
    }
    return 0
}

proc path_length {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc branch_path {start end} {
    lassign $start sx sy
    lassign $end ex ey
    set boxes [macro_boxes]
    set clearance [expr {round($::macro_halo / 2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set core [[ord::get_db_block] getCoreArea]
    set turns_x [list $ex $sx]
    set turns_y [list $ey $sy]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend turns_x [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]
        lappend turns_y [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]
    }
    # A macro flush with the core's edge leaves no way round that end
    set turns_x [lmap x $turns_x {expr {$x < [$core xMin] || $x > [$core xMax] ? [continue] : $x}}]
    set turns_y [lmap y $turns_y {expr {$y < [$core yMin] || $y > [$core yMax] ? [continue] : $y}}]
    set candidates {}
    foreach x $turns_x { lappend candidates [list $start [list $x $sy] [list $x $ey] $end] }
    foreach y $turns_y { lappend candidates [list $start [list $sx $y] [list $ex $y] $end] }

    set best ""
    foreach points $candidates {
        set clear 1
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            if {[run_crosses $from $to $boxes]} { set clear 0; break }
        }
        if {!$clear} continue
        if {$best eq "" || [path_length $points] < [path_length $best] - 1} { set best $points }
    }
    if {$best eq ""} { error "no path clear of the macros from $start to $end" }
    return $best
}

proc point_along {points travel} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set run [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$travel <= $run || $to eq [lindex $points end]} {
            set share [expr {$run > 0 ? min(1.0, $travel / $run) : 0.0}]
            return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                         [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        }
        set travel [expr {$travel - $run}]
    }
}

# The driver stands at the mean of its clock pins. Where that falls on a
# macro or its halo, it moves out of the halo above or below, on the side
# where the middle pin lies.
proc branch_end {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set middle [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach box [macro_boxes] {
        lassign $box bx0 by0 bx1 by1
        if {$x <= $bx0 - $halo || $x >= $bx1 + $halo || $y <= $by0 - $halo || $y >= $by1 + $halo} continue
        set y [expr {$middle < ($by0 + $by1) / 2.0 ? $by0 - $halo : $by1 + $halo}]
    }
    return [list $x $y]
}

proc build_branch {group pins root_net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set end   [branch_end $pins]
    set path  [branch_path [$::core_mux getLocation] $end]
    puts "Branch $group path (um): [lmap point $path {format {(%.0f, %.0f)} {*}[lmap value $point {expr {$value / $dbu}}]}]"

    # Repeaters at even steps along the path from the mux
    set length [path_length $path]
    set count  [expr {max(1, int(ceil($length / ($::branch_step * $dbu))))}]
    set net $root_net
    for {set index 0} {$index < $count} {incr index} {
        lassign [point_along $path [expr {$length * $index / double($count)}]] x y
        set next [odb::dbNet_create $block sram_clock_${group}_stage_$index]
        $next setSigType CLOCK
        branch_buffer sram_clock_${group}_$index $::sram_branch_buffer $x $y $net $next
        set net $next
    }
    set driver [odb::dbNet_create $block sram_clock_$group]
    $driver setSigType CLOCK
    branch_buffer sram_clock_${group}_driver $::cts_root_buffer {*}$end $net $driver
    foreach iterm $pins { $iterm connect $driver }
}

# ------------------------------------------------------------------
# Branches across macros
# ------------------------------------------------------------------

source [file join $flow_dir clock_balance.tcl]
lassign [enter_round_macros $cts_cluster_size] entered extra moved
puts "Clock loads across macros moved to buffers at the way in: $entered, $extra of them a level deeper"
puts "Clock buffers across macros moved to the way in: $moved"
lassign [split_across_macros $sram_branch_buffer] split moved
puts "Clock nets split across macros: $split"
puts "Clock buffers moved across macros to their sinks: $moved"
puts "Clock buffers moved onto their branch: [straighten_branches $straighten_reach $straighten_detour]"
# A clock load across a macro from its driver goes to a buffer at most
# three levels up (clock_balance.tcl, branches across macros)
lassign [uncross_branches 3 $cts_cluster_size] handed inserted removed
puts "Clock loads handed across macros: $handed, through $inserted new buffers; buffers left without a load and removed: $removed"

# The mux drives the long wire up to the tree's root through a buffer beside
# it, which took 0.45 ns off every arrival. Inserted before the tree, the
# same buffer made the tree builder balance the whole tree against it.
set mux_location [$core_mux getLocation]
set trunk [insert_buffer -buffer_cell $cts_root_buffer -net [$root_net getName] -buffer_name core_clock_trunk \
    -location [list [expr {[lindex $mux_location 0] / double($dbu)}] [expr {[lindex $mux_location 1] / double($dbu) + 4}]]]
set root_net [[[$block findInst [get_full_name $trunk]] findITerm X] getNet]
set tree_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

set groups {}
foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    if {[string match aligner.* $name]} {
        dict lappend groups member $iterm
    } elseif {[string match *payload_bank* $name]} {
        dict lappend groups payload $iterm
    } else {
        dict lappend groups pointer $iterm
    }
}
dict for {group pins} $groups { build_branch $group $pins $root_net }
global_connect

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Tuning to the schedule
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

proc report_arrivals {title} {
    set core_values [dict values [slow_arrivals core_clk]]
    set cfg_values  [dict values [slow_arrivals cfg_clk]]
    puts "Arrivals at the slow corner, $title"
    puts [format "  core_clk registers %5d  mean %.3f  min %.3f  max %.3f" [llength $core_values] \
        [mean_of $core_values] [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values]]
    puts [format "  cfg_clk registers  %5d  mean %.3f  min %.3f  max %.3f" [llength $cfg_values] \
        [mean_of $cfg_values] [tcl::mathfunc::min {*}$cfg_values] [tcl::mathfunc::max {*}$cfg_values]]
    dict for {pin arrival} [sram_arrivals] { puts [format "  sram %-48s %.3f" $pin $arrival] }
}
report_arrivals "before tuning"

puts "Ways in fed from a level further up: [raise_late_entries 3 $leaf_tolerance $cts_cluster_size]"
report_arrivals "after the ways in"

# Gated branches to the register mean
balance_gates $balance_rounds $balance_tolerance $tune_fine_cell $cts_cluster_size
detailed_placement
estimate_parasitics -placement
report_arrivals "after gate balance"

# Leaf and upper buffers sized to a common target after the register mean
size_tree $leaf_cells $leaf_size_shift $upper_cells $upper_size_shift $leaf_tolerance $leaf_size_slew
detailed_placement
estimate_parasitics -placement
report_arrivals "after leaf sizes"

# Register leaves to the register mean
balance_leaves $leaf_rounds $leaf_tolerance $leaf_balance_cell $leaf_cells $leaf_antenna_reach $leaf_size_slew
detailed_placement
estimate_parasitics -placement
report_arrivals "after leaf balance"

# Delay cells go in at the head of a branch, ahead of its first load, until
# the branch's mean arrival is within the tolerance of its target. A coarse
# delay cell is used while more than 0.8 ns is missing.
proc tune_branch {name measure head_net load_pins target} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    for {set step 0} {$step < 40} {incr step} {
        set arrival [{*}$measure]
        set missing [expr {$target - $arrival}]
        if {$missing < $::tune_tolerance} break
        set cell [expr {$missing > 0.8 ? $::tune_coarse_cell : $::tune_fine_cell}]
        set driver [[$block findNet $head_net] getFirstOutput]
        set location [[$driver getInst] getLocation]
        set buffer [insert_buffer -buffer_cell $cell -net $head_net -load_pins $load_pins -buffer_name ${name}_delay \
            -location [list [expr {[lindex $location 0] / double($dbu) + 6}] [expr {[lindex $location 1] / double($dbu)}]]]
        set load_pins [list [get_full_name $buffer]/A]
        estimate_parasitics -placement
    }
    puts [format "Tuned %-16s target %.3f  arrival %.3f  delay cells %d" $name $target [{*}$measure] $step]
}

proc group_mean {group} {
    set values {}
    foreach inst [sram_instances] {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [[$iterm getNet] getName] ne "sram_clock_$group"} continue
            lappend values [pin_slow_arrival [get_pins [$inst getName]/$name]]
        }
    }
    return [mean_of $values]
}

proc cfg_mean {} { return [mean_of [dict values [slow_arrivals cfg_clk]]] }

set core_mean [mean_of [dict values [slow_arrivals core_clk]]]

# Delay cells only slow a branch down, so the register tree is delayed at
# its root until the latest SRAM branch can meet the advance. With the
# leaf balance of sg13g2_buf_8 cells the register mean settled at 2.317 ns,
# and the member and next-pointer branches came 0.136 and 0.088 ns after
# their target with no delay cell to remove. The cells stand at the tree's
# root buffer, so that the trunk buffer still drives the long wire to it.
set sram_latest [tcl::mathfunc::max {*}[lmap group [dict keys $groups] {group_mean $group}]]
set tree_target [expr {$sram_latest + $sram_clock_advance}]
set tree_pins   [lmap iterm $tree_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set tree_point  [[[lindex $tree_loads 0] getInst] getLocation]
set tree_cells  0
while {$core_mean < $tree_target - $tune_tolerance && $tree_cells < 8} {
    set buffer [insert_buffer -buffer_cell $leaf_balance_cell -net [$root_net getName] -load_pins $tree_pins \
        -buffer_name core_clock_tree_delay \
        -location [list [expr {[lindex $tree_point 0] / double($dbu)}] [expr {[lindex $tree_point 1] / double($dbu) + 4}]]]
    set tree_pins [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set core_mean [mean_of [dict values [slow_arrivals core_clk]]]
    incr tree_cells
}
puts [format "Register tree delayed by %d cells: mean %.3f, latest SRAM branch %.3f, target mean %.3f" \
    $tree_cells $core_mean $sram_latest $tree_target]

# cfg_clk registers at the core_clk mean
set cfg_net   [[$cfg_mux findITerm X] getNet]
set cfg_loads {}
foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} { lappend cfg_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
tune_branch cfg_clock cfg_mean [$cfg_net getName] $cfg_loads $core_mean

# SRAM branches at the advance before the mean
foreach group [dict keys $groups] {
    tune_branch sram_clock_$group [list group_mean $group] [$root_net getName] \
        [list sram_clock_${group}_0/A] [expr {$core_mean - $sram_clock_advance}]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "after tuning"

puts "core_clk mux at [[$block findInst core_clock_mux.mux] getLocation]"
write_stage 08_clock_tree
