# Platform wire parasitics, with clock wires on M5

# The platform estimates clock wires at 51 ohm/um. The tile's tree runs on
# M4 and M5, and M5 has 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
