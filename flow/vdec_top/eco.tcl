# Top ECO settings

# Slew is repaired 20% under the limit, since the top is routed again afterwards and its wires change.
set eco_slew_margin 20
set slew_buffer BUFx6f_ASAP7_75t_L
set eco_clock_slew 62.0

# The top's ECO changes nothing that needs new wires. Its detailed route takes over an hour, and an
# incremental route of the changed nets stopped on the slice with DRT-1231 (a pin with no access point on a
# net that the ECO had not touched). Hold is mended by the flavour swaps alone.
set eco_reroute 0
set eco_hold_trigger 0
set eco_hold_margin 3
