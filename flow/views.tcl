# ------------------------------------------------------------------
# views.tcl : hand-off views of the final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set stem      $views_dir/$design_top
set corner_names [lmap {name cell sram} $corners {set name}]
if {$view ni {def lef netlist spef sdc lib}} { error "unknown view $view" }
if {$view in {sdc lib} && $::env(VIEWS_PARASITICS) ni {spef placement}} { error "unknown parasitics $::env(VIEWS_PARASITICS)" }
file mkdir $views_dir

# A session reads the Liberty of the corners it times and nothing else,
# because write_timing_model takes every arc from the slowest loaded corner.
# An unrouted database has no SPEF, and VIEWS_PARASITICS=placement then
# estimates the wires from the placement instead.
proc open_views_db {corners} {
    read_db $::env(VIEWS_ODB)
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [corner_libs $corner] { read_liberty {*}$scope $lib }
        if {$::env(VIEWS_PARASITICS) eq "spef"} { read_spef {*}$scope $::stem.$corner.spef }
    }
    if {$::env(VIEWS_PARASITICS) eq "placement"} {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
}

# A mode's SDC, read on the built tree. Lines that start with a command in
# skip are left out. A name that matches nothing stops the view.
proc read_view_sdc {file {skip {}}} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach command $skip { regsub -all -line "^\\s*$command\\M.*$" $text {} text }

    set ::clock_tree_built 1
    utl::teeStringBegin
    set failed [catch { uplevel #0 $text } message]
    set log [utl::teeStringEnd]
    if {$failed} { error "$file: $message" }
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no (?:pins|ports|cells|nets|clocks) match).*$} $log]
    if {[llength $unmatched]} { error "$file names objects that do not exist:\n[join $unmatched \n]" }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# DEF and via count for the GDS stream
# ------------------------------------------------------------------

# Each via box of a supply wire and each via of a routed wire becomes one
# via instance in the streamed top cell
if {$view eq "def"} {
    read_db $::env(VIEWS_ODB)
    set block [ord::get_db_block]

    set supply_vias 0
    set signal_vias 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { if {[$box isVia]} { incr supply_vias } }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} { incr signal_vias }
        }
    }
    puts "Vias: $supply_vias on special wires, $signal_vias on routed wires"

    file mkdir $views_dir/stream
    set channel [open $views_dir/stream/$design_top.vias w]
    puts $channel [expr {$supply_vias + $signal_vias}]
    close $channel
    write_def $views_dir/stream/$design_top.def
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $::env(VIEWS_ODB)
    write_abstract_lef -bloat_occupied_layers $stem.lef
}

# ------------------------------------------------------------------
# Netlist without fill
# ------------------------------------------------------------------

if {$view eq "netlist"} {
    read_db $::env(VIEWS_ODB)
    set spacers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
        }
    }
    write_verilog -remove_cells $spacers $stem.v
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's rules hold a single process model. The nominal extraction is
# the typical view, and each signed-off corner gets a copy with the
# sign-off's capacitance scale.
if {$view eq "spef"} {
    source [file join $flow_dir extraction.tcl]
    read_db $::env(VIEWS_ODB)
    extract_kit_corners $stem
}

# ------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------

if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    open_views_db $corner_names
    read_view_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp -digits 4 $stem.$mode.sdc
}

# ------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------

# The driving cell of the clock ports would be counted into every arc,
# so the model is made without the SDC's set_driving_cell
if {$view eq "lib"} {
    set corner $::env(VIEW_CORNER)
    open_views_db $corner
    read_view_sdc $::env(VIEW_SDC) set_driving_cell
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $stem.$corner.lib
}
