# Usage: openroad -exit -no_init eco/route.tcl, with ECO_ODB the database of
# eco/place.tcl, ECO_OUT the folder with its touched_nets.txt, and
# ECO_FASTROUTE the flow's global routing settings.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
source $::env(ECO_FASTROUTE)
source [file join [file dirname [info script]] routing.tcl]

# GAPS
# The removed gates leave sites that neither a new cell nor a kept filler
# covers. An empty site between two cells breaks the NWell spacing (NW.b at
# sign-off in the first ECO build), so every gap is filled before routing.
filler_placement -prefix eco_gap_fill_ {sg13g2_fill_1 sg13g2_fill_2}
check_placement

set stream [open $out/touched_nets.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream

# GLOBAL ROUTE
# Only the touched nets lose their wires. In a session read from a saved
# database the incremental global route has no blockages loaded and led
# nets over the SRAMs into their supply pins, so the full global route runs.
# It routes only the nets that have no wire.
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco route: $rerouted nets to route"
global_route -congestion_report_file $out/congestion.rpt

# DETAILED ROUTE
lift_rules
route
restore_rules
check_routes
write_db $out/3_routed.odb
