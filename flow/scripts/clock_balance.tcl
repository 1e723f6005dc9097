# GATED TREE BALANCE
# The tree builder balances the tree below each clock gate on its own, so the
# registers of some gates arrive up to 0.3 ns before the mean of all registers
# (the correlator sums in run final 6). Each gate whose registers arrive on
# average more than DCA_BALANCE_WINDOW before that mean gets buffers ahead of
# its clock pin, one at a time, until it is inside the window. Delay is only
# ever added, so the hold repair sees the final tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set window $::env(DCA_BALANCE_WINDOW)

# Only register clock pins count towards a mean. The tree builder's load
# cells (inverters on leaf nets) arrive with their net's driver, before the
# gated trees below the same net, so counting one made a leaf that drives
# three correlator gates look 0.4 ns early (run final 8).
set ::dca_register_clocks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set ::dca_register_clocks [sta::sta_to_db_pin $pin] 1
}

proc ::dca_registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match *lgcp* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[dict exists $::dca_register_clocks $iterm]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc ::dca_mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [::dca_rise_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One delay buffer ahead of the clock pin of the instance, beside it.
proc ::dca_delay_ahead {inst pin index} {
  ::dca_delay_pins [list [get_pins [$inst getName]/$pin]] $index
}

# One delay buffer ahead of the pins given, at their centre.
proc ::dca_delay_pins {pins index} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
    -location [list [expr {$x / double($units) / $count}] [expr {$y / double($units) / $count}]] \
    -buffer_name clkbal_$index -net_name clkbal_${index}_net]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  estimate_parasitics -placement
  sta::worst_slack -max
  return $buffer
}

estimate_parasitics -placement
sta::worst_slack -max
set all_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set mean [::dca_mean_arrival $all_pins]
if {$mean eq ""} {
  error "clock_balance: no register clock arrival at the slow corner"
}
puts [format "clock balance: register mean %.3f ns at the slow corner, window %.3f ns" $mean $window]

set inserted 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set pins [::dca_registers_below [[$gate findITerm GCLK] getNet]]
  set gate_mean [::dca_mean_arrival $pins]
  if {$gate_mean eq "" || [get_name [lindex [get_property [lindex $pins 0] clocks] 0]] ne "clk"} continue
  set before $gate_mean
  set count 0
  while {$gate_mean < $mean - $window && $count < 4} {
    ::dca_delay_ahead $gate CLK [incr inserted]
    incr count
    set gate_mean [::dca_mean_arrival $pins]
    if {$gate_mean eq ""} {
      error "clock_balance: no arrival below [$gate getName] after buffering"
    }
  }
  if {$count} {
    puts [format "clock balance: %s, %d registers, mean %.3f -> %.3f ns with %d buffers" \
      [$gate getName] [llength $pins] $before $gate_mean $count]
  }
}
puts "clock balance: $inserted buffers ahead of clock gates"

# The net of the driver's branch that arrives within 60 ps of the driver's
# input arrival less the excess, at least 50 ps earlier than now, within
# reach, with room under the fanout limit and no macro in between.
proc ::dca_earlier_net {driver excess branch_nets reach} {
  set input [$driver findITerm A]
  set input_time [::dca_rise_arrival [get_pins [$driver getName]/A] slow]
  set target [expr {$input_time - $excess}]
  lassign [$driver getLocation] driver_x driver_y
  set best ""
  set best_error ""
  foreach other [dict get $branch_nets [::dca_branch [$input getNet]]] {
    lassign $other other_net other_x other_y other_time other_name
    if {[dict exists $::dca_removed_nets $other_name]} continue
    if {$other_net eq [$input getNet] || [::dca_load_count $other_net] >= 8} continue
    if {$other_time > $input_time - 0.05} continue
    set distance [expr {abs($other_x - $driver_x) + abs($other_y - $driver_y)}]
    if {$distance > $reach} continue
    set x0 [expr {min($other_x, $driver_x)}]
    set x1 [expr {max($other_x, $driver_x) + 1}]
    if {[::dca_macro_between $::dca_macro_boxes $x0 $x1 [expr {min($other_y, $driver_y)}] [expr {max($other_y, $driver_y)}]]} continue
    set error [expr {abs($other_time - $target)}]
    if {$error <= 0.06 && ($best_error eq "" || $error < $best_error)} {
      set best $other_net
      set best_error $error
    }
  }
  return $best
}

