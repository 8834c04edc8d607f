# clock wires
# The tree is routed on M4 to M7; the platform's clock estimate assumes a
# far more resistive wire, which makes the builder insert needless levels.
set_wire_rc -clock -layer M5
