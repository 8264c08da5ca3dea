# clock wires
# The trunk of the tree is routed on M5, so its wire load is estimated from M5 and not from the platform's
# default clock layer resistance.
set_wire_rc -clock -layer M5
