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
  # The top's database, read back from DEF, has no module hierarchy: read_spef_flat.tcl.
  source [file join [file dirname [info script]] read_spef_flat.tcl]
  btu_plain_names [ord::get_db_block]
  btu_read_spef $::env(VIEW_SPEF) $::env(VIEW_DIR)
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

# MEAN REGISTER LATENCY
# The top balances its tree to the mean register latency inside the level, not to the view's clock-tree arcs,
# which span from the earliest register to the latest.
if {$::clock_tree_built} {
  set handle [open $::env(VIEW_DIR)/${cell}_$corner.latency w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set total 0.0
    dict for {pin corners} $pins {
      set total [expr {$total + [tcl::mathfunc::max {*}[dict values $corners]]}]
    }
    puts $handle [format "%s %.1f" $clock [expr {$total / [dict size $pins] * 1e12}]]
  }
  close $handle
}
set lib_path $::env(VIEW_DIR)/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $lib_path

# INPUT TRANSITION LIMIT
# write_timing_model gives the pins no transition limit, so repair at the top would not see the slew at the
# partition's pins (scan_in[2] arrived at u_part0 with 762 ps). Every input gets the cell library's 320 ps.
set handle [open $lib_path]
set text [read $handle]
close $handle
set limited [regsub -all {(\n([ \t]*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$limited == 0} {
  error "write_views: no input pin in $lib_path"
}
set handle [open $lib_path w]
puts -nonewline $handle $text
close $handle
puts "write_views: transition limit on $limited input pins"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
