# ------------------------------------------------------------------
# power_breakdown.tcl : workload power by class
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow open.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
    return $::env($name)
}

# Inputs
set odb_file      [need POWER_ODB]
set activity_file [need POWER_ACTIVITY]
set report_dir    [need POWER_OUT]
set spef_file     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [list $odb_file $activity_file] {
    if {![file readable $file]} { puts "Error: cannot read $file"; exit 1 }
}
if {$spef_file ne "" && ![file readable $spef_file]} { puts "Error: cannot read $spef_file"; exit 1 }
file mkdir $report_dir

read_db $odb_file
define_corners typ
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters { read_liberty -corner typ [kit_view $master lib _typ_1p20V_25C.lib] }
set ::clock_tree_built 1
source $project_dir/constraints/cockle_dde.func.sdc
set_propagated_clock [all_clocks]

# The flow's wire RC is fitted for the slow extraction, at 1.12 times the
# nominal capacitance; the typical corner takes the nominal. wire_rc.tcl
# stops on a session without its corners once its tables are read.
catch { source $flow_dir/wire_rc.tcl }
foreach {layer resistance capacitance} $wire_rc_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance / 1.12}]
}
foreach {via resistance} $wire_rc_vias { set_layer_rc -via $via -resistance $resistance }
foreach {wire resistance capacitance} $wire_rc_wires {
    set_wire_rc -$wire -resistance $resistance -capacitance [expr {$capacitance / 1.12}]
}

# Without a SPEF the parasitics are estimated, and the report says so
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The file keeps its values in the sign-off's namespace
namespace eval ::so {}
source $activity_file

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------

# Pins that the activity file does not name take what OpenSTA propagates
# from the clocks and the named pins, and are counted in the report.

proc master_of {inst} { [$inst getMaster] getName }
proc is_register {master} { expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} }
proc is_tree_cell {master} { expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} }
proc is_gate_cell {master} { expr {[string match sg13g2_*gcp* $master] || [string match sg13g2_mux2* $master]} }

# Walk forward from each clock port. A buffer, inverter or delay cell is a
# tree cell one level deeper than its driver; a clock mux passes the clock
# from its data inputs, a gating cell from its clock input.
set tree_level  [dict create]
set gate_cells  [dict create]
set clock_sinks [dict create]
set sram_sinks  [dict create]
set queue {}
foreach port {core_clk cfg_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { puts "Error: no port $port"; exit 1 }
    lappend queue [list [$bterm getNet] 0 ""]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [master_of $inst]
        set pin    [[$iterm getMTerm] getName]
        if {[string match RM_IHPSG13_* $master]} {
            dict set sram_sinks $name/$pin $level
            continue
        }
        if {[string match sg13g2_antenna* $master]} continue
        if {[is_register $master]} {
            if {$pin in {CLK GATE_N GATE}} { dict set clock_sinks $name [list $level $gate] }
            continue
        }
        if {[is_gate_cell $master]} {
            if {[string match sg13g2_mux2* $master] && $pin eq "S"} continue
            if {[string match sg13g2_*gcp* $master] && $pin ne "CLK"} continue
            if {[dict exists $gate_cells $name]} continue
            dict set gate_cells $name $level
            set next_gate [expr {[string match sg13g2_*gcp* $master] ? $name : $gate}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $level $next_gate] }
            }
            continue
        }
        if {[is_tree_cell $master]} {
            if {[dict exists $tree_level $name]} continue
            dict set tree_level $name [expr {$level + 1}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$level + 1}] $gate] }
            }
            continue
        }
        puts "Error: clock reaches $name/$pin ($master), which is neither a tree cell, a gate nor a sink"
        exit 1
    }
}

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------

