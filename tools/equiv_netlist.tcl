# Placed netlist for the equivalence check (NETLIST_ODB to NETLIST_OUT, without NETLIST_DROPPED ports)
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Ports the reference leaves out
set dropped {}
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(NETLIST_DROPPED)} {
    lappend dropped $bterm
  }
}
foreach bterm $dropped {
  odb::dbBTerm_destroy $bterm
}
puts "dropped [llength $dropped] port bits"

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
