# Platform wire parasitics, with the extraction rules' resistance on M8 and M9

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021). They carry supply only.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The clock tree runs on M4 and M5 in the strips and channels.
set_wire_rc -clock -layer M5
