# ECO with new and resized cells on a routed level, after eco_vt.tcl in the flow variant 'eco': the misses that
# no threshold-voltage swap can mend. The partition's first build with the revised tree left four such classes
# at sign-off: hold from scan_in[3] to its first flop (-25.7 ps at SS, through the port's buffer alone), slew
# on the branches of scan_en's tree to the scan flops (up to 377 ps against 320), clock-pin slew on one wide
# leaf (88 ps at TT against 60), and the static drop at the SRAM clock buffers in the table macros' channels
# (0.81% against 0.8%). Repair runs with the routed database's parasitics and the functional sign-off SDC;
# cells that repair leaves alone are locked while legalization places the new ones; every net on a new, moved
# or resized cell loses its wires; the router then routes the design again from the kept guides, and the
# fillers are placed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] read_spef_flat.tcl]
# The extraction of each corner: the routed level's own (BTU_ECO_SOURCE/6_final.spef), unless
# BTU_ECO_SPEF_<CORNER> names another, such as sign-off's for a database without its module hierarchy.
proc btu_source_spef {corner} {
  set name BTU_ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $::env(BTU_ECO_SOURCE)/6_final.spef
}
# As the ECO's first step (BTU_ECO_FIRST = 1), the session starts from the routed level itself, as eco_vt.tcl
# does: its database, its flow SDC for the final report, and the functional sign-off SDC (BTU_ECO_SDC).
# Otherwise it continues the ECO variant's own database.
if {[info exists ::env(BTU_ECO_FIRST)] && $::env(BTU_ECO_FIRST)} {
  # Copies of the files, not of links to them: the route writes 6_1_fill.odb in place.
  foreach {from to} [list $::env(BTU_ECO_SOURCE)/6_final.odb 6_1_fill.odb $::env(BTU_ECO_SOURCE)/6_final.sdc \
      6_1_fill.sdc $::env(BTU_ECO_SDC) eco_func.sdc] {
    exec cp -L --remove-destination $from $::env(RESULTS_DIR)/$to
  }
}
set ::clock_tree_built 1
# With BTU_ECO_SDC_LATE = 1 (the top), the functional SDC is read after the parasitics, as sign-off reads it:
# its port budgets count from the register whose clock arrival is nearest the mean, and that register was
# chosen on wires without parasitics when the SDC came first. The top's ECO then judged scan_out[21] with a
# budget some tens of picoseconds away from sign-off's. The partition's ECO (part-eco-7) read it first.
set sdc_late [expr {[info exists ::env(BTU_ECO_SDC_LATE)] && $::env(BTU_ECO_SDC_LATE)}]
if {$sdc_late} {
  set handle [open $::env(RESULTS_DIR)/eco_none.sdc w]
  puts $handle "# Empty: eco_route.tcl reads the functional SDC after the parasitics."
  close $handle
  load_design 6_1_fill.odb eco_none.sdc
} else {
  load_design 6_1_fill.odb eco_func.sdc
}
set block [ord::get_db_block]

# NAMES
# A database read back from DEF (eco_abstract.tcl) has no module hierarchy left; its escaped dividers become
# plain ones (read_spef_flat.tcl).
puts "eco_route: [btu_plain_names $block] names with an escaped divider made plain"
# It has lost the floorplan's routing settings too (routing_layers.tcl).
source [file join [file dirname [info script]] routing_layers.tcl]
puts "eco_route: routing layers [btu_routing_layers $block]"
# At the top (RING_BAND set), the legalization keeps other cells out of the ring band (band_fence.tcl).
if {[info exists ::env(RING_BAND)]} {
  source [file join [file dirname [info script]] band_fence.tcl]
}

