# M8 and M9 carry only the supply mesh, and the platform gives them no resistance,
# which stops the final report's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics of a layout with router markers, see the tools page
source $::env(FINAL_EXTRACTION_TCL)
