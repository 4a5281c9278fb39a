# the platform's clock wire estimate is 51 ohm/um, while the trunks are routed on M5 to M7
set_wire_rc -clock -layer M5
