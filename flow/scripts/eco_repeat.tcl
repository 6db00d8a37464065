# Long output paths buffered again at a wider repeater spacing, as an ECO step between the repair session
# (eco_route.tcl, BTU_ECO_SPLIT = 1) and the route (eco_droute.tcl), on the ports that BTU_ECO_REPEAT_PORTS
# names.
#
# The ring chains' scan outputs cross 560 to 580 um from the band's east end to their ports on the south edge.
# The flow's long-wire repair put BUFx12f repeaters 31 um apart down the spine, about 30 ps a stage, and left
# stretches of 169 and 263 um with none; the top's ECO rounds left both ports short of their 40% output
# budget. Each named port loses the single-load buffer chain between its port buffer and the first net with
# more than one load. One repeater goes beside the chain's driver, which may be a flop's own output, and the
# rest at equal spacing of at most BTU_ECO_REPEAT_SPACING um on an L-shaped path: up from the port buffer,
# then across to the driver. A removal inside the incremental global route stops it (GRT-0703), so the chains
# are removed before it starts, and the joined net loses its wires and guides. Timing before and after is
# printed with placement estimates on every net, like for like; sign-off judges the routed result.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set handle [open $::env(RESULTS_DIR)/eco_none.sdc w]
puts $handle "# Empty: the functional SDC is read after the parasitics."
close $handle
load_design 6_1_eco_pre_route.odb eco_none.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The legalization keeps other cells out of the ring band (band_fence.tcl).
source [file join [file dirname [info script]] band_fence.tcl]
set spacing $::env(BTU_ECO_REPEAT_SPACING)
set repeater [lindex [get_lib_cells $::env(BTU_ECO_REPEAT_CELL)] 0]

# Like for like: placement estimates on every net, before and after.
estimate_parasitics -placement
read_sdc $::env(RESULTS_DIR)/eco_func.sdc
set ports $::env(BTU_ECO_REPEAT_PORTS)
puts "eco_repeat: [llength $ports] ports named in BTU_ECO_REPEAT_PORTS: $ports"
puts [format "eco_repeat: setup %.1f ps before" [worst_slack -max]]
foreach port $ports {
  report_checks -path_delay max -to [get_ports $port] -format full -digits 1
}

proc btu_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc btu_is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match BUF* $cell] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}
proc btu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Chains removed before the incremental global route starts: a removal inside it joins two routed nets and
# stops it (GRT-0703). The joined net loses its wires and guides, and is routed again once split.
set plans {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set port_driver [btu_driver [$bterm getNet]]
  if {$port_driver eq "NULL" || ![btu_is_buffer [$port_driver getInst]]} continue
  set port_buffer [$port_driver getInst]
  set chain {}
  set net [[$port_buffer findITerm A] getNet]
  while {1} {
    set driver [btu_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![btu_is_buffer [$driver getInst]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set head [btu_driver $net]
  set names [lmap inst $chain {$inst getName}]
  puts "eco_repeat: $port: [llength $chain] chain buffers from [[$head getInst] getName]: $names"
  lappend plans [list $port [$port_buffer getName] [[$head getInst] getName] [$head getMTerm] $names]
}
foreach plan $plans {
  lassign $plan port port_buffer head_inst head_mterm names
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  set net [[[$block findInst $port_buffer] findITerm A] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

set index 0
set inserted 0
foreach plan $plans {
  lassign $plan port port_buffer head_inst head_mterm names
  set pb [$block findInst $port_buffer]
  lassign [btu_center $pb] px py
  lassign [btu_center [$block findInst $head_inst]] dx dy
  set length [expr {abs($dy - $py) + abs($dx - $px)}]
  set near [expr {5.0 * $dbu}]
  set count [expr {int(ceil(($length - $near) / ($spacing * $dbu))) - 1}]
  set step [expr {($length - $near) / ($count + 1)}]
  puts [format "eco_repeat: %s: %.1f um, %d repeaters %.1f um apart and one 5 um from the driver" $port \
    [expr {double($length) / $dbu}] $count [expr {$step / $dbu}]]
  set load [$pb findITerm A]
  # Distances from the port buffer along the path: the equal steps, then the one beside the driver.
  set stops {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend stops [expr {$k * $step}]
  }
  lappend stops [expr {$length - $near}]
  set k 0
  foreach along $stops {
    incr k
    set rise [expr {abs($dy - $py)}]
    if {$along <= $rise} {
      set x $px
      set y [expr {$py + ($dy > $py ? 1 : -1) * $along}]
    } else {
      set x [expr {$px + ($dx > $px ? 1 : -1) * ($along - $rise)}]
      set y $dy
    }
    set name "eco_repeat_${index}_$k"
    insert_buffer -buffer_cell $repeater -net [get_nets [[$load getNet] getName]] \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name "${name}_net"
    incr inserted
    # insert_buffer may append a number to the name: the new buffer drives the load's net now.
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  incr index
}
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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
puts "eco_repeat: [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -placement
foreach net [dict values $touched] {
  report_net [$net getName]
}
foreach port $ports {
  report_checks -path_delay max -to [get_ports $port] -format full -digits 1
}
puts [format "eco_repeat: setup %.1f ps after" [worst_slack -max]]
# The counts that eco_droute.tcl reads, added to those of the round's repair session (eco_route.tcl), which
# runs before this step.
set handle [open $::env(RESULTS_DIR)/eco_changed.txt]
set counts [string trim [read $handle]]
close $handle
if {![regexp {^([0-9]+) ([0-9]+)$} $counts - cells nets]} {
  error "eco_repeat: unparsed counts '$counts' in eco_changed.txt"
}
set handle [open $::env(RESULTS_DIR)/eco_changed.txt w]
puts $handle "[expr {$cells + $inserted}] [expr {$nets + [dict size $touched]}]"
close $handle
write_db $::env(RESULTS_DIR)/6_1_eco_pre_route.odb
