# ==============================================================================
# spoil.tcl : a copy of a database with one port register clocked early
# ==============================================================================

# The register of dose_valid is taken off its leaf net and hung on the clk
# port's own net, ahead of the whole tree, so the arrival check must fail.
read_db $::env(PEC_DB)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match "u_output/valid_q*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "spoil: no dose_valid register found"
}
set clock_pin [$register findITerm CLK]
set root [[$block findBTerm clk] getNet]
puts "spoil: [$register getName] moved from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root
write_db $::env(PEC_SPOILED_DB)
