# ------------------------------------------------------------------
# cockle_dde.shift.sdc : scan shift mode, scan_clk
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: both clock muxes pass scan_clk and every flop takes SCD
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the test controller holds both resets inactive
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data slew limit of the Cockle-DDE Specification, section 6.3
set_max_transition 1.0 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# ------------------------------------------------------------------
# Every port against scan_clk
# ------------------------------------------------------------------

set fixed_ports {core_clk cfg_clk scan_clk scan_en test_mode core_rst_n cfg_rst_n}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $fixed_ports} { lappend data_inputs $port }
}

set_input_delay  {*}$scan_reference -max 16.0 $data_inputs
set_input_delay  {*}$scan_reference -min 0.0  $data_inputs
set_output_delay {*}$scan_reference -max 16.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0  [all_outputs]
