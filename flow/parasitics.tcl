# WIRE ESTIMATES
source [file join $platform_dir setRC.tcl]
# The kit leaves M8 and M9 without resistance, which stops any drop analysis. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The kit's clock wire estimate (51 ohm/um) suits M2. The tree is routed on M4 to M7.
set_wire_rc -clock -layer M5