# PARASITICS
# The routed database's own extraction (the final report's SPEF), read for each corner apart. The swaps before
# kept every wire. No extraction runs in this session, since it orders the database's wires anew and the GDS
# streamed from such a database lost M2 shapes (eco_vt.tcl).
foreach corner $::env(CORNERS) {
  btu_read_spef [btu_source_spef $corner] $::env(RESULTS_DIR) -corner $corner
}
if {$sdc_late} {
  read_sdc $::env(RESULTS_DIR)/eco_func.sdc
}
puts [format "eco_route: setup %.1f ps, hold %.1f ps before the ECO" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -violators

# STARTING POINT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
# The incremental global route sees the other nets' congestion through their guides. A database read back from
# DEF has none (copy_guides.tcl): with BTU_ECO_GUIDES_FROM naming the level's database from before, they are
# copied first. (On top-eco-t6 the repair gave the same guides with them as without, and the route stalled
# the same way.)
if {[info exists ::env(BTU_ECO_GUIDES_FROM)]} {
  source [file join [file dirname [info script]] copy_guides.tcl]
  btu_copy_guides $block $::env(BTU_ECO_GUIDES_FROM)
}
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# CLOCK LEAVES
# Leaves wider than 50 um are split, as cts_post.tcl now does, and registers hung on a trunk move to a leaf
# (clock_leaves.tcl): five clock pins had up to 88 ps of slew at TT against 60.
source [file join [file dirname [info script]] clock_leaves.tcl]
set split [btu_split_wide_leaves 50 clkbuf_eco_split]
puts "eco_route: split [llength $split] clock leaves wider than 50 um"
set trunk_nets [btu_move_trunk_registers]
puts "eco_route: [llength $trunk_nets] clock nets changed by registers moved off trunks"

# SRAM CLOCK BUFFERS
# Each drives one macro pin beside it. As BUFx12 in the channels between the table macros, whose rails are fed
# only at the channel's ends, they drew the partition's worst static drop (0.81% against 0.8%). They become
# BUFx4f, as cts_post.tcl now places them.
set small [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq [$small getName]} continue
  $inst swapMaster $small
  incr resized
}
puts "eco_route: $resized SRAM clock buffers resized to BUFx4f"
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  btu_read_spef [btu_source_spef $corner] $::env(RESULTS_DIR) -corner $corner
}

# PARTITION CLOCK PINS
# On the top (BTU_ECO_PART_BALANCE = 1): the routed top's flat timing put the registers of u_part2 30.3 ps
# ahead of the top's at SS (24.1 at FF), against the 20 ps allowed; the tree had balanced the partitions' pins
# within 10 ps on placement estimates. A pin due more than 15 ps early, by the top's mean register arrival less
# the partition's own mean (BTU_PART_LATENCY), gets a BUFx12 at the head of its feed, where the feed leaves the
# shared tree net, one at a time and at most three.
proc btu_late_arrival {pin} {
  # The functional SDC's own measure (the sign-off SDC library), at the slow corner.
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_core slow]} {
    return ""
  }
  return [dict get $arrivals clk_core slow]
}
if {[info exists ::env(BTU_ECO_PART_BALANCE)] && $::env(BTU_ECO_PART_BALANCE)} {
  set part_mean ""
  set handle [open $::env(BTU_PART_LATENCY)]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "clk_core"} {
      set part_mean [expr {[lindex $line 1] * 1e-12}]
    }
  }
  close $handle
  if {$part_mean eq ""} {
    error "eco_route: no clk_core latency in $::env(BTU_PART_LATENCY)"
  }
  set pad_master [lindex [get_lib_cells BUFx12_ASAP7_75t_L] 0]
  set part_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "btu_part"} {
      lappend part_pins [$inst getName]/clk_core
    }
  }
  if {[llength $part_pins] != 4} {
    error "eco_route: found [llength $part_pins] partition clock pins, not 4"
  }
  set pads 0
  for {set round 0} {$round < 3} {incr round} {
    # Arrivals are read from the timing graph, which a slack query brings up to date.
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk_core] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "btu_part"} continue
      set arrival [btu_late_arrival $pin]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "eco_route: no clk_core arrival at any top register"
    }
    set target [expr {$sum / $count - $part_mean}]
    set padded 0
    foreach name $part_pins {
      set arrival [btu_late_arrival [sta::find_pin $name]]
      if {$arrival eq ""} {
        error "eco_route: no clk_core arrival at $name"
      }
      puts [format "eco_route: round %d: %s at %.1f ps, due at %.1f ps" $round $name [expr {$arrival * 1e12}] \
        [expr {$target * 1e12}]]
      if {$arrival >= $target - 15e-12} continue
      # The head of the feed: walk back through single-load nets to the first shared one.
      set iterm [[$block findInst [file dirname $name]] findITerm clk_core]
      while {1} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] != 2} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set iterm [[$driver getInst] findITerm A]
      }
      set head [$iterm getInst]
      lassign [$head getLocation] x y
      set pad_name clkbuf_eco_pad_[string map {/ _ \\ "" [ _ ] _} [file dirname $name]]_$round
      insert_buffer -buffer_cell $pad_master -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [get_pins [$head getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $pad_name -net_name ${pad_name}_net
      # insert_buffer may append a number to the net name: the new net is the one on the head's input now.
      set pad_net [$iterm getNet]
      set pad_driver [$pad_net getFirstOutput]
      if {$pad_driver eq "NULL" || [[[$pad_driver getInst] getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
        error "eco_route: no delay buffer before [$head getName]"
      }
      $pad_net setSigType CLOCK
      puts "eco_route: [[$pad_driver getInst] getName] before [$head getName] on [$pad_net getName]"
      incr padded
      incr pads
    }
    if {$padded == 0} break
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      btu_read_spef [btu_source_spef $corner] $::env(RESULTS_DIR) -corner $corner
    }
  }
  puts "eco_route: $pads delay buffers at the heads of partition clock feeds"
}

