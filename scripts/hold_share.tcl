# ------------------------------------------------------------------
# hold_share.tcl : hold buffer area by mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} { incr ::passed } else { incr ::failed }
    puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc stop {name detail} {
    result $name 0 $detail
    puts "$::passed passed, $::failed failed"
    exit 1
}

proc plain {name} { string map {\\ ""} $name }

# Cockle-DDE Specification, section 6.2
set share_limit_pct 8.0

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$project_dir/build/flow/final.odb"}]
if {![file readable $odb_file]} { stop inputs "cannot read $odb_file" }
puts "Database: $odb_file"

read_db $odb_file
define_corners slow
foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "Applying the fault case $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

foreach cell [get_lib_cells *] {
    if {[$cell is_buffer] || [$cell is_inverter]} { dict set repeater_masters [$cell name] 1 }
}

# Registers, latches, clock gates and SRAMs end a fanout cone
set endpoint_masters [dict create]
foreach inst [all_registers -cells] { dict set endpoint_masters [[$inst cell] name] 1 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} { dict set endpoint_masters [$master getName] 1 }
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Every cell from a clock port to the clock pins. Muxes and clock gates
# are passed through, and only buffers and inverters count as the tree.
set tree_cells [dict create]
proc walk_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
    set count 0
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::tree_cells [$inst getId]]} continue
            if {[dict exists $::repeater_masters $master]} {
                incr count
            } elseif {![string match sg13g2_mux2_* $master] && ![string match sg13g2_*lgcp_* $master]} {
                continue
            }
            dict set ::tree_cells [$inst getId] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $count
}

set core_buffers [walk_tree core_clk]
set cfg_buffers  [walk_tree cfg_clk]

# scan_clk reaches the same trees through the muxes, and its own cells
# are tree cells as well
walk_tree scan_clk
set tree_built [expr {$core_buffers > 0 && $cfg_buffers > 0}]
result clock_tree $tree_built "core_clk $core_buffers and cfg_clk $cfg_buffers tree buffers and inverters[expr {$tree_built ? "" : ", so hold repair has not run on a built tree"}]"

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are left out of the total
proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set hold_cells {}
set sram_delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
        [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area_of $inst]}]

    # Delay cells of the SRAM schedule belong to the clock tree
    set name [plain [$inst getName]]
    if {[string match sram_clk_* $name]} {
        incr sram_delay_cells
    } elseif {[string match hold* $name] && ![dict exists $tree_cells [$inst getId]]} {
        lappend hold_cells $inst
    }
}
if {$cell_area <= 0.0} { stop cell_area "no standard cells in $odb_file" }

# ------------------------------------------------------------------
# Modes reached
# ------------------------------------------------------------------

# A hold buffer counts in a mode when its fanout cone reaches an endpoint
# timed in that mode. func: flip-flop, latch and clock gate data pins,
# resets, SRAM inputs and output ports. shift: SCD pins and scan_out.
# Clock pins and SCE pins are held by the tree or by case analysis.
set clock_pins {CLK GATE_N A_CLK B_CLK}
proc pin_modes {pin} {
    if {$pin in $::clock_pins || $pin eq "SCE"} { return {} }
    if {$pin eq "SCD"} { return shift }
    return func
}

set modes_of [dict create]
proc net_modes {net} {
    set id [$net getId]
    if {[dict exists $::modes_of $id]} { return [dict get $::modes_of $id] }
    dict set ::modes_of $id {}
    set modes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend modes [expr {[string match scan_out* [plain [$bterm getName]]] ? "shift" : "func"}]
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[dict exists $::endpoint_masters [[$inst getMaster] getName]]} {
            lappend modes {*}[pin_modes [[$term getMTerm] getName]]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend modes {*}[net_modes [$out getNet]] }
        }
    }
    set modes [lsort -unique $modes]
    dict set ::modes_of $id $modes
    return $modes
}

set area [dict create func 0.0 shift 0.0 total 0.0]
set count [dict create func 0 shift 0 total 0]
set unreached 0
set masters [dict create]
foreach inst $hold_cells {
    set output ""
    foreach term [$inst getITerms] { if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output [$term getNet] } }
    set modes [expr {$output eq "" ? {} : [net_modes $output]}]
    if {![llength $modes]} { incr unreached }
    foreach mode [list total {*}$modes] {
        dict set area $mode [expr {[dict get $area $mode] + [area_of $inst]}]
        dict incr count $mode
    }
    dict incr masters [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------

puts [format "Standard-cell area %.0f um2 without macros, fill and decap cells" $cell_area]
set breakdown [join [lmap {master number} $masters {string cat "$number $master"}] ", "]
puts "Hold buffers by name hold*: [llength $hold_cells][expr {[llength $hold_cells] ? " ($breakdown)" : ""}],\
    $unreached reach no timed endpoint"
puts "SRAM schedule delay cells sram_clk_*: $sram_delay_cells, counted as clock tree"
if {![llength $hold_cells]} { puts "NOTE no hold buffers in $odb_file, so the share is zero only if hold repair has run" }
puts ""
puts [format "%-8s %8s %12s %9s" mode buffers area_um2 share_pct]
foreach mode {func shift total} {
    set share($mode) [expr {100.0 * [dict get $area $mode] / $cell_area}]
    puts [format "%-8s %8d %12.1f %9.3f" $mode [dict get $count $mode] [dict get $area $mode] $share($mode)]
}
puts ""

foreach mode {func shift} {
    result hold_share_$mode [expr {$share($mode) < $share_limit_pct}] \
        [format "%.3f%% of standard-cell area in %s mode, limit under %.0f%%" $share($mode) $mode $share_limit_pct]
}

set figures [list \
    cell_area_um2          [format %.0f $cell_area] \
    hold_buffers           [dict get $count total] \
    hold_share_func_pct    [format %.3f $share(func)] \
    hold_share_shift_pct   [format %.3f $share(shift)] \
    hold_share_total_pct   [format %.3f $share(total)] \
    sram_delay_cells       $sram_delay_cells]
foreach {name value} $figures { puts [format "FIGURE %-22s %10s" $name $value] }

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
