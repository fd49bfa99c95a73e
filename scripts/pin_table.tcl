# ------------------------------------------------------------------
# pin_table.tcl : pin table of the final database
# ------------------------------------------------------------------

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set table_file  $project_dir/doc/pin_table.rst

if {![info exists ::env(FLOW_OUT)] || ![file isfile $::env(FLOW_OUT)/final.odb]} {
    puts "FAIL no final database: FLOW_OUT/final.odb is missing"
    exit 1
}

# open.tcl sets the flow's own thread count, so the count given on the
# command line is put back after it
set threads [ord::thread_count]
source $project_dir/flow/open.tcl
set_thread_count $threads
open_checkpoint final

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set x0    [$die xMin]
set y0    [$die yMin]

proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

set faults   {}
set signals  {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { lappend faults "$name has an unplaced pin" }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend faults "$name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [list $name $boxes]
        continue
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes"
        continue
    }

    # Side from the die edge that the pin touches
    set box [lindex $boxes 0]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side West
    } elseif {[$box xMax] == [$die xMax]} {
        set side East
    } elseif {[$box yMin] == [$die yMin]} {
        set side South
    } elseif {[$box yMax] == [$die yMax]} {
        set side North
    }
    if {$side eq ""} {
        lappend faults "$name lies off the die edge at [um [$box xMin]] [um [$box yMin]]"
        continue
    }
    if {$side in {West East}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
        set shape "[um [$box getDY]] x [um [$box getDX]]"
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
        set shape "[um [$box getDX]] x [um [$box getDY]]"
    }

    set base $name
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    lappend signals [list $side $position $name $base $index $direction [[$box getTechLayer] getName] $shape]
}

if {![llength $signals]} { lappend faults "the database has no signal pin" }
if {![llength $supplies]} { lappend faults "the database has no supply pin" }
if {[llength $faults]} {
    puts "FAIL [llength $faults] ports without a usable pin, no table written"
    foreach fault [lrange $faults 0 19] { puts "  $fault" }
    exit 1
}

# Side order, then along each edge from its south or west end
set side_order {West South East North}
set signals [lsort -integer -index 1 $signals]
set signals [lsort -command {apply {{a b} {
    expr {[lsearch $::side_order [lindex $a 0]] - [lsearch $::side_order [lindex $b 0]]}
}}} $signals]

# Neighbouring bits of one bus share a row while their bit index steps by
# one in one sense and their pitch stays the same
set runs {}
set run  {}
foreach pin $signals {
    lassign $pin side position name base index direction layer
    set joined 0
    if {[llength $run] && $index ne ""} {
        lassign [lindex $run end] last_side last_position last_name last_base last_index last_direction last_layer
        if {$side eq $last_side && $base eq $last_base && $last_index ne "" &&
            $direction eq $last_direction && $layer eq $last_layer} {
            set step  [expr {$index - $last_index}]
            set pitch [expr {$position - $last_position}]
            if {[llength $run] == 1} {
                set joined [expr {abs($step) == 1}]
            } else {
                set before [lindex $run end-1]
                set joined [expr {$step == $last_index - [lindex $before 4] &&
                                  $pitch == $last_position - [lindex $before 1]}]
            }
        }
    }
    if {!$joined && [llength $run]} {
        lappend runs $run
        set run {}
    }
    lappend run $pin
}
lappend runs $run

# ------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------

# Straps of one net and layer share a row while their pitch and width stay
# the same. The span given is the part that every strap of the row covers.
set strap_rows {}
foreach supply [lsort -index 0 $supplies] {
    lassign $supply net boxes
    set straps {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box getDY] > [$box getDX]} {
            lappend straps [list $layer South-north [expr {([$box xMin] + [$box xMax]) / 2 - $x0}] [$box getDX] \
                [expr {[$box yMin] - $y0}] [expr {[$box yMax] - $y0}]]
        } else {
            lappend straps [list $layer West-east [expr {([$box yMin] + [$box yMax]) / 2 - $y0}] [$box getDY] \
                [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]]
        }
    }
    set straps [lsort -index 1 [lsort -index 0 [lsort -integer -index 2 $straps]]]
    set group {}
    foreach strap [concat $straps {{}}] {
        if {[llength $group]} {
            lassign [lindex $group end] layer direction position width
            set same [expr {[llength $strap] && [lindex $strap 0] eq $layer && [lindex $strap 1] eq $direction &&
                            [lindex $strap 3] == $width}]
            if {$same && [llength $group] > 1} {
                set pitch [expr {$position - [lindex $group end-1 2]}]
                set same [expr {[lindex $strap 2] - $position == $pitch}]
            }
            if {$same} {
                lappend group $strap
                continue
            }
            set low  [tcl::mathfunc::max {*}[lmap item $group {lindex $item 4}]]
            set high [tcl::mathfunc::min {*}[lmap item $group {lindex $item 5}]]
            set first [lindex $group 0 2]
            set last  [lindex $group end 2]
            set pitch   ""
            set centres [um $first]
            if {[llength $group] > 1} {
                set pitch   [um [expr {[lindex $group 1 2] - $first}]]
                set centres "[um $first] to [um $last]"
            }
            lappend strap_rows [list $net $layer $direction [llength $group] [um $width] $centres $pitch "[um $low] to [um $high]"]
        }
        set group {}
        if {[llength $strap]} { set group [list $strap] }
    }
}

