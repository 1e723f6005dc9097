# Usage: openroad -exit -no_init eco/route.tcl, with ECO_ODB the database of
# eco/place.tcl, ECO_OUT its folder (touched_nets.txt) and ECO_FASTROUTE the
# flow's global routing settings.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
source $::env(ECO_FASTROUTE)

set stream [open $out/touched_nets.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream

# GLOBAL ROUTE
# Only the touched nets lose their wires. Each is reconnected after the
# incremental route has started, so that the global router routes it again.
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr rerouted
}
puts "eco route: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# DETAILED ROUTE
# Read back from a saved database, the router takes the clock nets' wires
# for breaks of their double-spacing rule and moves them (84 clock nets in
# the router trial of this ECO). The rule is lifted while it runs, which
# leaves every untouched wire in place; the rule's widths are the layers'
# own, so only the taper marks of those nets change.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
proc route {} {
  detailed_route -output_drc $::out/route_drc.rpt -or_seed 17 -droute_end_iter 64 -verbose 1
}
route

# Rerouted nets can break the antenna rule again, so diodes and routing are
# repeated until the check is clean.
set round 0
while {[check_antennas -report_file $out/antennas_$round.log] > 0} {
  if {[incr round] > 3} {
    error "eco route: antenna violations remain after three rounds of repair"
  }
  repair_antennas
  route
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set stream [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
if {$violations > 0 || ![design_is_routed]} {
  error "eco route: $violations routing violations, or nets left unrouted"
}
write_db $out/3_routed.odb
