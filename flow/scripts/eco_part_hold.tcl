# Hold on the top's paths from the partitions' outputs: the first step of the top's third ECO round, on the second
# round's routed database (6_1_fill.odb) and its extraction, ahead of the round's repair session.
#
# Flat timing of the clean build after the second round missed hold by up to 4.4 ps at FF and at SS, on 12
# endpoints: top registers (g_part[3].u_results) fed by u_part3's output-buffer registers. The top's ECO reads
# each partition through its Liberty view, which gave the same path +7.2 ps: the view's clock-to-output arc,
# under the SDC's 5% early derate, arrives 11.7 ps later than the flat path through the partition's own tree
# and output register. Set from the view's arc alone, the early derate moved that slack by about 15.2 ps per
# 0.05 (+22.4 ps at 1.0, -8.0 ps at 0.90); near 0.91 the view gives what flat timing gives.
#
# Here the partitions' cells carry an early cell-delay derate of BTU_ECO_PART_EARLY_DERATE in place of the SDC's,
# and hold is repaired with the rounds' margin (BTU_ECO_HOLD_MARGIN), so that the top's hold buffers cover the
# flat arrival. Only the early delays of the partitions' arcs change: the hold checks at their inputs, which the
# round's repair session covers with its clock-pin uncertainty (BTU_ECO_PART_HOLD_UNCERTAINTY), and every setup
# path stay as sign-off reads them. The SDC is unchanged. New cells are legalized with every other cell locked,
# their nets lose their wires and get guides from the incremental global route; the round's route session then
# routes the top from the guides.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] read_spef_flat.tcl]
set ::clock_tree_built 1
set handle [open $::env(RESULTS_DIR)/eco_none.sdc w]
puts $handle "# Empty: the functional SDC is read after the parasitics."
close $handle
load_design 6_1_fill.odb eco_none.sdc
set block [ord::get_db_block]
puts "eco_part_hold: [btu_plain_names $block] names with an escaped divider made plain"
source [file join [file dirname [info script]] routing_layers.tcl]
puts "eco_part_hold: routing layers [btu_routing_layers $block]"
# The legalization keeps other cells out of the ring band (band_fence.tcl).
source [file join [file dirname [info script]] band_fence.tcl]

proc btu_read_extraction {} {
  foreach corner $::env(CORNERS) {
    btu_read_spef $::env(BTU_ECO_SOURCE)/6_final.spef $::env(RESULTS_DIR) -corner $corner
  }
}
btu_read_extraction
read_sdc $::env(RESULTS_DIR)/eco_func.sdc

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btu_part"} {
    lappend parts [$inst getName]
  }
}
if {[llength $parts] != 4} {
  error "eco_part_hold: found [llength $parts] partitions, not 4"
}
set derate $::env(BTU_ECO_PART_EARLY_DERATE)
if {!($derate > 0.5 && $derate <= 1.0)} {
  error "eco_part_hold: BTU_ECO_PART_EARLY_DERATE $derate is not between 0.5 and 1.0"
}

# The paths from the partitions' outputs, before and after the derate.
proc btu_part_output_hold {parts label} {
  set pins [get_pins -of_objects [get_cells $parts] -filter "direction == output"]
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay min -through $pins -corner $corner]
    if {$path eq ""} {
      error "eco_part_hold: no hold path through the partitions' outputs at $corner"
    }
    puts [format "eco_part_hold: %s: hold %.1f ps at %s through the partitions' outputs, to %s" $label \
      [get_property $path slack] $corner [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "eco_part_hold: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]
btu_part_output_hold $parts "SDC derate"
set_timing_derate -early -cell_delay $derate [get_cells $parts]
btu_part_output_hold $parts "early derate $derate on the partitions"
puts [format "eco_part_hold: hold %.1f ps with the partitions' early derate at %s" [worst_slack -min] $derate]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Placement estimates under the extraction, as the repair session reads them: the extraction's nets keep their
# routed parasitics, and the nets that repair changes are estimated again.
estimate_parasitics -placement
btu_read_extraction
repair_timing -hold -hold_margin $::env(BTU_ECO_HOLD_MARGIN) -skip_pin_swap -verbose

# Only the new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_part_hold: [llength $changed] cells new or resized, [dict size $touched] nets to route again"
global_route -end_incremental

btu_part_output_hold $parts "after repair, early derate $derate on the partitions"
puts [format "eco_part_hold: setup %.1f ps, hold %.1f ps after, with the partitions' early derate" \
  [worst_slack -max] [worst_slack -min]]
unset_timing_derate
read_sdc $::env(RESULTS_DIR)/eco_func.sdc
btu_part_output_hold $parts "after repair, SDC derate"
puts [format "eco_part_hold: setup %.1f ps, hold %.1f ps after" [worst_slack -max] [worst_slack -min]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
