# After global placement: scan chains stitched by location, then each named port's
# buffer set at its pin
source [file join $::env(PROJECT_FLOW_COMMON) scan_stitch.tcl]
source [file join $::env(PROJECT_FLOW_COMMON) port_buffers.tcl]
