# ------------------------------------------------------------------
# rc_table.tcl : wire estimates against extraction, worst nets
# ------------------------------------------------------------------

# Each database needs its own openroad session, so the script runs
# itself once a stage (RC_STAGE) and then joins the stage tables

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]

set build   $::env(RC_BUILD)
set reports $out_dir/reports
set stage   [expr {[info exists ::env(RC_STAGE)] ? $::env(RC_STAGE) : "all"}]
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 2}]

set net_count      100
set endpoint_count 2000
set settings [list stock $platform_dir/setRC.tcl calibrated $flow_dir/wire_rc.tcl]

# ------------------------------------------------------------------
# Sessions and tables
# ------------------------------------------------------------------

# One corner is loaded, as sign-off times one corner a session
proc open_stage {odb tree_built} {
    read_db $odb
    define_corners slow
    foreach lib [corner_libs slow] { read_liberty -corner slow $lib }
    set ::clock_tree_built $tree_built
    read_constraints func
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::route_min_layer-$::route_max_layer
}

proc write_csv {name header rows} {
    set channel [open $::reports/$name w]
    puts $channel [join $header ,]
    foreach row $rows { puts $channel [join $row ,] }
    close $channel
}

proc read_csv {name} {
    set channel [open $::reports/$name]
    set header [split [gets $channel] ,]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach key $header value [split $line ,] { dict set row $key $value }
        lappend rows $row
    }
    close $channel
    return $rows
}

proc members {iterator} {
    set found {}
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

proc number {value {digits 4}} {
    if {$value eq "" || ![string is double -strict $value]} { return "" }
    format %.${digits}f $value
}

proc femto {farads} { expr {$farads * 1e15} }

proc transpose {columns} {
    set rows {}
    foreach value [lindex $columns 0] index [lsearch -all [lindex $columns 0] *] {
        lappend rows [lmap column $columns { lindex $column $index }]
    }
    return $rows
}

# ------------------------------------------------------------------
# Net measurements
# ------------------------------------------------------------------

proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach pin [members [$net pin_iterator]] {
        if {[$pin is_driver]} { lappend drivers $pin } elseif {[$pin is_load]} { lappend loads $pin }
    }
    list $drivers $loads
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : ""}
}

# Net delay to a sink is the arrival there less the arrival at the
# driver, for the worse of the two edges
proc wire_delay {driver sink} {
    set delay ""
    foreach edge {rise fall} {
        set from [get_property $driver arrival_max_$edge]
        set to   [get_property $sink arrival_max_$edge]
        if {![string is double -strict $from] || ![string is double -strict $to]} continue
        if {$delay eq "" || $to - $from > $delay} { set delay [expr {$to - $from}] }
    }
    return $delay
}

proc sink_of {loads} {
    set worst ""
    set worst_slack ""
    foreach pin $loads {
        set slack [slack_of $pin]
        if {$slack eq ""} continue
        if {$worst eq "" || $slack < $worst_slack} { set worst $pin; set worst_slack $slack }
    }
    return $worst
}

# Wire capacitance, total capacitance, slack at the driver and delay to
# the named sink under whatever parasitics are loaded
proc measure_net {name sink_name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { return [list "" "" "" ""] }
    set scene [sta::find_scene slow]
    lassign [net_pins $net] drivers loads
    set driver [lindex $drivers 0]
    set sink [sta::find_pin $sink_name]
    if {$sink eq "NULL" || [$sink net] ne $net} { set sink [sink_of $loads] }
    set delay [expr {$driver ne "" && $sink ne "" ? [wire_delay $driver $sink] : ""}]
    set slack [expr {$driver ne "" ? [slack_of $driver] : ""}]
    list [number [femto [sta::Net_wire_capacitance $net $scene max]] 2] \
         [number [femto [sta::Net_capacitance $net $scene max]] 2] \
         [number $slack] [number $delay]
}

# Steiner length of every net. Placement estimates are made at 1 fF and
# 1 ohm a micrometre, so the wire capacitance in fF is the length in um.
proc steiner_lengths {} {
    set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
    set_wire_rc -clock  -resistance 1e-3 -capacitance 1e-3
    estimate_parasitics -placement
    set scene [sta::find_scene slow]
    set lengths {}
    foreach net [get_nets *] {
        dict set lengths [get_full_name $net] [femto [sta::Net_wire_capacitance $net $scene max]]
    }
    return $lengths
}

