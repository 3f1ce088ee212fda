# The platform prices clock wires at about 51 ohm/um, more than the M4 and
# M5 tracks that the tree is routed on, so the tree is built for M5's RC.
set_wire_rc -clock -layer M5
