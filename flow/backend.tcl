# ----------------------------------------------------------------------------
# backend.tcl
# Settings of the stages from scan stitching to GDS
# ----------------------------------------------------------------------------

# These stages read their settings here, so that a change to them rebuilds nothing
# ahead of the stitched database.

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

set scan_chain_count      4
set scan_domain_order     {d1 ua core ub d3 d2}
set lockup_latch          sg13g2_dllrq_1
set scan_out_buffer       sg13g2_buf_2

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# Sign-off extracts once with the kit's rules and scales every capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. The stages from the tree on estimate and read their
# parasitics with the same factors, so that repair sees the corners that sign-off times.
array set corner_cap_scale {slow 1.12 typ 1.00 fast 0.88}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Left to choose, the builder took sg13g2_buf_16 for all of its 2,120 buffers, 96,000 um2 of
# cells that switch at 115 MHz. Wire segments get sg13g2_buf_8 every 200 um and leaf clusters of
# 8 sinks an sg13g2_buf_4, which run 22 found faster to the latest sink than the old tree.
set cts_root_buffer       sg13g2_buf_8
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8}
set cts_tree_buffer       sg13g2_buf_8
set cts_sink_buffer       sg13g2_buf_4
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   200

# Delay cells for the branch balancing, longest first, each with its delay at the slow
# corner into one clock pin, a little above the table's so that no branch passes the target
set balance_stages {
  {sg13g2_dlygate4sd3_1  0.66}
  {sg13g2_dlygate4sd1_1  0.27}
  {sg13g2_buf_1          0.14}
}
set balance_drive_cell    sg13g2_buf_4
set branch_driver_cell    sg13g2_buf_16
set gate_driver_cell      sg13g2_buf_8
set bank_reach            200
set test_mux_cell         sg13g2_mux2*

# An SRAM clock pin earlier than its clock's target by more than this takes delay cells of
# its own, so that the skew over flops and SRAM pins stays inside the limit
set macro_early_ns        0.35
set cts_split_buffer      sg13g2_buf_8

# Liberty's fanout limit, which the timer applies only when the design sets it
set max_fanout            8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

array set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode         sg13g2_antennanp
set filler_cells          {sg13g2_fill_2 sg13g2_fill_1}
set route_threads         $threads

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set final_name            fujisawa_hub