proc half_perimeter {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { return "" }
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} { return "" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}
}

set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_names   {Via1 Via2 Via3 Via4}
set cut_above   {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}

# Routed length on each layer and vias by cut layer. A segment's box runs
# half a width past each end, so its length is the long side less the
# short side.

proc routed_layers {db_net} {
    set wire [$db_net getWire]
    set found {}
    foreach name [concat $::layer_names $::cut_names] { dict set found $name 0 }
    if {$wire eq "NULL"} { return $found }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
                set cut [dict get $::cut_above [[$via getBottomLayer] getName]]
                if {[dict exists $found $cut]} { dict incr found $cut }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $found $layer]} continue
            set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin])) / 1000.0}]
            dict set found $layer [expr {[dict get $found $layer] + $length}]
        }
    }
    return $found
}

proc global_layers {db_net} {
    set found {}
    set lengths [grt::route_layer_lengths $db_net]
    set tech [ord::get_db_tech]
    foreach name [concat $::layer_names $::cut_names] {
        set value [lindex $lengths [[$tech findLayer $name] getNumber]]
        if {$value eq ""} { set value 0 }
        if {$name in $::layer_names} { set value [expr {$value / 1000.0}] }
        dict set found $name $value
    }
    return $found
}

# ------------------------------------------------------------------
# Endpoints, clock pins and the whole design
# ------------------------------------------------------------------

proc pin_or_port {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [lindex [get_ports -quiet $name] 0] }
    return $pin
}

proc endpoint_slacks {names} {
    lmap name $names {
        set pin [pin_or_port $name]
        expr {$pin eq "" || $pin eq "NULL" ? "" : [number [slack_of $pin]]}
    }
}

