# Resistance of the power-only layers
# The platform gives M8 and M9 none, which stops the drop analysis of the final report (PSM-0021).
# The values are those of the extraction rules, and the capacitance is M7's, since no signal runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
