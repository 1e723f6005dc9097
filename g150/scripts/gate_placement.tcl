# GATES BESIDE THEIR ROOTS
# The tree builder leaves each clock gate where placement put it. In release
# 1.3 the correlator's product gate stood 195 um from its root buffer, a net
# estimated at 34.3 fF that extracted at 25.0 fF, so the gated tree arrived
# 72 ps earlier once routed than the balance had judged. Each gate more than
# 20 um from the root buffer that it drives is moved beside it, before any
# arrival is judged. A gate already within 20 um would only be displaced by
# the legalizer.
proc ::dca_gate_distance {gate root} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$gate findITerm GCLK] getAvgXY] - gate_x gate_y
  lassign [[$root findITerm A] getAvgXY] - root_x root_y
  return [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($units)}]
}

set block [ord::get_db_block]
set gate_moves {}
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set roots [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $roots] != 1 || ![string match sg13g2_buf_* [[[lindex $roots 0] getMaster] getName]]} {
    puts "gate placement: [$gate getName] drives [llength $roots] loads and no single root buffer, kept"
    continue
  }
  set root [lindex $roots 0]
  set distance [::dca_gate_distance $gate $root]
  if {$distance <= 20} continue
  lappend gate_moves [list $gate $root $distance]
  lassign [$root getLocation] x y
  $gate setOrient [$root getOrient]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
}

detailed_placement
estimate_parasitics -placement
foreach move $gate_moves {
  lassign $move gate root before
  puts [format "gate placement: %s %.1f -> %.1f um from %s" [$gate getName] $before \
    [::dca_gate_distance $gate $root] [$root getName]]
}
puts "gate placement: [llength $gate_moves] gates moved beside their roots"
