# ------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival groups for tuning
# ------------------------------------------------------------------

# Arrivals come from the propagated tree at the slow corner, midway between
# early and late, as the port budgets measure them
proc slow_arrivals {clock} {
    set found {}
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} { return {} }
    dict for {pin corners} [dict get $latencies $clock] {
        if {![dict exists $corners slow]} continue
        set inst [$pin instance]
        set cell [[$inst cell] name]
        if {[string match RM_IHPSG13_* $cell] || [string match sg13g2_dll* $cell]} continue
        dict set found [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
    return $found
}

proc mean_of {values} {
    if {![llength $values]} { error "no arrivals to average" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sram_arrivals {} {
    set found {}
    foreach inst [sram_instances] {
        foreach name {A_CLK B_CLK} {
            if {[$inst findITerm $name] eq "NULL"} continue
            set pin [get_pins [$inst getName]/$name]
            dict set found [$inst getName]/$name [pin_slow_arrival $pin]
        }
    }
    return $found
}

proc pin_slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    foreach clock {core_clk cfg_clk} {
        if {[dict exists $times $clock slow]} { return [expr {[dict get $times $clock slow] * 1e9}] }
    }
    error "no slow arrival at [sta::get_full_name $pin]"
}
