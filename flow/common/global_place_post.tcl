# After global placement: scan chains stitched by location, then each named port's
# buffer set at its pin
set common_dir [file dirname [info script]]

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

source [file join $common_dir scan_stitch.tcl]
source [file join $common_dir port_buffers.tcl]
