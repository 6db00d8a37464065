# HOLD CELLS
# The platform's dont-use list bars every cell whose name holds "xp", and with it the delay cells HB1xp67 to
# HB4xp67. Hold repair then strings BUFx2 cells: at FF, for a 1 fF load, a BUFx2 RVT takes 15.0 ps in 0.073 um2
# and an HB4xp67 RVT 41.0 ps in 0.102 um2, so the delay cell gives 2.7 times the hold delay per cell and 2.0
# times per area. BTU_HOLD_CELLS names the delay cells (lib cell patterns) that hold repair may use. They are
# freed for hold repair alone and barred again after it, so that setup repair and slew repair never pick a
# weak cell. Sourced by cts_post.tcl and, through grt_pre.tcl, by the global route step.

proc btu_hold_cells_free {} {
  if {![info exists ::env(BTU_HOLD_CELLS)] || [string trim $::env(BTU_HOLD_CELLS)] eq ""} {
    return {}
  }
  set cells {}
  foreach pattern $::env(BTU_HOLD_CELLS) {
    set found [get_lib_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "hold_cells: no library cell matches $pattern"
    }
    lappend cells {*}$found
  }
  unset_dont_use $cells
  puts "hold_cells: [llength $cells] library cells freed for hold repair"
  return $cells
}

proc btu_hold_cells_bar {cells} {
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

# Setup repair as the flow runs it, then hold repair with the delay cells free, then hold repair with BUFx2
# cells for what is left. Hold repair uses one cell for a whole pass and inserts it only where the setup slack
# covers the cell's slow-corner delay (80 ps for an HB4xp67), so the delay cells alone left 318 ps of hold TNS
# at the tree step, on paths with less room.
proc btu_repair_timing {args} {
  if {![info exists ::env(BTU_HOLD_CELLS)] || [string trim $::env(BTU_HOLD_CELLS)] eq ""} {
    ::btu_flow_repair_timing_helper {*}$args
    return
  }
  ::btu_flow_repair_timing_helper -setup {*}$args
  set cells [btu_hold_cells_free]
  ::btu_flow_repair_timing_helper -hold {*}$args
  btu_hold_cells_bar $cells
  ::btu_flow_repair_timing_helper -hold {*}$args
}

# The flow's own helper keeps its name for the global route step, which calls it.
if {[info commands ::btu_flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::btu_flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    btu_repair_timing {*}$args
  }
}
