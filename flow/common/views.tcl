# Constraints for a timing view, without the driving cell and without the sources
# that the flow's own reading adds
proc write_view_sdc {files view_sdc} {
  set source_lines {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {![regexp {^\s*(set_driving_cell|source constraints/)} $line]} {
        lappend source_lines $line
      }
    }
    close $channel
  }
  set channel [open $view_sdc w]
  puts $channel [join $source_lines \n]
  close $channel
}

# The kit's cells of one corner, every flavour, into the named scene if any
proc read_cell_liberty {corner {scene ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      read_liberty {*}$scene_args $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib$suffix
    }
  }
}