# Moves the driver's input to the net given.
proc ::dca_move_input {driver net} {
  set input [$driver findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  ::dca_drop_unloaded $old_net
}

# A buffer whose net has lost every load is removed with its net.
proc ::dca_drop_unloaded {net} {
  set output [$net getFirstOutput]
  if {[::dca_load_count $net] > 0 || $output eq "NULL"
      || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
    return
  }
  set driver [$output getInst]
  [$driver findITerm A] disconnect
  dict set ::dca_removed_nets [$net getName] 1
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# LEAF BALANCE
# Registers far from the root, such as the moment bank's lanes between mom3
# and mom4, arrive up to 0.35 ns after the mean, and a few behind split
# buffers arrive early. Each leaf net whose registers arrive on average more
# than DCA_LEAF_WINDOW from the mean is moved. A late leaf's driver moves to
# a net of its branch within DCA_CLOCK_MOVE_REACH that arrives early by the
# excess and has room under the fanout limit, and an early leaf gets buffers
# ahead of its driver.
set leaf_window $::env(DCA_LEAF_WINDOW)
set reach [expr {$::env(DCA_CLOCK_MOVE_REACH) * $units}]
estimate_parasitics -placement
sta::worst_slack -max
set mean [::dca_mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]]

set leaves {}
set branch_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set time [::dca_rise_arrival [get_pins [$inst getName]/X] slow]
  if {$time eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend branch_nets [::dca_branch $net] [list $net $x $y $time [$net getName]]
  set registers {}
  set shared 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $::dca_register_clocks $iterm]} {
      lappend registers [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    } elseif {[regexp {sg13g2_buf_|lgcp} [[$load getMaster] getName]]} {
      set shared 1
    }
  }
  if {[llength $registers] && [get_name [lindex [get_property [lindex $registers 0] clocks] 0]] eq "clk"} {
    lappend leaves [list $net $inst $registers $shared]
  }
}

set delayed 0
set moved 0
set late {}
set ::dca_removed_nets [dict create]
foreach leaf $leaves {
  lassign $leaf net driver registers shared
  set leaf_mean [::dca_mean_arrival $registers]
  if {$leaf_mean eq ""} continue
  set excess [expr {$leaf_mean - $mean}]

  if {$excess > $leaf_window} {
    if {$shared} {
      puts [format "clock balance: leaf %s is %.3f ns late and feeds other clock cells, left alone" [$net getName] $excess]
    } else {
      lappend late [list $net $driver $registers $excess]
    }
    continue
  }

  # On a net that also feeds buffers or clock gates, only its registers are
  # delayed, so that the trees below keep their arrival.
  set count 0
  while {$excess < -$leaf_window && $count < 3} {
    if {$shared} {
      set driver [::dca_delay_pins $registers [incr inserted]]
      set shared 0
    } else {
      ::dca_delay_ahead $driver A [incr inserted]
    }
    incr count
    incr delayed
    set excess [expr {[::dca_mean_arrival $registers] - $mean}]
  }
  if {$count} {
    puts [format "clock balance: leaf %s delayed by %d buffers, now %.3f ns from the mean" [$net getName] $count $excess]
  }
}