set classes {clock_tree clock_gates reg_clock reg_data logic repair sram other}
foreach class $classes { set dynamic($class) 0.0; set count($class) 0 }
set leakage_total 0.0
set unmodelled {}
set total 0.0
set register_names {}
set table [open $report_dir/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [master_of $inst]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        lappend unmodelled $master
        continue
    }
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage all
    if {[dict exists $tree_level $name]} {
        set class clock_tree
    } elseif {[dict exists $gate_cells $name]} {
        set class clock_gates
    } elseif {[is_register $master]} {
        set class reg_data
        lappend register_names [get_full_name $sta_inst]
        set power([get_full_name $sta_inst]) $internal
    } elseif {[string match RM_IHPSG13_* $master]} {
        set class sram
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set class repair
    } elseif {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] || [string match sg13g2_antenna* $master] \
              || [string match sg13g2_tie* $master]} {
        set class other
    } else {
        set class logic
    }
    set dynamic($class) [expr {$dynamic($class) + $internal + $switching}]
    incr count($class)
    set leakage_total [expr {$leakage_total + $leakage}]
    set total [expr {$total + $all}]
    set inst_class($name) $class
    set inst_dynamic($name) [expr {$internal + $switching}]
    puts $table [join [list $name $master $class $internal $switching $leakage $all] \t]
}
close $table

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set activity_names [regexp -all -line {^set "::so::activity} [read [set handle [open $activity_file]]]]
close $handle
set ::said {}
proc say {text} { lappend ::said $text }
proc mw {watts} { format %.3f [expr {$watts * 1000.0}] }

# Clock tree by depth and cell
say ""
say "Clock tree by depth and cell (dynamic power)"
set by_level [dict create]
dict for {name level} $tree_level {
    set key [list $level [master_of [$block findInst $name]]]
    dict incr by_level $key
    set tree_power($key) [expr {[info exists tree_power($key)] ? $tree_power($key) : 0.0}]
    set tree_power($key) [expr {$tree_power($key) + $inst_dynamic($name)}]
}
say [format "%5s %-22s %6s %9s" depth cell cells power_mw]
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $by_level]]] {
    say [format "%5d %-22s %6d %9s" {*}$key [dict get $by_level $key] [mw $tree_power($key)]]
}
set by_cell [dict create]
dict for {name level} $tree_level {
    set master [master_of [$block findInst $name]]
    dict incr by_cell $master
    set cell_power($master) [expr {([info exists cell_power($master)] ? $cell_power($master) : 0.0) + $inst_dynamic($name)}]
}
say "Clock tree by cell"
foreach master [lsort [dict keys $by_cell]] {
    say [format "      %-22s %6d %9s" $master [dict get $by_cell $master] [mw $cell_power($master)]]
}

# A leaf drives register clock pins only; every other tree cell is upper
set by_role [dict create]
dict for {name level} $tree_level {
    set inst [$block findInst $name]
    set role leaf
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {![dict exists $clock_sinks [[$load getInst] getName]]} { set role upper }
        }
    }
    set key [list $role [master_of $inst]]
    dict incr by_role $key
    set role_power($key) [expr {([info exists role_power($key)] ? $role_power($key) : 0.0) + $inst_dynamic($name)}]
}
say "Clock tree by role (leaf: drives register clock pins only)"
foreach key [lsort [dict keys $by_role]] {
    say [format "      %-6s %-22s %6d %9s" {*}$key [dict get $by_role $key] [mw $role_power($key)]]
}

