# Top clock tree settings

# Trunk
# The clock routes on M5 to M7, mostly on M6 and M7 along the channels, so its wires are estimated with
# M6's resistance.
set trunk_buffer BUFx16f_ASAP7_75t_L
set slice_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L
set clock_layers {M5 M7}
set clock_rc_layer M6

# Trunk taps in um: the root below the core_clk pin, the crossing of the middle channels, the strip, and
# the column channels beside the middle one, where the branches to the slice pins start
set trunk_x 271.5
set far_row_y [expr {$strip_height + $slice_height + $channel}]
set root_y [expr {$far_row_y + $slice_height + $edge_margin - 8.0}]
set middle_y [expr {$far_row_y - $channel / 2.0}]
set strip_y [expr {$strip_height - 4.0}]
set branch_x {136.4 409.1}
set far_pin_y [expr {$far_row_y - 3.0}]
set near_pin_y [expr {$strip_height - 3.0}]
set repeater_spacing 45.0
set tap_reach 12.0

# ring_clk runs down the west margin, between the die edge and slices 0 and 4
set ring_path_x 1.0

# Register trees in the strip
set clock_buffer BUFx12f_ASAP7_75t_L
set tree_buffer BUFx16f_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 40
set bin_width 68.0

# Slice insertion delay at SS in ps, the mean over the slice's flops from its own clock check
# (slice-base-make-8, slice-b-make-10). The slow view's clock tree paths start at a clock gate, 137.7 ps,
# and their middle put every slice pin about 24 ps after the top's flops before routing (top-base-make-3).
set slice_insertion_ps [dict get {base 195.8 b 206.2} $revision]

# Balance
# Every group of sinks is padded with delay buffers until it lies within one pad of the latest. With 0.7 of a
# pad, the repeated trunk kept pushing the latest group later in every round.
# A slice pin counts with the slice's own insertion delay, which is read from its slow Liberty view.
set balance_steps 6
set balance_tolerance 1.0

# Repair after the tree
# Detailed routing moved the slice's hold by up to 16 ps. The top repairs hold with 10 ps of margin, which
# is cheaper than routing it again in the ECO: 15 ps took 6,155 hold buffers on the trial placement.
set setup_margin 10
set hold_margin 10

# ECO buffers
set hold_buffer BUFx2_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
