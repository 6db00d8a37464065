# The router's own violation report after an ECO route (detailed_route -output_drc). detailed_route returns
# normally with violations left: the partition's clean build ended its first ECO round with 2,143 and the flow
# went on. btu_route_drc_clean stops the session unless the report exists and lists no violation; the report
# is removed before the route (btu_route_drc_reset), so that one from an earlier session cannot stand in.
proc btu_route_drc_reset {path} {
  file delete -force $path
}

proc btu_route_drc_clean {path} {
  if {![file exists $path]} {
    error "route_drc: no violation report $path after the route"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  # Any other non-empty line that is not a source, a box or a type line is not understood.
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(violation type:|srcs:|bbox =)} $line]} {
      error "route_drc: unparsed line in $path: $line"
    }
  }
  if {$count > 0} {
    error "route_drc: $count violations left after the route ($path)"
  }
  return "no violations left after the route"
}
