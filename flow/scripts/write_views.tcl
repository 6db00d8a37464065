# Writes the partition's abstract LEF and the Liberty view of one corner (VIEW_CORNER) from a placed database.
# Each corner needs a session of its own: with both loaded, the fast view gets the slow clock-to-output.
# The SDC is read with btu_view_session set, which leaves out the input driving cell that write_timing_model
# would otherwise fold into every arc.

source $::env(VIEW_VARS)
set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::btu_view_session 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The source latency is the top's to add.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name btu_part_$corner -cell_name btu_part $::env(VIEW_DIR)/btu_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/btu_part.lef
}
