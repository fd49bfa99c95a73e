# ------------------------------------------------------------------
# skew_faults.tcl : one SRAM and one loop register off schedule
# ------------------------------------------------------------------

# rejects: sram_bank2 loop_hunt_state

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delay_count 0

proc delay_clock_pin {inst pin_name} {
    set term [$inst findITerm $pin_name]
    set source [$term getNet]
    set name skew_case_[incr ::delay_count]
    set net [odb::dbNet_create $::block $name]
    set cell [odb::dbInst_create $::block $::delay_master $name]
    set box [$term getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $term disconnect
    $term connect $net
    puts "Delay cell $name in front of [$inst getName]/$pin_name"
}

# Payload bank 2 taken off its branch onto the core_clk port, ahead of
# the clock mux and the whole tree, so it is clocked far too early
foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { lappend banks $inst }
}
set bank_clock [[lindex $banks 2] findITerm A_CLK]
$bank_clock disconnect
$bank_clock connect [[$block findBTerm core_clk] getNet]
puts "Clock pin [[lindex $banks 2] getName]/A_CLK moved onto the core_clk port"

# First state register of the cHEC hunt behind a sg13g2_dlygate4sd1_1,
# about 0.3 ns at the slow corner
foreach inst [$block getInsts] {
    if {[string match {delineator.state\[0\]$*} [string map {\\ ""} [$inst getName]]]} { delay_clock_pin $inst CLK }
}