# Clock gates: registers behind each, and the duty of its enable
set behind [dict create]
dict for {name info} $clock_sinks {
    lassign $info level gate
    if {$gate ne ""} { dict incr behind $gate }
}
set gated [tcl::mathop::+ 0 {*}[dict values $behind]]
set sinks [dict size $clock_sinks]
say ""
say [format "Register clock pins: %d, behind a clock gate: %d (%.1f%%)" $sinks $gated [expr {100.0 * $gated / max(1, $sinks)}]]
set gates [open $report_dir/clock_gates.tsv w]
puts $gates "gate\tregisters\tenable_duty\tenable_density_per_s"
set groups [dict create]
dict for {gate registers} $behind {
    set pin [sta::find_pin $gate/GATE]
    lassign [get_property $pin activity] density duty origin
    puts $gates [join [list $gate $registers $duty $density] \t]
    regsub -all {\\?\[[0-9]+\\?\]} $gate {[*]} group
    dict lappend groups $group [list $registers $duty]
}
close $gates
say [format "%-64s %5s %9s %10s" "clock gates (indices folded)" gates registers "mean duty"]
dict for {group entries} $groups {
    set registers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set duty [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    say [format "%-64s %5d %9d %10.4f" $group [llength $entries] $registers $duty]
}

# Ungated registers by the name's first part, with those whose output
# changes in fewer than 1% of the clock's cycles
set free [dict create]
set rare [dict create]
set cycle_rate [expr {1.0e9 / [get_property [get_clocks core_clk] period]}]
dict for {name info} $clock_sinks {
    lassign $info level gate
    if {$gate ne ""} continue
    set inst [$block findInst $name]
    if {[regexp {^_[0-9]+_$} $name]} {
        # Registers that synthesis left unnamed are known by their output's net
        regsub {\\?\[[0-9]+\\?\]$} [[[$inst findITerm Q] getNet] getName] {} base
        set unit "top: $base"
    } else {
        set unit [lindex [split $name .] 0]
    }
    dict incr free $unit
    dict incr rare $unit 0
    set output [$inst findITerm Q]
    if {$output eq "NULL"} continue
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[get_property $pin lib_pin_name] ne "Q"} continue
        if {[lindex [get_property $pin activity] 0] < 0.01 * $cycle_rate} { dict incr rare $unit }
    }
}
say [format "Registers clocked on every cycle, by unit %16s" "rarely changed"]
dict for {unit registers} $free { say [format "      %-30s %6d %9d" $unit $registers [dict get $rare $unit]] }

# SRAM enables
say ""
say "SRAM enables on the workload (duty: share of time high)"
foreach inst [sram_instances] {
    set line [format "      %-44s" [$inst getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_(MEN|WEN|REN)$} $pin]} continue
        lassign [get_property [sta::find_pin [$inst getName]/$pin] activity] density duty origin
        append line [format "  %s %.4f" $pin $duty]
    }
    say $line
}

# Pins that the activity file did not name
set left 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        if {$origin ne "user"} { incr left }
    }
}
say ""
say "Pins without the file's activity (propagated or from a clock): $left"

# The registers' clock share is what is left of their internal power with
# every pin but the clock at zero activity
set register_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf* || ref_name =~ sg13g2_df* || ref_name =~ sg13g2_dl*"]
set register_cells [lmap cell $register_cells {expr {[info exists power([get_full_name $cell])] ? $cell : [continue]}}]
if {[llength $register_cells] != [llength $register_names]} {
    puts "Error: [llength $register_names] registers in the database, [llength $register_cells] found again by cell"
    exit 1
}
set pins {}
foreach inst $register_cells {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} continue
        lappend pins $pin
    }
}
foreach pin $pins { sta::set_power_pin_activity $pin 0 0 }
foreach inst $register_cells {
    lassign [sta::instance_power $inst $scene] internal switching leakage all
    set clock_part [expr {min($internal, $power([get_full_name $inst]))}]
    set dynamic(reg_clock) [expr {$dynamic(reg_clock) + $clock_part}]
    set dynamic(reg_data)  [expr {$dynamic(reg_data) - $clock_part}]
}
set count(reg_clock) $count(reg_data)


# Classes, printed first
set lines $::said
set ::said {}
say "Database:   $odb_file"
say "Parasitics: $parasitics"
say "Activity:   $activity_file ($activity_names pins and ports named)"
say "Corner:     typical (1.20 V, 25 C), func mode, propagated clocks"
set kinds [lsort -unique $unmodelled]
say "Instances without a Liberty cell: [llength $unmodelled] ([join $kinds {, }])"
say ""
say [format "%-14s %8s %11s" class cells power_mw]
set labels {clock_tree "clock tree" clock_gates "clock gates" reg_clock "reg clock" reg_data "reg data" logic logic repair repair sram sram other other}
set sum 0.0
foreach class $classes {
    say [format "%-14s %8d %11s" [dict get $labels $class] $count($class) [mw $dynamic($class)]]
    set sum [expr {$sum + $dynamic($class)}]
}
say [format "%-14s %8s %11s" leakage "" [mw $leakage_total]]
say [format "%-14s %8s %11s" total "" [mw [expr {$sum + $leakage_total}]]]
say [format "%-14s %8s %11s" "(instances)" "" [mw $total]]

foreach line $lines { say $line }
puts [join $::said \n]

set handle [open $report_dir/power_breakdown.txt w]
puts $handle [join $::said \n]
close $handle
