# ------------------------------------------------------------------
# hold_faults.tcl : hold buffers on every functional flop input
# ------------------------------------------------------------------

# rejects: hold_share_func

# One sg13g2_dlygate4sd3_1 in front of the D pin of every scan flop
# takes about 12% of the standard-cell area, all of it in func mode.
# Ten more in front of SCD pins stay far inside the shift limit.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_count 0

proc hold_cell {term} {
    set source [$term getNet]
    if {$source eq "NULL"} return
    set name hold_case_[incr ::delay_count]
    set net [odb::dbNet_create $::block $name]
    set cell [odb::dbInst_create $::block $::delay_master $name]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $term disconnect
    $term connect $net
}

set scan_inputs 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    hold_cell [$inst findITerm D]
    if {[incr scan_inputs] <= 10} { hold_cell [$inst findITerm SCD] }
}
puts "Inserted $delay_count delay cells named hold_case_*"
