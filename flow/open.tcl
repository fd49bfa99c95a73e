# ------------------------------------------------------------------
# open.tcl : kit views, corners and constraints for each stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports
set_thread_count $thread_count

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters { read_lef [kit_view $master lef .lef] }
    read_corners
}

proc read_corners {} {
    define_corners {*}[lmap {name cell sram} $::corners {set name}]
    foreach {name cell_corner sram_corner} $::corners {
        foreach lib [corner_libs $name] { read_liberty -corner $name $lib }
    }
}

proc open_checkpoint {name} {
    read_db $::out_dir/$name.odb
    read_corners
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing. The flow stops on it
# instead, so that a stale constraint never reaches sign-off. The flow
# repairs against the functional mode with shift timing beside it, and
# reports each signed-off mode on its own.
proc read_constraints {{mode flow}} {
    set sdc_files [dict get [dict create \
        flow  [list $::project_dir/constraints/cockle_dde.func.sdc $::flow_dir/scan_timing.tcl] \
        func  [list $::project_dir/constraints/cockle_dde.func.sdc] \
        shift [list $::project_dir/constraints/cockle_dde.shift.sdc]] $mode]
    if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
        lappend sdc_files $::flow_dir/sram_schedule.tcl
    }
    foreach file $sdc_files {
        utl::teeStringBegin
        set failed [catch { source $file } message]
        set text [utl::teeStringEnd]
        if {$failed} { error "$file: $message" }
        set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no (?:pins|ports|cells|nets|clocks) match).*$} $text]
        if {[llength $unmatched]} { error "$file names objects that do not exist:\n[join $unmatched \n]" }
    }
    source $::flow_dir/wire_rc.tcl
}

# check_setup must find no unconstrained endpoint, unclocked register, loop
# or bad generated clock. Every register sees scan_clk beside its functional
# clock in the flow, so multiple clocks are expected. Before the stitch every
# SCD and SCE pin is open, and those may be passed over.
proc check_constraints {{skip_open_pins 0}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set problems {}
    set skipped 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} continue
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        if {$skip_open_pins && [string match "*unconstrained endpoints*" $section]} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [$pin net] eq "NULL"} {
                incr skipped
                continue
            }
        }
        lappend problems "$section $name"
    }
    if {$skipped} { puts "Passed over $skipped open scan pins" }
    if {[llength $problems]} { error "check_setup:\n[join [lrange $problems 0 19] \n]" }
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# ------------------------------------------------------------------
# Routing resources
# ------------------------------------------------------------------

proc set_route_resources {} {
    foreach {layer adjustment} $::route_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach box [row_areas] {
        foreach {layer adjustment} $::route_row_adjust {
            set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
        }
    }
}

# Rows of one x extent that abut are merged into one box, in microns. The
# boxes stop two routing cells short of the west and east core edges. Beside
# a port pin Metal3 has no capacity, and an adjustment there wraps to a huge
# capacity instead (GRT-0113).
proc row_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round(2 * 15 * $::track_x_pitch * $dbu)}]
    set west [expr {[$core xMin] + $margin}]
    set east [expr {[$core xMax] - $margin}]
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set span [list [expr {max([$box xMin], $west)}] [expr {min([$box xMax], $east)}]]
        dict lappend spans $span [list [$box yMin] [$box yMax]]
    }
    set areas {}
    dict for {span ranges} $spans {
        lassign $span x0 x1
        set ranges [lsort -integer -index 0 $ranges]
        lassign [lindex $ranges 0] y0 y1
        foreach range [lrange $ranges 1 end] {
            lassign $range low high
            if {$low <= $y1} {
                set y1 [expr {max($y1, $high)}]
                continue
            }
            lappend areas [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
            lassign $range y0 y1
        }
        lappend areas [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    }
    return $areas
}

proc write_stage {name} {
    write_db $::out_dir/$name.odb
}

proc report_slacks {title} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "%-28s setup WNS %8.3f  TNS %10.3f  hold WNS %8.3f  TNS %9.3f" $title \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}
