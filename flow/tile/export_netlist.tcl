# One stage's netlist for equivalence with the RTL

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The chains' outputs are tied low in the RTL, so they leave the compared netlist. A scan test keeps them.
if {![info exists ::env(STAGE_KEEP_SCAN)]} {
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(STAGE_NETLIST)
