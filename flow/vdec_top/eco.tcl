# Top ECO settings

# Slew is repaired 20% under the limit, since the top is routed again afterwards and its wires change.
set eco_slew_margin 20
set slew_buffer BUFx6f_ASAP7_75t_L
set eco_clock_slew 62.0

# The top keeps a wider hold margin through global route, so that detailed routing leaves hold met. The ECO,
# which routes the whole top again, runs only where hold is missed, and then buffers it to 3 ps.
set eco_hold_trigger 0
set eco_hold_margin 3
