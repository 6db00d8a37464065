# POST_GLOBAL_ROUTE_TCL hook of the top: slew and hold repair on global-route parasitics. The flow's own
# repair after global routing is skipped at the top (SKIP_INCREMENTAL_REPAIR), because its setup repair chases
# scan_en's at-speed budget into the band and the partitions, which no buffering meets (runs table, top ring
# band run), and took about 90 minutes there. Slew, capacitance and hold are repaired here: the tree's hold
# repair worked on placement parasitics, and the global route's clock wires left the results buffers'
# registers up to 50 ps short at the fast corner.
# The legalization keeps other cells out of the ring band (band_fence.tcl).
source [file join [file dirname [info script]] band_fence.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Slew and capacitance first: u_scatter's long nets reached 545 ps of slew at global route, against 320.
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

set hold_args [list -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
if {[info exists ::env(BTU_MAX_BUFFER_PERCENT)]} {
  lappend hold_args -max_buffer_percent $::env(BTU_MAX_BUFFER_PERCENT)
}
repair_timing {*}$hold_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