# REPAIR
# Slew with a margin of 10%, since the extracted wires of scan_en's branches came out longer than global
# routing had estimated; then hold alone, setup being met after the swaps.
# The functional SDC holds scan_en at 0, and repair_design leaves a constant net alone: with it held, the first
# ECO left all 81 scan-enable pins at up to 377 ps. Sign-off measures their slew in every mode, so scan_en is
# released for this repair and held again for the hold repair.
unset_case_analysis [get_ports scan_en]
# With BTU_ECO_SLEW_TARGET set (ps), nets over it on the extraction are cut first (eco_slew.tcl), since
# repair_design judges them on its own estimate.
if {[info exists ::env(BTU_ECO_SLEW_TARGET)]} {
  source [file join [file dirname [info script]] eco_slew.tcl]
  btu_fix_extracted_slew $::env(BTU_ECO_SLEW_TARGET) $::env(BTU_ECO_SLEW_CLUSTER) BUFx6f_ASAP7_75t_L \
    BUFx4f_ASAP7_75t_L
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    btu_read_spef [btu_source_spef $corner] $::env(RESULTS_DIR) -corner $corner
  }
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
# Setup, where the level asks for it (BTU_ECO_REPAIR_SETUP = 1): the top's flow repairs no setup after global
# routing, since its flow SDC times scan_en at speed and the repair chased those paths. The functional SDC
# holds scan_en at 0, so here setup repair sees only functional paths. It runs before hold repair, which then
# mends what the new cells cost. Buffer removal and pin swaps stay off: on the routed top, the first removal
# stopped the incremental global route (GRT-0703, no segment connects to the pin position).
if {[info exists ::env(BTU_ECO_REPAIR_SETUP)] && $::env(BTU_ECO_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(BTU_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
}
# PARTITION INPUTS
# A partition's Liberty view (write_timing_model) gives its input hold constraints some 25 ps below what flat
# timing finds, which matches the late derate on the capturing register's clock path inside the partition:
# the top's paths into u_part1's input registers read 20.4 ps of hold slack at FF against the view and -4.6 ps
# flat (top-eco-t5), about 10% of the partition's 250 ps of inner latency. With BTU_ECO_PART_HOLD_UNCERTAINTY
# set (ps), the partitions' clock pins carry that hold uncertainty, in place of the clock's own 10 ps, for
# hold repair alone; the SDC is unchanged.
if {[info exists ::env(BTU_ECO_PART_HOLD_UNCERTAINTY)]} {
  set part_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "btu_part"} {
      lappend part_clock_pins [sta::find_pin [$inst getName]/clk_core]
    }
  }
  if {[llength $part_clock_pins] != 4} {
    error "eco_route: found [llength $part_clock_pins] partition clock pins, not 4"
  }
  set_clock_uncertainty -hold $::env(BTU_ECO_PART_HOLD_UNCERTAINTY) $part_clock_pins
  puts [format "eco_route: hold %.1f ps with %s ps of hold uncertainty at the partitions' clock pins" \
    [worst_slack -min] $::env(BTU_ECO_PART_HOLD_UNCERTAINTY)]
}
repair_timing -hold -hold_margin $::env(BTU_ECO_HOLD_MARGIN) -verbose

# LEGALIZATION
# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a cell that is new, moved or resized loses its wires and is routed again.
set touched {}
set changed 0
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  lappend changed_names $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $trunk_nets {
  dict set touched [$net getName] $net
}

