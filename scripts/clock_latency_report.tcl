# Usage: LATENCY_CORNER=slow LATENCY_VARS=vars.tcl LATENCY_ODB=6_final.odb LATENCY_SPEF=6_final.spef
#        LATENCY_SDC=sdc/btu_func.sdc openroad -exit -no_splash scripts/clock_latency_report.tcl
# Prints the clock latency of every clock at one corner: at the registers (mean, least and most) and at the clock
# pins of each kind of macro. A sink's latency is midway between its early and late arrival, as for the port
# budgets.
source $::env(LATENCY_VARS)
suppress_msg 1212
set corner $::env(LATENCY_CORNER)

# LEVEL
# One corner a session, as in sign-off. With all three corners in one session, the partition's fast register
# latency came out 7 ps lower than in a fast session of its own (219.5 against 226.5 ps), among warnings of
# timing arcs that the fast and slow libraries do not share.
read_db $::env(LATENCY_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# A database read back from DEF has no module hierarchy; its SPEF is read as read_spef_flat.tcl describes.
source [file join [file dirname [info script]] .. flow scripts read_spef_flat.tcl]
btu_plain_names [ord::get_db_block]
btu_read_spef $::env(LATENCY_SPEF) [file dirname $::env(LATENCY_SPEF)]
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# clock -> seconds, midway between the early and late arrival of a rise at the pin
proc sink_latency {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# SINKS
# Registers whose output drives a clock (clock gates) are part of the tree, not its sinks.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set sinks [dict create registers {}]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[$instance cell] name] in $blocks} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict lappend sinks registers $pin
  }
}
foreach block $blocks {
  foreach instance [get_cells -hierarchical -filter "ref_name == $block" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict lappend sinks $block $pin
      }
    }
  }
}

# REPORT
set rows {}
dict for {kind pins} $sinks {
  foreach pin $pins {
    dict for {clock time} [sink_latency $pin] {
      dict lappend rows [list $clock $kind] $time
    }
  }
}
puts [format "%-9s %-8s %-20s %6s %9s %9s %9s" clock corner sinks count "mean ps" "least ps" "most ps"]
foreach clock [lsort [lmap clock [sta::all_clocks] {sta::get_name $clock}]] {
  foreach kind [dict keys $sinks] {
    if {![dict exists $rows [list $clock $kind]]} {
      continue
    }
    set times [dict get $rows [list $clock $kind]]
    puts [format "%-9s %-8s %-20s %6d %9.1f %9.1f %9.1f" $clock $corner $kind [llength $times] \
      [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
}
