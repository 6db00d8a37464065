# Writes a level's abstract LEF and the Liberty view of one corner (VIEW_CORNER) for VIEW_CELL. Each corner needs a
# session of its own: with several loaded, the fast view gets the slow clock-to-output and hides hold misses at
# the top. The SDC is read with btu_view_session set, which leaves out the input driving cell that
# write_timing_model would otherwise fold into every arc.

source $::env(VIEW_VARS)
set corner $::env(VIEW_CORNER)
set cell $::env(VIEW_CELL)

read_db $::env(VIEW_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# PARASITICS
# A routed partition brings its extracted SPEF. An earlier stage is estimated from placement, with the clock
# wires on M5 as in the flow.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
# Once the tree is built, the clock is propagated and the view's clock-tree path arcs carry its latency.
set ::btu_view_session 1
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The source latency is the top's to add.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_DIR)/${cell}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
