# The SRAM clock pins are taken off the clock net before the tree is built, so
# that the tree builder balances only registers and clock gates. post_cts.tcl
# hangs each SRAM on the tree again at an earlier arrival.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::dca_sram_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::dca_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "sram clocks: [llength $::dca_sram_clocks] pins taken off the tree"
if {[llength $::dca_sram_clocks] == 0} {
  error "pre_cts: no SRAM clock pin found"
}
