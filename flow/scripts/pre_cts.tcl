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

# SRAM OUTPUT CAPTURE
# A register that takes an SRAM output directly stands beside the macro's pin
# row, because the output pins may drive only 60 fF. Placement left some of the
# class memory's capture registers 200 um away (70 fF, run final 6). They are
# moved before the tree is built, so that the tree sees their final place.
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(DCA_SRAM_DRIVER_REACH) * $units}]
set halo [expr {($::env(DCA_MACRO_HALO) + 2) * $units}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {[$register findITerm CLK] eq "NULL" || [$register isFixed]} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [$register getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set place_y [expr {[$box yMin] - $halo - [[$register getMaster] getHeight]}]
    } else {
      set place_y [expr {[$box yMax] + $halo}]
    }
    $register setLocation $pin_x $place_y
    incr moved
  }
}
puts "sram capture: $moved registers moved beside SRAM output pins"
