read_db $::env(EXPORT_DATABASE)
write_def $::env(EXPORT_DEF)

# NETLISTS
# Taps and fill have no function and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
}

# The equivalence check compares with the RTL, where scan_out is only tied low, so that copy goes without it.
if {[info exists ::env(EXPORT_EQUIVALENCE_NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical $::env(EXPORT_EQUIVALENCE_NETLIST)
}
