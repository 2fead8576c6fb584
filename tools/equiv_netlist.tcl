# Netlist of a placed database for the equivalence check
read_db $::env(DATABASE)
set block [ord::get_db_block]

write_verilog $::env(NETLIST)

# Copy without the removed ports and the cells that have only supply pins
# (taps, fill), which the checker has no model for
foreach port $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*\\\]" [$bterm getName]] || [$bterm getName] eq $port} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_COPY)
