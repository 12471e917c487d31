# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the trunk runs, and the
# tree builder sizes its buffers from it.
set_wire_rc -clock -layer M5
