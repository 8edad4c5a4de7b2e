# Tile wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M4 and M5
# The trunk and the upper tree route there, and the platform's clock value
# has two and a half times the resistance of M5.
set_wire_rc -clock -layers {M4 M5}
