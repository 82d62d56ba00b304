# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed, not at the platform's
# mean of all layers, which is 2.7 times as resistive
set_wire_rc -clock -layer M5
