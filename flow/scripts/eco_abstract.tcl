# The routed top read again with the partition's current abstract, as an ECO step after the route
# (eco_droute.tcl) and before the final report.
#
# The top was floorplanned and placed with the partition's abstract of an earlier partition build. The
# signed-off partition's abstract (part-eco-7) has the same size and pins, and obstructions 36 nm shorter at the
# bottom edge (from y = 0.103 um, against 0.067 um), so the top's wires, legal against the old obstructions, are
# legal against the new ones; but sign-off's macros check compares the abstract in the top's database with the
# partition's LEF (11 differences, one per obstruction layer). A database holds each master once, read-only, so
# the routed top is written as DEF (BTU_ABSTRACT_STEP = write) and read into a new database with the current
# LEF files (BTU_ABSTRACT_STEP = read), which then replaces 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set def_file $::env(RESULTS_DIR)/6_1_fill_abstract.def
if {$::env(BTU_ABSTRACT_STEP) eq "write"} {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_def $def_file
  puts "eco_abstract: wrote $def_file"
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  # The database read from DEF has no module hierarchy: its escaped dividers become plain ones, so that its
  # extraction reads back whole (read_spef_flat.tcl).
  source [file join [file dirname [info script]] read_spef_flat.tcl]
  puts "eco_abstract: [btu_plain_names $block] names with an escaped divider made plain"
  # DEF carries no global-route guides: the nets take them from the database the DEF was written from, which
  # this step then replaces, so that a later ECO round can route from them (copy_guides.tcl).
  source [file join [file dirname [info script]] copy_guides.tcl]
  btu_copy_guides $block $::env(RESULTS_DIR)/6_1_fill.odb
  # Nor does it carry the floorplan's routing layers and adjustments (routing_layers.tcl).
  source [file join [file dirname [info script]] routing_layers.tcl]
  puts "eco_abstract: routing layers [btu_routing_layers $block]"
  # Nor its global connection rules (supply_connect.tcl).
  source [file join [file dirname [info script]] supply_connect.tcl]
  puts "eco_abstract: [btu_supply_connect $block]"
  set master [[ord::get_db] findMaster btu_part]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      incr count
    }
  }
  if {$count != 4} {
    error "eco_abstract: $count instances of btu_part after reading the DEF, not 4"
  }
  foreach box [$master getObstructions] {
    puts "eco_abstract: btu_part obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {![design_is_routed]} {
    error "eco_abstract: the design read from the DEF has unrouted nets"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file delete $def_file
  puts "eco_abstract: 6_1_fill.odb now holds the current abstracts"
}
