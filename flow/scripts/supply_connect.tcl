# Supply connections after an ECO. The power-grid stage stores its global connection rules in the database
# (top_pdn.tcl, part_pdn.tcl); a database read back from DEF (eco_abstract.tcl) has none, so global_connect then
# ties nothing: on top-eco-t6 the fillers placed after the route and the round's new buffers kept their VDD and
# VSS pins on no net (sign-off's grid check: 220,756 pins). btu_supply_connect sets the rules again where the
# database has none, ties every cell, and stops on any cell's supply pin left without a net.
proc btu_supply_connect {block} {
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    puts "btu_supply_connect: global connection rules set again (the database had none)"
  }
  global_connect
  set open 0
  set first {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {[llength $first] < 5} {
          lappend first [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {$open > 0} {
    error "btu_supply_connect: $open supply pins on no net after global_connect: [join $first {, }]"
  }
  return "every cell's supply pins on a net"
}
