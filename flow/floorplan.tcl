# ------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, tracks and rows
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

read_views
read_verilog $out_dir/01_synth.v
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------

# ABC's buffers go before sizing, so that placement and repair start from
# the logic alone
remove_buffers

# Tie cells
# A register without a reset holds its RESET_B high through a tie cell.
# The bits of one register share a tie cell, eight at most (the kit's
# fanout limit), so that 4,168 such pins on route-30's netlist do not take
# a cell each. Every other pin, SRAM pins above all, keeps a tie cell of
# its own, since a shared one on an SRAM edge broke the 0.38 ns fast-corner
# slew limit at placement.
proc tie_group {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [[$term getMTerm] getName] ne "RESET_B"} {
        return "[$inst getName]/[[$term getMTerm] getName]"
    }
    regsub {\$_.*$} [$inst getName] {} register
    regsub {\\\[[0-9]+\\\]$} $register {} register
    return $register
}

proc share_tie_cells {master_name pin_name fanout} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach term [$net getITerms] {
            if {[$term getInst] eq $inst} continue
            dict lappend groups [tie_group $term] [list [[$term getInst] getName] $term]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set count 0
    foreach group [lsort -dictionary [dict keys $groups]] {
        set loads [lsort -dictionary -index 0 [dict get $groups $group]]
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set tie [odb::dbInst_create $block $master ${master_name}_$count]
            set net [odb::dbNet_create $block ${master_name}_$count]
            [$tie findITerm $pin_name] connect $net
            foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] { [lindex $load 1] connect $net }
            incr count
        }
    }
    puts "$master_name: [dict size $groups] groups on $count cells"
}

share_tie_cells {*}$tie_low 8
share_tie_cells {*}$tie_high 8

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Standard-cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
set synth_cell_area $cell_area

set site       [[$block getDataBase] findMaster sg13g2_inv_1]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was fixed at RTL freeze (specification section 8.1). Later
# netlists keep it and report their own starting utilization.
lassign $floor_core_size core_width core_height
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "Starting utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x    [expr {round($floor_die_margin / $site_width) * $site_width}]
set margin_y    [expr {round($floor_die_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc macro_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

lassign [macro_size RM_IHPSG13_2P_512x32_c2_bm_bist] member_width  member_height
lassign [macro_size RM_IHPSG13_1P_512x64_c2_bm_bist] payload_width payload_height
lassign [macro_size RM_IHPSG13_1P_256x64_c2_bm_bist] descriptor_width descriptor_height
lassign [macro_size RM_IHPSG13_2P_256x16_c2_bm_bist] pointer_width pointer_height

# West and north anchored macros snap outward from their neighbours, east
# anchored ones inward, so no gap falls below two halos.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set west   $margin_x
set south  $margin_y
set east   [expr {$margin_x + $core_width}]
set north  [expr {$margin_y + $core_height}]
set grid   0.005

set member_top_y     [snap_down [expr {$north - $member_height}] $grid]
set member_bottom_y  [snap_down [expr {$member_top_y - $member_channel - $member_height}] $grid]
set member_second_x  [snap_up [expr {$west + $member_width + $macro_gap}] $site_width]
set descriptor_x     [snap_up [expr {$member_second_x + $member_width + $macro_gap}] $site_width]
set descriptor_y     [snap_down [expr {$north - $descriptor_height}] $grid]
set pointer_y        [snap_down [expr {$descriptor_y - $pointer_gap - $pointer_height}] $grid]
set payload_second_x [snap_down [expr {$east - $payload_width}] $site_width]
set payload_first_x  [snap_down [expr {$payload_second_x - $macro_gap - $payload_width}] $site_width]
set payload_top_y    [snap_up [expr {$south + $payload_height + $payload_channel}] $grid]

# Slots in the order of the instances' names within each group
set slots [dict create \
    member_top     [list $west $member_top_y     $member_second_x $member_top_y] \
    member_bottom  [list $west $member_bottom_y  $member_second_x $member_bottom_y] \
    descriptor     [list $descriptor_x $descriptor_y] \
    next_pointer   [list $descriptor_x $pointer_y] \
    payload_top    [list $payload_first_x $payload_top_y $payload_second_x $payload_top_y] \
    payload_bottom [list $payload_first_x $south $payload_second_x $south]]

set pending [sram_instances]
foreach {group master count orientation} $macro_groups {
    set members [lrange [lmap inst $pending {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}] 0 [expr {$count - 1}]]
    if {[llength $members] != $count} { error "$group needs $count instances of $master, found [llength $members]" }
    foreach inst $members {x y} [dict get $slots $group] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "%-14s %-48s %8.2f %8.2f %s" $group [$inst getName] $x $y $orientation]
        set pending [lsearch -all -inline -not -exact $pending $inst]
    }
}
if {[llength $pending]} { error "SRAMs without a place: [lmap inst $pending {$inst getName}]" }

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { error "$name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        set space [expr {round(2 * $macro_halo * $dbu)}]
        if {[$box xMin] < $x1 + $space && [$box xMax] + $space > $x0 && [$box yMin] < $y1 + $space && [$box yMax] + $space > $y0} {
            error "$name and $other_name are closer than two halos"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set ingress_low  [expr {$member_bottom_y + $member_height}]
set ingress_high $member_top_y
set egress_low   [expr {$south + $payload_height}]
set egress_high  $payload_top_y
set south_low    [expr {$west + 100.0}]
set south_high   [expr {$payload_first_x - $macro_halo}]

set_io_pin_constraint -pin_names [port_names $pin_west]  -region left:$ingress_low-$ingress_high
set_io_pin_constraint -pin_names [port_names $pin_east]  -region right:$egress_low-$egress_high
set_io_pin_constraint -pin_names [port_names $pin_south] -region bottom:$south_low-$south_high

set placed_ports [concat [port_names $pin_west] [port_names $pin_east] [port_names $pin_south]]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} { error "port [get_full_name $port] has no side" }
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

set summary [open $out_dir/reports/floorplan_summary.txt w]
puts $summary [format "%-24s %12.0f" synth_cell_area_um2 $synth_cell_area]
puts $summary [format "%-24s %12.0f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %12.2f" core_width_um $core_width]
puts $summary [format "%-24s %12.2f" core_height_um $core_height]
close $summary

report_design_area
write_stage 02_floorplan