proc clock_pins {} {
    lsort [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
}

proc clock_arrivals {names} {
    lmap name $names {
        set pin [sta::find_pin $name]
        expr {$pin eq "NULL" ? "" : [number [get_property $pin arrival_max_rise]]}
    }
}

proc design_slack {} {
    set scene [sta::find_scene slow]
    list [number [sta::time_sta_ui [sta::worst_slack_scene $scene max]] 3] \
         [number [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] 3]
}

# Per-net values of an estimate, keyed by the routed stage's worst nets
proc measure_worst {worst} {
    lmap row $worst { measure_net [dict get $row net] [dict get $row sink] }
}

proc worst_nets {} { read_csv rc_worst.csv }
proc worst_endpoints {} { lmap row [read_csv rc_endpoints_routed.csv] { dict get $row endpoint } }

# ------------------------------------------------------------------
# Routed design: extraction and the worst nets
# ------------------------------------------------------------------

if {$stage eq "routed"} {
    open_stage $build/flow/final.odb 1
    read_spef $build/signoff/parasitics/slow_1p08V_125C.spef
    set scene [sta::find_scene slow]

    # Every routed net, for the fit of the layer values
    set net_rows {}
    set candidates {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND}} continue
        lassign [net_pins $net] drivers loads
        set driver [lindex $drivers 0]
        set kind [expr {$driver ne "" && [sta::is_clock $driver] ? "clock" : "signal"}]
        set layers [routed_layers $db_net]
        set routed 0.0
        foreach layer $layer_names { set routed [expr {$routed + [dict get $layers $layer]}] }
        if {$routed == 0} continue
        set row [list $name $kind [expr {[llength $loads] + 1}] [number $routed 2]]
        foreach layer $layer_names { lappend row [number [dict get $layers $layer] 2] }
        foreach cut $cut_names { lappend row [dict get $layers $cut] }
        lappend row [number [femto [sta::Net_wire_capacitance $net $scene max]] 3] [number [rsz::sum_parasitic_network_resist $net] 2]
        lappend net_rows $row
        if {$kind eq "signal" && $driver ne ""} {
            set slack [slack_of $driver]
            if {$slack ne ""} { lappend candidates [list $name $slack] }
        }
    }

    # Worst data nets by the setup slack at their driver
    set worst_rows {}
    set rank 0
    foreach candidate [lrange [lsort -real -index 1 [lsort -index 0 $candidates]] 0 [expr {$net_count - 1}]] {
        set name [lindex $candidate 0]
        set net [sta::find_net $name]
        lassign [net_pins $net] drivers loads
        set sink [get_full_name [sink_of $loads]]
        set routed 0.0
        set layers [routed_layers [sta::sta_to_db_net $net]]
        foreach layer $layer_names { set routed [expr {$routed + [dict get $layers $layer]}] }
        lassign [measure_net $name $sink] wire_ff total_ff slack delay
        lappend worst_rows [list [incr rank] $name [get_full_name [lindex $drivers 0]] $sink \
            [expr {[llength $loads] + 1}] $slack [number [half_perimeter $name] 2] "" \
            [number $routed 2] $wire_ff $total_ff [number [rsz::sum_parasitic_network_resist $net] 2] $delay]
    }

    # Worst endpoints, clock arrivals and design slack
    set ends [sta::find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1]
    set endpoints [lmap end $ends { get_full_name [get_property $end endpoint] }]
    set slacks [endpoint_slacks $endpoints]
    set order [lsort -real -indices $slacks]
    set endpoints [lmap index [lrange $order 0 [expr {$endpoint_count - 1}]] { lindex $endpoints $index }]
    set endpoint_columns [list $endpoints [endpoint_slacks $endpoints]]
    set endpoint_header {endpoint extracted_ns}
    set clocks [clock_pins]
    set clock_columns [list $clocks [clock_arrivals $clocks]]
    set clock_header {pin extracted_ns}
    set summary [list [concat routed extracted [design_slack]]]

    # Steiner lengths, then the placement estimates on the same netlist.
    # An estimate replaces the parasitics read from the SPEF.
    set steiner [steiner_lengths]
    set net_rows [lmap row $net_rows { linsert $row 3 [number [dict get $steiner [lindex $row 0]] 2] }]
    set worst_rows [lmap row $worst_rows { lreplace $row 7 7 [number [dict get $steiner [lindex $row 1]] 2] }]
    set worst_header {rank net driver sink pins slack_ns hpwl_um steiner_um routed_um wire_ff total_ff res_ohm delay_ns}
    foreach {name file} $settings {
        source $file
        estimate_parasitics -placement
        lappend summary [concat routed placement_$name [design_slack]]
        lappend endpoint_header placement_${name}_ns
        lappend endpoint_columns [endpoint_slacks $endpoints]
        lappend clock_header placement_${name}_ns
        lappend clock_columns [clock_arrivals $clocks]
        lappend worst_header ${name}_wire_ff ${name}_delay_ns
        set worst_rows [lmap row $worst_rows measured [measure_worst [lmap row $worst_rows { dict create net [lindex $row 1] sink [lindex $row 3] }]] {
            concat $row [lindex $measured 0] [lindex $measured 3]
        }]
    }

    write_csv rc_routed_nets.csv [concat {net kind pins steiner_um routed_um} $layer_names $cut_names {wire_ff res_ohm}] $net_rows
    write_csv rc_worst.csv $worst_header $worst_rows
    write_csv rc_endpoints_routed.csv $endpoint_header [transpose $endpoint_columns]
    write_csv rc_clock_routed.csv $clock_header [transpose $clock_columns]
    write_csv rc_slack_routed.csv {stage source wns_ns tns_ns} $summary
}

# ------------------------------------------------------------------
# Placed and globally routed databases under each setting
# ------------------------------------------------------------------

