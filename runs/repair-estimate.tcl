# The repair stage's own estimate against its routed result, on chosen endpoints
# Runs from the repository root with the variables that the Makefile exports
# (BUILD_DIR on a run's build folder, LIB_DIR, SDC, THREADS, FAST_LIBS),
# ENDPOINTS (data pins) and MODE:
#   estimate  the repair stage (flow/post_repair.tcl) on 5_post.odb up to its
#             reroute, then the worst path to each endpoint as the stage saw it
#             (extracted parasitics, placement estimates on the nets it changed)
#   routed    the same paths on 5_repair.odb with its extracted parasitics
# Each prints report_checks with the cap, slew and input pin fields; the two
# logs are compared pin by pin (runs/full-9.rst).
if {$::env(MODE) eq "estimate"} {
  set code [read [open flow/post_repair.tcl]]
  set cut [string first {lassign [reroute repair Repair]} $code]
  if {$cut < 0} {
    error "flow/post_repair.tcl has no reroute step"
  }
  eval [string map {{[file dirname [info script]]} flow} [string range $code 0 [expr {$cut - 1}]]]
} elseif {$::env(MODE) eq "routed"} {
  source flow/setup.tcl
  source flow/reroute.tcl
  load_routed 5_repair
} else {
  error "MODE must be estimate or routed"
}
foreach endpoint $::env(ENDPOINTS) {
  report_checks -path_delay max -scenes ss -to [get_pins $endpoint] -format full \
    -fields {cap slew input_pin} -digits 1
}