# A late leaf's driver moves to an earlier net. Where none is in reach and
# every leaf below the same parent is late, the parent's driver moves
# instead, by the smallest excess among its leaves.
set parents [dict create]
foreach entry $late {
  lassign $entry net driver registers excess
  set target [::dca_earlier_net $driver $excess $branch_nets $reach]
  if {$target ne ""} {
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $target
    estimate_parasitics -placement
    sta::worst_slack -max
    set now [expr {[::dca_mean_arrival $registers] - $mean}]
    if {abs($now) >= $excess} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $old_net
      puts [format "clock balance: leaf %s is %.3f ns late, %s would leave it %.3f ns off" [$net getName] $excess [$target getName] $now]
      continue
    }
    ::dca_drop_unloaded $old_net
    incr moved
    puts [format "clock balance: leaf %s was %.3f ns late, driver moved to %s, now %.3f ns" [$net getName] $excess [$target getName] $now]
    continue
  }
  set parent [[$driver findITerm A] getNet]
  dict lappend parents [$parent getName] $excess
}
dict for {name excesses} $parents {
  set parent [$block findNet $name]
  if {$parent eq "NULL" || [::dca_load_count $parent] != [llength $excesses]} {
    puts "clock balance: [llength $excesses] late leaves below $name, no earlier net in reach"
    continue
  }
  set output [$parent getFirstOutput]
  if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} continue
  set excess [tcl::mathfunc::min {*}$excesses]
  set target [::dca_earlier_net [$output getInst] $excess $branch_nets $reach]
  if {$target eq ""} {
    puts "clock balance: [llength $excesses] late leaves below $name, no earlier net in reach of their parent"
    continue
  }
  ::dca_move_input [$output getInst] $target
  incr moved
  puts [format "clock balance: parent %s of %d late leaves moved to %s, by %.3f ns" $name [llength $excesses] [$target getName] $excess]
}
estimate_parasitics -placement
sta::worst_slack -max
puts [format "clock balance: %d late drivers moved, %d buffers ahead of early leaves, register mean %.3f ns" \
  $moved $delayed [::dca_mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]]]

# LONG REGISTER STUBS
# A register that the moves above left on a net whose driver stands over
# 250 um away sees its clock slew at the end of a long wire (0.21 ns at the
# slow corner on two registers of run final 7's first build). It moves to the
# leaf of its own branch whose registers arrive nearest the mean, among those
# with a driver within 250 um, room under the fanout limit and no macro in
# between. A buffer beside it at the end of the long wire left the low-power
# build's three latest registers 0.55 ns after the mean once routed (run
# final 9), so only a register with no such leaf gets one.
set stub_reach [expr {250 * $units}]
set mean [::dca_mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]]
set stub_leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  if {![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::dca_register_clocks $iterm]} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set leaf_mean [::dca_mean_arrival $registers]
  if {$leaf_mean eq ""} continue
  lassign [$output getAvgXY] - x y
  dict lappend stub_leaves [::dca_branch $net] [list $net $x $y $leaf_mean [$net getName]]
}

set stubs 0
set rehung 0
set far {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  if {[[$register getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$iterm getAvgXY] - x y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $stub_reach} continue

  set best ""
  set best_error ""
  set branch [::dca_branch $net]
  if {[dict exists $stub_leaves $branch]} {
    foreach leaf [dict get $stub_leaves $branch] {
      lassign $leaf other other_x other_y other_mean other_name
      if {[dict exists $::dca_removed_nets $other_name]} continue
      if {$other eq $net || [::dca_load_count $other] >= 8} continue
      if {abs($other_x - $x) + abs($other_y - $y) > $stub_reach} continue
      if {[::dca_macro_between $::dca_macro_boxes [expr {min($other_x, $x)}] [expr {max($other_x, $x) + 1}] \
             [expr {min($other_y, $y)}] [expr {max($other_y, $y)}]]} continue
      set error [expr {abs($other_mean - $mean)}]
      if {$error <= $leaf_window && ($best_error eq "" || $error < $best_error)} {
        set best $other
        set best_error $error
      }
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    ::dca_drop_unloaded $net
    incr rehung
  } else {
    lappend far [list $pin $x $y]
  }
}

# The resizer refuses to insert while the moves above are not estimated.
estimate_parasitics -placement
foreach entry $far {
  lassign $entry pin x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name clkbuf_stub_$stubs -net_name clknet_stub_$stubs]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  incr stubs
}
estimate_parasitics -placement
puts "clock balance: $rehung registers moved to a nearer leaf, $stubs buffered at the end of long clock wires"
