# ------------------------------------------------------------------
# final.tcl : final database and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

open_checkpoint 13_patch
global_connect

set block [ord::get_db_block]

# Net names
# The floorplan gives each tie cell and its net one name, while Verilog
# and SPEF keep instances and nets in one namespace, so such a net takes
# a suffix before the netlist is written
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "Nets renamed apart from an instance of the same name: $renamed"

set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { lappend fillers [[$inst getMaster] getName] }
}

write_db $out_dir/final.odb
write_verilog -remove_cells [lsort -unique $fillers] $out_dir/final.v
write_def $out_dir/final.def
