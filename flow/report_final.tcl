# ------------------------------------------------------------------
# report_final.tcl : routed timing by mode with extracted wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

set mode $::env(REPORT_MODE)
open_checkpoint final
set ::clock_tree_built 1
read_constraints $mode
read_spef $::env(REPORT_SPEF)

set reports $out_dir/reports
report_slacks "Routed, $mode"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/final_setup.$mode.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/final_hold.$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.$mode.txt
