# Netlist of a placed or routed database for the netlist simulations
# SIM_DB: database to read, SIM_NETLIST: Verilog to write

foreach name {SIM_DB SIM_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SIM_DB)]} {
  puts "write_netlist: no database $::env(SIM_DB)"
  exit 1
}

read_db $::env(SIM_DB)

# Taps, fillers and decaps have no signal pin and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "write_netlist: $::env(SIM_NETLIST) from $::env(SIM_DB), [llength $physical] physical-only masters left out"
