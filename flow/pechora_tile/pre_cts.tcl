# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is more than twice
# what the M4 to M6 clock routes have. The tree builder then buffers for a
# wire that will not be built, and the insertion delay grows. M5 stands for
# the clock layers instead.
set_wire_rc -clock -layer M5
