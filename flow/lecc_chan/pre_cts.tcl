# the platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 to M6
set_wire_rc -clock -layer M5
