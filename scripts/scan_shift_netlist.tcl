# Usage: SHIFT_ODB=placed.odb SHIFT_NETLIST=out.v SHIFT_PORTS=out.ports openroad -exit -no_splash scan_shift_netlist.tcl
foreach name {SHIFT_ODB SHIFT_NETLIST SHIFT_PORTS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(SHIFT_ODB)]} {
  puts "FAIL no database $::env(SHIFT_ODB)"
  exit 1
}
read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Tap, filler and decap cells have supply pins only and no simulation model, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# NETLIST
write_verilog -remove_cells $physical $::env(SHIFT_NETLIST)

# PORTS
# The block's own ports, and the pins of every hard macro that it places (the partition's abstract at the top).
set ports [open $::env(SHIFT_PORTS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $ports "[$block getName] [$bterm getName] [$bterm getIoType]"
}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $seen} {
    continue
  }
  lappend seen [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      puts $ports "[$master getName] [$mterm getName] [$mterm getIoType]"
    }
  }
}
close $ports
puts "wrote [$block getName] netlist $::env(SHIFT_NETLIST)"
