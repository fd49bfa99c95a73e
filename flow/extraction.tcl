# ------------------------------------------------------------------
# extraction.tcl : routed extraction at the sign-off corners
# ------------------------------------------------------------------

# The kit's rules give nominal capacitance. The slow corner reads it 12%
# higher and the fast corner 12% lower, as the sign-off extraction does.
set extraction_cap_scale {slow 1.12 fast 0.88}

# Cut resistances as the technology LEF gives them. The extraction reads
# the database, which holds whatever estimate values were last set there
# (setRC.tcl left 2 ohm a via for the kit's 20).
proc kit_cut_resistances {} {
    set found [dict create]
    set layer ""
    set type  ""
    set file [open $::tech_lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} { set type ""; continue }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer ""; continue }
        regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
        if {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $file
    if {![dict size $found]} { error "no cut resistance in $::tech_lef" }
    return $found
}

# Nominal extraction into stem.spef and one copy a corner, stem.CORNER.spef,
# with its capacitance unit scaled
proc extract_kit_corners {stem} {
    set tech [ord::get_db_tech]
    set kept [dict create]
    dict for {layer ohms} [kit_cut_resistances] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} continue
        dict set kept $layer [$cut getResistance]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    dict for {layer ohms} $kept { [$tech findLayer $layer] setResistance $ohms }
    write_spef $stem.spef

    set unit [exec grep -m1 {^\*C_UNIT} $stem.spef]
    if {$unit ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit in $stem.spef: $unit" }
    foreach {corner scale} $::extraction_cap_scale {
        exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $stem.spef > $stem.$corner.spef
    }
}