# NEIGHBOURS
# The router found no access point for a pin of an untouched flop beside the new cells on the top
# (DRT-1231, u_drain/g_buffer[4].entry[19] SE), 22 minutes in: a kept wire on a neighbour's pin can leave no
# room. Every net on a cell whose outline comes within BTU_ECO_NEIGHBOUR_UM (1 um unless set) of a new, moved
# or resized cell is routed again. The partition sets 0: in its clean build's first round, 441 changed cells
# took 14,611 neighbours and 14,792 nets, and routed around the kept wires in this session the router stalled
# at 2,143 violations for 55 passes. Without the neighbours it stalled at 3,229; both levels' routed rounds now
# route the whole level from the guides (BTU_ECO_SPLIT, eco_droute.tcl).
proc btu_add_inst_nets {touched_name inst} {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set reach_um 1.0
if {[info exists ::env(BTU_ECO_NEIGHBOUR_UM)]} {
  set reach_um $::env(BTU_ECO_NEIGHBOUR_UM)
}
set bucket_dbu [expr {10 * [$block getDbUnitsPerMicron]}]
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
set buckets [dict create]
set bucket_insts {}
set around {}
if {$reach > 0} {
  set bucket_insts [$block getInsts]
  set around $changed_names
}
foreach inst $bucket_insts {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_dbu}]} {$x <= [$box xMax] / $bucket_dbu} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_dbu}]} {$y <= [$box yMax] / $bucket_dbu} {incr y} {
      dict lappend buckets "$x,$y" $inst
    }
  }
}
set neighbours 0
foreach name $around {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]; set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]; set y1 [expr {[$box yMax] + $reach}]
  for {set x [expr {$x0 / $bucket_dbu}]} {$x <= $x1 / $bucket_dbu} {incr x} {
    for {set y [expr {$y0 / $bucket_dbu}]} {$y <= $y1 / $bucket_dbu} {incr y} {
      if {![dict exists $buckets "$x,$y"]} continue
      foreach other [dict get $buckets "$x,$y"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        btu_add_inst_nets touched $other
        incr neighbours
      }
    }
  }
}
puts "eco_route: $neighbours neighbour cells within $reach_um um of the changed cells"

proc btu_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
btu_destroy_wires [dict values $touched]
puts "eco_route: $changed cells new, moved or resized, [dict size $touched] nets to route again"
# The counts for eco_droute.tcl, which routes the whole level again only when they are not both zero.
set handle [open $::env(RESULTS_DIR)/eco_changed.txt w]
puts $handle "$changed [dict size $touched]"
close $handle
global_route -end_incremental
# The database before detailed routing, to restart from.
write_db $::env(RESULTS_DIR)/6_1_eco_pre_route.odb
# With BTU_ECO_SPLIT = 1 the route runs in a session of its own (eco_droute.tcl), as the top's does.
if {[info exists ::env(BTU_ECO_SPLIT)] && $::env(BTU_ECO_SPLIT)} {
  puts "eco_route: routing left to eco_droute.tcl"
} else {

  source [file join [file dirname [info script]] route_drc.tcl]
  set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  btu_route_drc_reset $drc_report
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  # A pin that the router still finds without an access point (DRT-1231) stops it: the nets on that pin's cell
  # lose their wires too, and the router starts again, at most twice.
  proc btu_access_failures {} {
    set pins {}
    foreach path [glob -nocomplain $::env(LOG_DIR)/*.log] {
      set handle [open $path]
      set text [read $handle]
      close $handle
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
      }
    }
    return [lsort -unique $pins]
  }
  set tries 0
  while {[catch {detailed_route {*}$route_args} message]} {
    incr tries
    if {![string match *DRT-1231* $message] || $tries > 2} {
      error $message
    }
    set again {}
    foreach pin [btu_access_failures] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      btu_add_inst_nets again $inst
    }
    puts "eco_route: DRT-1231, [dict size $again] nets on cells without pin access routed again (try $tries)"
    btu_destroy_wires [dict values $again]
  }
  if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets after the ECO"
  }
  puts "eco_route: [btu_route_drc_clean $drc_report]"

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  check_placement
  source [file join [file dirname [info script]] supply_connect.tcl]
  puts "eco_route: [btu_supply_connect $block]"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
