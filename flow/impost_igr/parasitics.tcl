source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, whose resistance is well below the platform's average for clocks
set_wire_rc -clock -layer M5

# the platform leaves M8 and M9 without resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
