source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, whose resistance is well below the platform's average for clocks
set_wire_rc -clock -layer M5
