# ------------------------------------------------------------------
# cockle_dde.func.sdc : functional mode, core_clk and cfg_clk
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# cfg_clk is core_clk divided by two at the chip clock unit with its rising
# edges aligned, so both are created on their ports and timed together.
create_clock -name core_clk -period 8.51  [get_ports core_clk]
create_clock -name cfg_clk  -period 17.02 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk cfg_clk}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: the clock muxes pass core_clk and cfg_clk
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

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
set core_reference [at_mean_arrival core_clk]
set cfg_reference  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------
# Ingress, west, core_clk
# ------------------------------------------------------------------

set_input_delay {*}$core_reference -max 3.8 [get_ports in_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports in_*]

# ------------------------------------------------------------------
# Slot requests and egress, east, core_clk
# ------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 4.3 [get_ports slot_*]
set_input_delay  {*}$core_reference -min 0.0 [get_ports slot_*]
set_output_delay {*}$core_reference -max 3.4 [get_ports eg_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports eg_*]

# ------------------------------------------------------------------
# AXI4-Lite, south, cfg_clk
# ------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$cfg_reference -max 9.0 $axi_inputs
set_input_delay  {*}$cfg_reference -min 0.0 $axi_inputs
set_output_delay {*}$cfg_reference -max 9.0 $axi_outputs
set_output_delay {*}$cfg_reference -min 0.0 $axi_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# core_rst_n and cfg_rst_n are asynchronous and clear both stages of their
# two-flop synchronizers. The bound keeps each port-to-synchronizer path
# within half a core_clk period. Through the second stage's clear arc, which
# is not timed, each pin also reaches the input of its edge-aligned reset copy,
# a flop that is read only at clock edges and needs no exception.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# An asynchronous reset release has no hold requirement at the port
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# scan_in reaches only scan data pins, which scan_en = 0 deselects, so its
# value has no effect in functional mode. The kit's setup and hold arcs on SCD
# do not depend on SCE, and holding scan_in constant keeps those pins out of
# functional timing. The shift mode times them.
set_case_analysis 0 [get_ports scan_in*]
