# ------------------------------------------------------------------
# clock_config.tcl : cells and limits of the clock trees
# ------------------------------------------------------------------

# The clock-tree stage and the ECO read these settings, and no stage before
# the tree does, so a change here rebuilds from the tree on.

# The kit's fanout limit of 8 binds the tree, so leaves take 8 sinks at most.
# Given only a list, the tree builder takes sg13g2_buf_16 for its leaves
# and its wire segments (CTS-0051, CTS-0049): 2,118 of them in release
# 1.1, 30.2 mW of its 66.4 mW on the workload, 19.0 mW of that in 1,611
# leaves. Built of sg13g2_buf_8 segments and sg13g2_buf_4 leaves, the
# tree's arrivals spread from 1.80 to 2.59 ns, and the leaf balance added
# 2,253 delay cells (14.5 mW); with sg13g2_buf_8 leaves it added 1,259,
# 7.5 mW. The builder therefore keeps its balanced tree of
# sg13g2_buf_16, and each leaf is sized afterwards to a common target
# among the leaf cells (clock_balance.tcl, leaf sizes), with the slew at
# its registers held within leaf_size_slew (ns) at the slow corner.
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_tree_buffer      sg13g2_buf_16
set cts_sink_buffer      sg13g2_buf_16
set leaf_cells           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_size_shift      0.0
set leaf_size_slew       0.18
set leaf_antenna_reach   150.0
set upper_cells          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upper_size_shift     0.0
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  400

# The SRAM clock pins hang on their own branch from the core_clk root, and
# both it and the cfg_clk tree are set by delay cells to the schedule
set sram_branch_buffer   sg13g2_buf_8
set tune_coarse_cell     sg13g2_dlygate4sd1_1
set tune_fine_cell       sg13g2_buf_2
set tune_tolerance       0.03
set balance_tolerance    0.08
set balance_rounds       4

# Register leaves are delayed to within the tolerance of the register
# mean, and upper clock buffers that stand farther than these distances
# (um) from their loads, or off their way, are moved onto it. A delay
# cell ends the wire that fed the leaf before it, so its input gate
# carries that wire's antenna ratio. A sg13g2_buf_2 (0.21 um2 of gate)
# on a gated root read 314 on Metal2 for 200 (route-14), so the cell is
# a sg13g2_buf_8 (0.73 um2) unless the leaf stands within
# leaf_antenna_reach of its driver and is a sg13g2_buf_4 or smaller,
# where the smallest leaf cell serves. An early leaf is sized down first.
set leaf_tolerance       0.05
set leaf_balance_cell    sg13g2_buf_8
set leaf_rounds          12
set straighten_reach     250.0
set straighten_detour    200.0
