# Slice ECO settings

# Slew is repaired 35% under the limit, since the slice is routed again afterwards and its wires change. At
# 20%, the reroute of slice-base-make-6 left 4 pins up to 38% over the limit (443 ps at SS), on a net of four
# loads across 53 um that a BUFx2 drove.
set eco_slew_margin 35
set slew_buffer BUFx6f_ASAP7_75t_L

# A tree buffer whose input reads over 62 ps at SS (about 57 ps at the typical corner, against the clock
# check's 60) is fed from the level above.
set eco_clock_slew 62.0

# Hold is buffered up to the margin that the slice keeps for flat timing at the top.
set eco_hold_margin $hold_margin
set eco_hold_trigger $hold_margin

# The slice is routed again after its ECO, and its mending stage buffers what the reroute leaves.
set eco_reroute 1
set eco_slew_swap 0
