read_db $env(EQUIV_DB)
set block [ord::get_db_block]

# Taps and fillers have no function and no Liberty model.
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $env(EQUIV_PLACED)

# CANDIDATE COPY
# The scan outputs are rewired by the stitch and have no counterpart in the
# RTL, so the copy for the check drops them. Their nets stay as wires under
# new names.
set removed 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL"} {
      $net rename "scan_chain_end_$chain"
    }
    incr removed
  }
}
if {!$removed} {
  error "no scan_out ports in $env(EQUIV_DB)"
}
write_verilog -remove_cells $physical $env(EQUIV_CANDIDATE)
puts "equivalence netlist: $removed scan outputs removed from the candidate"
