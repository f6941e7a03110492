# CLOCK WIRES
# The platform estimates clock wires at the lower layers' resistance, while the tree is routed on
# M5 and above, so the tree builder would insert too many buffers.
set_wire_rc -clock -layer M5