# read_guides gives no parasitics (GRT-0008), so the globally routed
# database is routed again with the flow's own layers and adjustments.
# Its last global route was a full route of this same placement.
if {$stage in {place global_route}} {
    set worst [worst_nets]
    set endpoints [worst_endpoints]
    if {$stage eq "place"} {
        open_stage $build/flow/07_place.odb 0
        set steiner [steiner_lengths]
    } else {
        open_stage $build/flow/10_global_route.odb 1
        set_route_resources
        global_route -congestion_iterations 30
        set clocks [clock_pins]

        # Every routed net by layer, for the fit against global route lengths
        set global_rows {}
        foreach net [get_nets *] {
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] in {POWER GROUND}} continue
            set layers [global_layers $db_net]
            lappend global_rows [concat [list [get_full_name $net]] [lmap name [concat $layer_names $cut_names] { dict get $layers $name }]]
        }
        write_csv rc_global_nets.csv [concat net $layer_names $cut_names] $global_rows
        set clock_columns [list $clocks]
        set clock_header {pin}
    }

    # Lengths of the worst nets at this stage
    set length_rows {}
    foreach row $worst {
        set name [dict get $row net]
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            lappend length_rows [list $name "" ""]
        } elseif {$stage eq "place"} {
            lappend length_rows [list $name [number [half_perimeter $name] 2] [number [dict get $steiner $name] 2]]
        } else {
            set layers [global_layers [sta::sta_to_db_net $net]]
            set length 0.0
            foreach layer $layer_names { set length [expr {$length + [dict get $layers $layer]}] }
            lappend length_rows [list $name [number [half_perimeter $name] 2] [number $length 2]]
        }
    }

    set estimate [expr {$stage eq "place" ? "-placement" : "-global_routing"}]
    set endpoint_columns [list $endpoints]
    set endpoint_header {endpoint}
    set net_header {net hpwl_um length_um}
    set summary {}
    foreach {name file} $settings {
        source $file
        estimate_parasitics $estimate
        lappend summary [concat $stage $name [design_slack]]
        lappend endpoint_header ${name}_ns
        lappend endpoint_columns [endpoint_slacks $endpoints]
        lappend net_header ${name}_wire_ff ${name}_total_ff ${name}_slack_ns ${name}_delay_ns
        set length_rows [lmap row $length_rows measured [measure_worst $worst] { concat $row $measured }]
        if {$stage eq "global_route"} {
            lappend clock_header ${name}_ns
            lappend clock_columns [clock_arrivals $clocks]
        }
    }

    write_csv rc_nets_$stage.csv $net_header $length_rows
    write_csv rc_endpoints_$stage.csv $endpoint_header [transpose $endpoint_columns]
    write_csv rc_slack_$stage.csv {stage source wns_ns tns_ns} $summary
    if {$stage eq "global_route"} { write_csv rc_clock_$stage.csv $clock_header [transpose $clock_columns] }
}

# ------------------------------------------------------------------
# Layer fit and joined tables
# ------------------------------------------------------------------

# Least squares by the normal equations. Each row holds the terms and
# then the measured value.
proc least_squares {rows} {
    set size [expr {[llength [lindex $rows 0]] - 1}]
    set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
    foreach row $rows {
        set value [lindex $row end]
        for {set i 0} {$i < $size} {incr i} {
            set term [lindex $row $i]
            if {$term == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                lset matrix $i $j [expr {[lindex $matrix $i $j] + $term * [lindex $row $j]}]
            }
            lset matrix $i $size [expr {[lindex $matrix $i $size] + $term * $value}]
        }
    }
    # A term that never occurs (Metal1 here) is given no value
    set unused {}
    for {set i 0} {$i < $size} {incr i} {
        if {[lindex $matrix $i $i] == 0} { lset matrix $i $i 1.0; lappend unused $i }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k $i} {$k < $size} {incr k} {
            if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} { set pivot $k }
        }
        set swap [lindex $matrix $i]
        lset matrix $i [lindex $matrix $pivot]
        lset matrix $pivot $swap
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
            for {set j $i} {$j <= $size} {incr j} {
                lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $size} {incr i} {
        lappend solution [expr {$i in $unused ? "" : [lindex $matrix $i $size] / [lindex $matrix $i $i]}]
    }
    return $solution
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    if {![llength $sorted]} { return "" }
    lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
}

proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc column {rows key} { lmap row $rows { dict get $row $key } }

# Differences between two columns where both hold a number
proc differences {rows estimate reference} {
    set found {}
    foreach row $rows {
        set from [dict get $row $estimate]
        set to [dict get $row $reference]
        if {[string is double -strict $from] && [string is double -strict $to]} { lappend found [expr {$from - $to}] }
    }
    return $found
}

