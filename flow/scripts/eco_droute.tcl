# Detailed routing of an ECO, in a session of its own, from the database that eco_route.tcl writes before
# routing (6_1_eco_pre_route.odb, with BTU_ECO_SPLIT = 1).
#
# On the top, the router stopped with DRT-1231 on the scan-enable pin of an untouched flop beside two new hold
# buffers, 22 minutes into its first pass, whether it ran in the repair session or in a session of its own,
# and although that flop's nets had lost their wires. Pin access alone (pin_access) found a preferred access
# point on every pin of the design, that one included. The router raises DRT-1231 when a pin lies in one of its
# work windows but none of the pin's access points does; with the kept wires the first pass runs as an
# incremental one, which the base route of the same placement, from no wires, did not. With
# BTU_ECO_REROUTE_ALL = 1 every signal net loses its wires here and the router routes the whole level from the
# kept global-route guides, as its base route did.
#
# A pin that still has no access point stops the session: its cell's nets are added to eco_access.txt in the
# results folder, lose their wires in the next session, and flow.mk starts it again.

source $::env(SCRIPTS_DIR)/load.tcl
# BTU_ECO_CONNECT_ONLY = 1 takes the routed and filled database instead and only ties its supply pins
# (supply_connect.tcl): the last step of this script, for a route that ended before that step tied anything
# (top-eco-t6).
if {[info exists ::env(BTU_ECO_CONNECT_ONLY)] && $::env(BTU_ECO_CONNECT_ONLY)} {
  load_design 6_1_fill.odb 6_1_fill.sdc
  source [file join [file dirname [info script]] supply_connect.tcl]
  puts "eco_droute: [btu_supply_connect [ord::get_db_block]]"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
load_design 6_1_eco_pre_route.odb 6_1_fill.sdc
set block [ord::get_db_block]
# The floorplan's routing layers, which a database read back from DEF has lost (routing_layers.tcl).
source [file join [file dirname [info script]] routing_layers.tcl]
puts "eco_droute: routing layers [btu_routing_layers $block]"

set access_file $::env(RESULTS_DIR)/eco_access.txt
set again 0
if {[file exists $access_file]} {
  set handle [open $access_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_droute: cell $name of eco_access.txt is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr again
      }
    }
  }
}
puts "eco_droute: $again nets on cells without pin access in an earlier session lose their wires"
# A database read back from DEF has lost its global-route guides (copy_guides.tcl). With BTU_ECO_GUIDES_FROM
# naming a database of the same level from before that, every net without guides takes that one's.
if {[info exists ::env(BTU_ECO_GUIDES_FROM)]} {
  source [file join [file dirname [info script]] copy_guides.tcl]
  btu_copy_guides $block $::env(BTU_ECO_GUIDES_FROM)
}
# A repair session that changed no cell and no net (eco_changed.txt, written by eco_route.tcl) leaves every
# wire as the last route left it: the whole level is not routed again, and the router runs on the kept wires,
# which gives the violation report that route_drc.tcl reads.
set unchanged 0
set changed_file $::env(RESULTS_DIR)/eco_changed.txt
if {![file exists $changed_file]} {
  error "eco_droute: no $changed_file from the repair session"
}
set handle [open $changed_file]
set counts [string trim [read $handle]]
close $handle
if {![regexp {^([0-9]+) ([0-9]+)$} $counts - changed_cells changed_nets]} {
  error "eco_droute: unparsed counts '$counts' in $changed_file"
}
if {$changed_cells == 0 && $changed_nets == 0 && $again == 0} {
  set unchanged 1
  puts "eco_droute: the repair session changed no cell and no net; the kept wires stand"
}
if {[info exists ::env(BTU_ECO_REROUTE_ALL)] && $::env(BTU_ECO_REROUTE_ALL) && !$unchanged} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_droute: every signal net loses its wires ($cleared nets), to be routed from the guides"
}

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
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  # The router's message names the pin; the log holds every one it reported.
  set cells {}
  foreach path [glob -nocomplain $::env(LOG_DIR)/*.log] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
  }
  set handle [open $access_file a]
  foreach cell [lsort -unique $cells] {
    puts $handle $cell
  }
  close $handle
  error "eco_droute: DRT-1231 on [llength [lsort -unique $cells]] cells, listed in eco_access.txt for the next session"
}
if {![design_is_routed]} {
  error "eco_droute: the design has unrouted nets after the ECO"
}
puts "eco_droute: [btu_route_drc_clean $drc_report]"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supply_connect.tcl]
puts "eco_droute: [btu_supply_connect $block]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
