source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees are routed on M5 and M6, far below the platform's clock wire resistance of 51 ohm/um.
set_wire_rc -clock -layer M5
