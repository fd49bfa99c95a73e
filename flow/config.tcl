# ------------------------------------------------------------------
# config.tcl : cockle_dde flow settings by stage
# ------------------------------------------------------------------

set design_top   cockle_dde
set thread_count 8
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set site_name    CoreSite

set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

# The SRAM library is searched first. The platform's copies of the 1P views
# give max_capacitance in farads (6.4e-14), which the resizer reads as zero,
# and the sign-off configuration names the same library views.
proc kit_view {name kind suffix} {
    foreach folder [list $::sram_dir $::platform_dir] {
        set path $folder/$kind/$name$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name"
}

# Corner, standard-cell Liberty corner, SRAM Liberty corner. The SRAM fast view
# is characterized at -55 C and stands in for the -40 C corner.
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

proc corner_libs {corner} {
    foreach {name cell_corner sram_corner} $::corners {
        if {$name ne $corner} continue
        set libs [list $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
        foreach master $::sram_masters { lappend libs [kit_view $master lib _$sram_corner.lib] }
        return $libs
    }
    error "unknown corner $corner"
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_period_ps  8510
# Delay-driven mapping with area recovery against the clock period (&nf),
# which keeps the synthesized area 22,000 um2 under the older map command,
# and no buffering or sizing in ABC, whose fixed load model upsized gates
# that placement repair sizes again against placed wires
set synth_abc_script $flow_dir/abc_map.script
set synth_driver     sg13g2_buf_4
set synth_load_ff    6.0
set tie_high         {sg13g2_tiehi L_HI}
set tie_low          {sg13g2_tielo L_LO}

# Scan flops come from scan_replace, clock gates and lockups from the RTL and
# the stitch, and pads belong to the chip.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dllr*
    sg13g2_dlh*
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set floor_utilization 0.53
set floor_aspect      0.5
set floor_core_size   {2864.16 1432.62}
set floor_die_margin  10.0
set macro_halo        40.0
set macro_gap         [expr {2 * $macro_halo}]
# The descriptor's read pins face the next-pointer macro. Two halos alone
# left no row for its capture registers, which stood below the next
# pointers, and 15 read nets ran round that macro (up to 0.159 pF for
# the SRAM's 0.064 pF, route-14). About 30 um of rows now lie between.
set pointer_gap       110.24

# Channel heights from the placed area of the logic that each channel holds
# (specification section 8.3): member buffers 195 um, payload banks 226 um
set member_channel    195.0
set payload_channel   226.0

# Orientation by group. Every SRAM has its signal pins on the bottom edge in
# R0, so MX turns them to the top edge.
#   group       master                               count  orientation
set macro_groups {
    member_top     RM_IHPSG13_2P_512x32_c2_bm_bist  2  R0
    member_bottom  RM_IHPSG13_2P_512x32_c2_bm_bist  2  MX
    payload_top    RM_IHPSG13_1P_512x64_c2_bm_bist  2  R0
    payload_bottom RM_IHPSG13_1P_512x64_c2_bm_bist  2  MX
    descriptor     RM_IHPSG13_1P_256x64_c2_bm_bist  1  R0
    next_pointer   RM_IHPSG13_2P_256x16_c2_bm_bist  1  R0
}

set pin_hor_layer  Metal3
set pin_ver_layer  Metal2
set pin_west       {in_*}
set pin_east       {slot_* eg_*}
set pin_south      {s_axi_* core_clk cfg_clk scan_clk core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}

# Routing tracks on the cell grid (site 0.48 by row 3.78)
set track_x_pitch 0.48
set track_y_pitch 0.42

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Strap sizing against the specification's 3%, 36 mV on each rail. The
# route-3 workload draws 61.9 mW (51.6 mA at 1.2 V), and with every rail
# stacked at each strap the drop to the worst VDD point splits as follows.
#   TopMetal1 strap, 4 um at 0.021 ohm/sq, is 5.3 mohm/um. It carries up
#   to 0.8 mA next to a feed point and drops 0.15 mV to the worst point.
#   A via stack has 10 cuts in each of Via1 to Via4 (2 ohm a level) and 4
#   in TopVia1 (1 ohm). The busiest stack carries 0.18 mA through 9 ohm,
#   1.65 mV.
#   Metal1 rail, 0.44 um at 0.135 ohm/sq, is 0.31 ohm/um, and the densest
#   100 um span between stacks adds 0.36 mV.
# The worst VDD point drops 2.16 mV (0.18%) and VSS 2.02 mV, so the widths
# are set by current density (TopMetal1 15 mA/um, Metal5 2 mA/um) and by
# the SRAM supply pins. The hazard is a rail that loses its stacks. One rail
# below RAM2 and RAM3, fed from one end over 1470 um, dropped 54.5 mV.
set pdn_rail_width      0.44
set pdn_top_width       4.0
set pdn_top_pitch       100.0
set pdn_top_offset      20.0

# Metal5 straps run parallel to the rails, so each is centred between two
# rails (a pitch of 16 rows, offset to mid-row). A strap over a rail blocks
# that rail's via stack to TopMetal1 and pdngen stops with PDN-0179.
set pdn_strap_width     2.0
set pdn_strap_pitch     60.48
set pdn_strap_spacing   28.24
set pdn_strap_offset    17.01
set pdn_macro_pitch     30.0
set pdn_macro_offset    10.0
set pdn_feed_pitch      200.0

# pdngen keeps the core grid's straps and stacks this far from each SRAM.
# It is one row (3.78 um) short of the placement halo, so the rail of the
# last row beside a macro keeps its stacks wherever the rows end.
set pdn_macro_halo      [expr {$macro_halo - 3.78}]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      8
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_high    sg13g2_tiehi

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Cells average 36% outside macros and halos; a higher target keeps each unit
# beside its macros instead of spreading it over the core.
set place_density        0.60
set port_buffer          sg13g2_buf_4
set clock_ports          {core_clk cfg_clk scan_clk}
set place_timing_driven  1

# Repair margins from the spread between estimates and the routed
# extraction with the fitted wire RC (Cockle-DDE Flow Runs, RC Calibration).
# Every endpoint that failed at sign-off read at most +0.54 ns at global
# route, and two thirds of them at most +1.0 ns at placement. Hold missed by
# 0.043 ns at sign-off with a margin of 0.03 ns.
set place_setup_margin   1.0
set route_setup_margin   0.55
set hold_margin          0.10
set wns_target           -0.43
set sram_clock_advance   1.2

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_min_layer Metal2
set route_max_layer Metal5
# Metal3 and Metal5 keep more of their capacity. The payload channel's
# line and round buses overflowed Metal5 by one track east of the bank
# gap, and Metal3 overflowed where the member and payload blocks overlap.
# Metal2 and Metal3 are held back for pin access only over the rows: the
# keep-outs and the gaps between macros hold no cells, so there they keep
# Metal4's share. Over the rows the two shares combine to 0.65 and 0.45.
set route_adjust     {Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.0}
set route_row_adjust {Metal2 0.59 Metal3 0.35}

set antenna_diode       sg13g2_antennanp
set antenna_iterations  5
set antenna_margin      30
set antenna_rounds      3
set route_iterations    64
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
