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

# The register tree is balanced by flavour to a window of 24 ps around the flops' median at SS, read on late
# arrivals, which spread about 12% wider than the midpoints that the clock check reads. Only cells that swap
# keep clock slew at most 55 ps at SS (about 50 ps at the typical corner) and every RAM clock within 35 ps
# of the flops' mean. Four passes over the tree cells settled within three on slice-base-make-8's database.
set clock_balance_skew 24.0
set clock_balance_passes 4
set clock_balance_ram 35.0
set clock_balance_slew 55.0
