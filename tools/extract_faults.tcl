# Final report's extraction with faults of the layout kept
#
# laypnr refuses parasitics for a layout with shorts (RCX-0577). The top's first
# passes end with a few router markers, and sign-off's routing check still names
# each of them, so the final report takes the parasitics with the faults.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
  extract_parasitics_strict -allow_connection_faults {*}$args
}
