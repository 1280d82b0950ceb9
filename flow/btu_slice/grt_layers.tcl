# Clock nets on M4 and M5
source $::env(CLOCK_LAYERS_TCL)
