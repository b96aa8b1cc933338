# Clock wire estimate for the tree builder

# The platform prices clock wires at 51 ohm/um, which is near M2's. The
# trees are routed on M4 and above, so they are priced as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
