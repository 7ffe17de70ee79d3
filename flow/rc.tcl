source $::env(PLATFORM_DIR)/setRC.tcl

# the technology LEF gives M8, M9 and V8 no resistance, which stops the flow's own drop analysis;
# M8 and M9 take the width-0.04 resistance of the RESOVER tables in the platform's
# rcx_patterns.rules (Metal 8 and Metal 9, kohm/um), V8 the platform's setRC.tcl figure
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set_layer_rc -via V8 -resistance 6.30E-03
