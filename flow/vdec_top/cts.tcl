# Top clock tree settings

# Trunk
# The clock routes on M5 to M7, mostly on M6 and M7 along the channels, so its wires are estimated with
# M6's resistance. Revision B's clock may use M4 as well. Its strip holds the base revision's logic in 95% of
# the width, and in release-1.1 the global route took the dealer's data clock branch and the strip trunk
# segment down through the strip on M5 and back, where their M6 runs at the strip's top edge would have been
# short. With M4 the first route of revision B's new tree (run top-b-trunk-m4) left 8 tree buffers on 2 nets
# over 62 ps at SS, against 13 on 3 nets without M4 (run top-b-trunk-1).
set trunk_buffer BUFx16f_ASAP7_75t_L
set slice_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L
if {$revision eq "base"} {
    set clock_layers {M5 M7}
} else {
    set clock_layers {M4 M7}
}
set clock_rc_layer M6

# Trunk taps in um: the root below the core_clk pin, the crossing of the middle channels, the strip, and
# the column channels beside the middle one, where the branches to the slice pins start
# The trunk's column is the channel between slice columns 1 and 2, whose centre follows from the slice
# placement (flow/vdec_top/macros.tcl). The base revision keeps its trunk at 271.5 um, 19.9 um east of its
# channel's centre, as signed off in release-1.1: the legalizer moved the column's repeaters into the
# channel at 253.3 um. Revision B's channel stands 12.7 um further west, and with the same 271.5 um its
# repeaters stood 31 um west of the trunk line. The strip segment then ran 31 um across and 35 um down, its
# global route went around through the strip, and clk_trunk_strip/A read 66.8 ps of slew at TT in
# release-1.1. Revision B's trunk runs on its channel's centre.
proc column_x {column} {
    global edge_margin slice_width channel track_grid
    return [expr {round(($edge_margin + $column * ($slice_width + $channel)) / $track_grid) * $track_grid}]
}
set central_channel_x [expr {([column_x 1] + $slice_width + [column_x 2]) / 2.0}]
set trunk_x [expr {$revision eq "base" ? 271.5 : $central_channel_x}]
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
# A tree net with more tree buffers than this has its farther half split off (flow/top_clock.tcl)
set max_tree_fanout 12
# A leaf net whose flops span more than this in um, half the perimeter of their box, is split in two
# (flow/top_clock.tcl). In release-1.6 the next widest leaf after the one that broke the slew limit spanned
# 85.8 um and read 47.4 ps at TT, and three leaves of the base top and two of revision B's spanned over 60.
set max_leaf_span 60.0
# A net of tree buffers whose loads span more than this in um is split in two, as often as
# tree_span_passes allows (flow/top_clock.tcl). In release-1.7 the base top's widest, with its driver, spanned
# 88.7 um and read 62.8 ps at TT on two loads; the next widest spanned 75.8 um and read 35.8 ps. At the tree
# stage the same nets' loads span 88.6 and 75.7 um on the base top and 86.6 um on revision B's (run
# release-1.8-try), so the bar stands between them.
set max_tree_span 80.0
set tree_span_loads 4
set tree_span_passes 4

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