proc spread_line {title values} {
    format "%-40s %6d  mean %7.3f  p50 %7.3f  p90 %7.3f  p99 %7.3f  max %7.3f  min %7.3f" $title [llength $values] \
        [mean $values] [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] \
        [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]
}

if {$stage eq "join"} {
    set nets [read_csv rc_routed_nets.csv]
    set lines {}

    # Fits of the extraction against three length measures: the detailed
    # routes (layer values), the global routes (what its estimate sees)
    # and the Steiner trees (what placement sees)
    set global_lengths [dict create]
    foreach row [read_csv rc_global_nets.csv] { dict set global_lengths [dict get $row net] $row }
    set fits {}
    foreach kind {signal clock} {
        set selected [lmap row $nets { expr {[dict get $row kind] eq $kind ? $row : [continue]} }]
        set global [lmap row $selected { expr {[dict exists $global_lengths [dict get $row net]] ? [dict get $global_lengths [dict get $row net]] : [continue]} }]
        set matched [lmap row $selected { expr {[dict exists $global_lengths [dict get $row net]] ? $row : [continue]} }]
        foreach basis {routed global steiner} {
            set source [expr {$basis eq "global" ? $global : $selected}]
            set reference [expr {$basis eq "global" ? $matched : $selected}]
            set wire_terms [expr {$basis eq "steiner" ? {steiner_um pins} : $layer_names}]
            set via_terms [expr {$basis eq "steiner" ? {} : $cut_names}]
            set resistance [least_squares [lmap row $source target $reference {
                concat [lmap name [concat $wire_terms $via_terms] { dict get $row $name }] [dict get $target res_ohm]
            }]]
            set capacitance [least_squares [lmap row $source target $reference {
                concat [lmap name $wire_terms { dict get $row $name }] [dict get $target wire_ff]
            }]]
            foreach name [concat $wire_terms $via_terms] value $resistance {
                set index [lsearch $wire_terms $name]
                lappend fits [list $kind $basis $name [number $value] [expr {$index >= 0 ? [number [lindex $capacitance $index]] : ""}]]
            }
        }
        set totals {}
        foreach key [concat {steiner_um routed_um wire_ff res_ohm} $layer_names] {
            dict set totals $key [tcl::mathop::+ {*}[column $selected $key]]
        }
        set global_total 0.0
        foreach row $global { foreach name $layer_names { set global_total [expr {$global_total + [dict get $row $name]}] } }
        set matched_total [tcl::mathop::+ {*}[column $matched routed_um]]
        lappend lines [format "%-6s nets %6d  routed/steiner %.3f  global/routed %.3f  C %.4f fF/um  R %.3f ohm/um per routed um" \
            $kind [llength $selected] [expr {[dict get $totals routed_um] / [dict get $totals steiner_um]}] \
            [expr {$global_total / $matched_total}] \
            [expr {[dict get $totals wire_ff] / [dict get $totals routed_um]}] [expr {[dict get $totals res_ohm] / [dict get $totals routed_um]}]]
        lappend lines [concat "$kind routed layer share" [lmap name $layer_names { format "%s %.3f" $name [expr {[dict get $totals $name] / [dict get $totals routed_um]}] }]]
    }
    write_csv rc_layers.csv {kind basis term res_ohm cap_ff} $fits

    # Worst nets across the stages
    set placed [dict create]
    foreach row [read_csv rc_nets_place.csv] { dict set placed [dict get $row net] $row }
    set routed_global [dict create]
    foreach row [read_csv rc_nets_global_route.csv] { dict set routed_global [dict get $row net] $row }
    set table {}
    foreach row [read_csv rc_worst.csv] {
        set name [dict get $row net]
        set place_row [expr {[dict exists $placed $name] ? [dict get $placed $name] : {}}]
        set global_row [expr {[dict exists $routed_global $name] ? [dict get $routed_global $name] : {}}]
        set out [list [dict get $row rank] $name [dict get $row sink] [dict get $row pins] [dict get $row slack_ns]]
        foreach {source key} {place hpwl_um place length_um global length_um routed routed_um} {
            set values [dict get [dict create place $place_row global $global_row routed $row] $source]
            lappend out [expr {[dict exists $values $key] ? [dict get $values $key] : ""}]
        }
        set steiner [lindex $out 6]
        lappend out [expr {[string is double -strict $steiner] && $steiner > 0 ? [number [expr {[dict get $row routed_um] / $steiner}] 3] : ""}]
        foreach setting {stock calibrated} {
            foreach {source key} [list place ${setting}_wire_ff global ${setting}_wire_ff] {
                set values [dict get [dict create place $place_row global $global_row] $source]
                lappend out [expr {[dict exists $values $key] ? [dict get $values $key] : ""}]
            }
        }
        lappend out [dict get $row wire_ff] [dict get $row total_ff] [dict get $row res_ohm]
        foreach setting {stock calibrated} {
            foreach source {place global} {
                set values [dict get [dict create place $place_row global $global_row] $source]
                set key ${setting}_delay_ns
                lappend out [expr {[dict exists $values $key] ? [dict get $values $key] : ""}]
            }
        }
        lappend out [dict get $row delay_ns]
        lappend table $out
    }
    write_csv rc_table.csv {rank net sink pins slack_ns placed_hpwl_um placed_steiner_um global_um routed_um detour
        placed_stock_wire_ff global_stock_wire_ff placed_calibrated_wire_ff global_calibrated_wire_ff extracted_wire_ff extracted_total_ff extracted_res_ohm
        placed_stock_delay_ns global_stock_delay_ns placed_calibrated_delay_ns global_calibrated_delay_ns extracted_delay_ns} $table

    # Endpoint slack against extraction
    set reference [dict create]
    set routed_ends [read_csv rc_endpoints_routed.csv]
    foreach row $routed_ends { dict set reference [dict get $row endpoint] [dict get $row extracted_ns] }
    foreach count {100 2000} {
        foreach setting {stock calibrated} {
            set key placement_${setting}_ns
            if {![dict exists [lindex $routed_ends 0] $key]} continue
            lappend lines [spread_line "routed, placement $setting, worst $count" [differences [lrange $routed_ends 0 $count-1] $key extracted_ns]]
        }
        foreach stage_name {place global_route} {
            set rows [lrange [read_csv rc_endpoints_$stage_name.csv] 0 $count-1]
            set rows [lmap row $rows { dict set row extracted_ns [dict get $reference [dict get $row endpoint]] }]
            foreach setting {stock calibrated} {
                if {![dict exists [lindex $rows 0] ${setting}_ns]} continue
                lappend lines [spread_line "$stage_name $setting, worst $count" [differences $rows ${setting}_ns extracted_ns]]
            }
        }
    }

    # Clock arrivals against extraction
    set reference [dict create]
    set routed_clocks [read_csv rc_clock_routed.csv]
    foreach row $routed_clocks { dict set reference [dict get $row pin] [dict get $row extracted_ns] }
    foreach setting {stock calibrated} {
        set key placement_${setting}_ns
        if {[dict exists [lindex $routed_clocks 0] $key]} { lappend lines [spread_line "clock, routed, placement $setting" [differences $routed_clocks $key extracted_ns]] }
    }
    set rows [lmap row [read_csv rc_clock_global_route.csv] {
        if {![dict exists $reference [dict get $row pin]]} continue
        dict set row extracted_ns [dict get $reference [dict get $row pin]]
    }]
    foreach setting {stock calibrated} {
        if {[dict exists [lindex $rows 0] ${setting}_ns]} { lappend lines [spread_line "clock, global_route $setting" [differences $rows ${setting}_ns extracted_ns]] }
    }

    foreach name {routed place global_route} {
        foreach row [read_csv rc_slack_$name.csv] { lappend lines [format "%-14s %-22s WNS %8s  TNS %10s" {*}[dict values $row]] }
    }
    set channel [open $reports/rc_summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# ------------------------------------------------------------------
# Stages in turn
# ------------------------------------------------------------------

if {$stage eq "all"} {
    foreach name {routed place global_route join} {
        puts "rc_table: $name"
        set ::env(RC_STAGE) $name
        exec openroad -no_splash -exit [info script] > $reports/rc_$name.log 2>@1
    }
    puts [exec cat $reports/rc_summary.txt]
}
