source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the supply layers without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# clock nets are routed on M5 and above
set_wire_rc -clock -layers {M6 M5}