# ------------------------------------------------------------------
# Document
# ------------------------------------------------------------------

# Simple reStructuredText table under its caption
proc table {caption header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list ".. table:: $caption" "" "   $rule"]
    set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    lappend lines [string trimright "   [format $format {*}$header]"] "   $rule"
    foreach row $rows {
        lappend lines [string trimright "   [format $format {*}$row]"]
    }
    lappend lines "   $rule" ""
    return $lines
}

set text {}
lappend text \
    ".. ------------------------------------------------------------------" \
    ".. pin_table.rst : cockle_dde pins of the final routed database" \
    ".. ------------------------------------------------------------------" \
    "" \
    ".. Generated by scripts/pin_table.tcl through make pin-table." \
    ".. Do not edit by hand." \
    "" \
    "======================" \
    "Cockle-DDE Pin Table" \
    "======================" \
    "" \
    "1 Outline" \
    "=========" \
    "" \
    "This document is generated from the final routed database of" \
    "``[$block getName]`` and must not be edited by hand. Every position is" \
    "given in um from the die's south-west corner. The outline is given in" \
    "Table 1." \
    ""
lappend text {*}[table "Table 1. Outline" {Figure {Value (um)}} [list \
    [list "Die" "[um [$die dx]] x [um [$die dy]]"] \
    [list "Core" "[um [$core dx]] x [um [$core dy]]"] \
    [list "Core south-west corner" "[um [expr {[$core xMin] - $x0}]], [um [expr {[$core yMin] - $y0}]]"] \
    [list "Core north-east corner" "[um [expr {[$core xMax] - $x0}]], [um [expr {[$core yMax] - $y0}]]"]]]

# Signal pins by side
set side_rows {}
foreach side $side_order {
    set pins [lmap pin $signals {expr {[lindex $pin 0] eq $side ? $pin : [continue]}}]
    if {![llength $pins]} continue
    set layers [lsort -unique [lmap pin $pins {lindex $pin 6}]]
    set shapes [lsort -unique [lmap pin $pins {lindex $pin 7}]]
    lappend side_rows [list $side [join $layers ", "] [llength $pins] [join $shapes ", "] \
        [um [lindex $pins 0 1]] [um [lindex $pins end 1]]]
}
lappend text \
    "2 Signal Pins" \
    "=============" \
    "" \
    "Every signal pin is one rectangle on the die edge. The pins of each" \
    "side are summarized in Table 2, where the shape is the pin's width" \
    "along the edge by its depth into the die, and the first and last" \
    "positions are pin centres along the edge." \
    ""
lappend text {*}[table "Table 2. Signal pins by side" \
    {Side Layer Pins {Shape (um)} {First (um)} {Last (um)}} $side_rows]

set pin_rows {}
foreach run $runs {
    lassign [lindex $run 0] side position name base index direction layer
    if {[llength $run] == 1} {
        lappend pin_rows [list $name $direction $side $layer [um $position] "" 1]
        continue
    }
    set last [lindex $run end]
    set pitch [expr {[lindex $run 1 1] - $position}]
    lappend pin_rows [list "$base\[$index:[lindex $last 4]\]" $direction $side $layer \
        "[um $position] to [um [lindex $last 1]]" [um $pitch] [llength $run]]
}
lappend text \
    "Table 3 gives the position of every signal pin, each side from its" \
    "south or west end. The position is the pin centre along its edge, in" \
    "x on the south and north sides and in y on the west and east sides." \
    "Neighbouring bits of a bus share one row while their pitch stays the" \
    "same, and the row gives the first and last pin in the order of the" \
    "bit range." \
    ""
lappend text {*}[table "Table 3. Signal pins" \
    {Port Dir Side Layer {Position (um)} {Pitch (um)} Pins} $pin_rows]

lappend text \
    "3 Supply Pins" \
    "=============" \
    "" \
    "The supply pins are straps, given in Table 4 by net. The position is" \
    "the strap centre across its run, and the span is the part of the run" \
    "that every strap of the row covers." \
    ""
lappend text {*}[table "Table 4. Supply straps" \
    {Net Layer Direction Straps {Width (um)} {Centres (um)} {Pitch (um)} {Span (um)}} $strap_rows]

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

# The table is written whole or not at all
set channel [open $table_file.new w]
puts -nonewline $channel [join [lrange $text 0 end-1] \n]
puts $channel ""
close $channel
file rename -force $table_file.new $table_file
puts [format "Pin table: %d signal pins in %d rows, %d supply rows, written to doc/pin_table.rst" \
    [llength $signals] [llength $pin_rows] [llength $strap_rows]]
