# BASE BALANCE
# The base's clock_balance.tcl runs its passes as it is read, so its text is
# read here instead. Its procedures, its late-leaf moves and its long-stub pass
# are evaluated unchanged, and only the passes that differ are written below.
set file [open $::env(DCA_SCRIPTS)/clock_balance.tcl]
set base_balance [split [read $file] "\n"]
close $file

set command ""
foreach line $base_balance {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[string match "proc *" $command]} {
    eval $command
  }
  set command ""
}

# The base's lines from the one starting with the first text given up to the
# one starting with the last, or to the end.
proc ::dca_base_text {lines first {last ""}} {
  set start [lsearch -glob $lines "$first*"]
  set stop [expr {$last eq "" ? [llength $lines] : [lsearch -glob $lines "$last*"]}]
  if {$start < 0 || $stop < 0} {
    error "clock_balance: the base's balance has no line '$first' or '$last'"
  }
  return [join [lrange $lines $start [expr {$stop - 1}]] "\n"]
}

# REGISTERS
# Only the clock pins of edge-triggered registers count. Load cells that the
# tree builder leaves on a net do not.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set register_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set ::dca_balance_buffers 0

# GATED TREE BALANCE
# As in the base, every gate whose registers arrive on average more than
# DCA_BALANCE_WINDOW before the register mean gets up to four buffers ahead of
# its clock pin. The pass runs again after the leaf balance, because the leaf
# moves shift the mean (1.729 to 1.747 ns in release 1.3).
proc ::dca_balance_gates {register_pins} {
  set window $::env(DCA_BALANCE_WINDOW)
  estimate_parasitics -placement
  sta::worst_slack -max
  set mean [::dca_mean_arrival [dict values $register_pins]]
  if {$mean eq ""} {
    error "clock_balance: no register clock arrival at the slow corner"
  }
  puts [format "clock balance: register mean %.3f ns at the slow corner, window %.3f ns" $mean $window]

  set inserted 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm CLK] getNet] eq "NULL"} continue
    set pins [lmap pin [::dca_registers_below [[$gate findITerm GCLK] getNet]] {
      expr {[dict exists $register_pins [sta::sta_to_db_pin $pin]] ? $pin : [continue]}
    }]
    set gate_mean [::dca_mean_arrival $pins]
    if {$gate_mean eq ""} continue
    set before $gate_mean
    set count 0
    while {$gate_mean < $mean - $window && $count < 4} {
      ::dca_delay_ahead $gate CLK [incr ::dca_balance_buffers]
      incr count
      set gate_mean [::dca_mean_arrival $pins]
    }
    if {$count} {
      puts [format "clock balance: %s, %d registers, mean %.3f -> %.3f ns with %d buffers" \
        [$gate getName] [llength $pins] $before $gate_mean $count]
    }
    incr inserted $count
  }
  puts "clock balance: $inserted buffers ahead of clock gates"
}

::dca_balance_gates $register_pins

# LEAF BALANCE
# A leaf net drives registers and nothing else. A register on a trunk net,
# which also drives buffers or gates, is judged on its own and delayed by a
# buffer ahead of its own clock pin. A buffer ahead of the net's driver would
# move the whole subtree below it (26 registers under one split net in
# release 1.3). A late register on a trunk net is left as it is.
set leaf_window $::env(DCA_LEAF_WINDOW)
set reach [expr {$::env(DCA_CLOCK_MOVE_REACH) * $units}]
estimate_parasitics -placement
sta::worst_slack -max
set mean [::dca_mean_arrival [dict values $register_pins]]

set leaves {}
set trunk_registers {}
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
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[dict exists $register_pins $iterm]} {
      lappend registers [dict get $register_pins $iterm]
    } elseif {[string match *lgcp* $master]
        || ([string match sg13g2_buf_* $master] && [[$load findITerm X] getNet] ne "NULL")} {
      set trunk 1
    }
  }
  if {$trunk} {
    lappend trunk_registers {*}$registers
  } elseif {[llength $registers]} {
    lappend leaves [list $net $inst $registers]
  }
}

# Buffers ahead of the pin given, up to three, while the registers given
# arrive on average more than the window before the mean.
proc ::dca_delay_early {inst pin registers mean window} {
  set count 0
  set excess [expr {[::dca_mean_arrival $registers] - $mean}]
  while {$excess < -$window && $count < 3} {
    ::dca_delay_ahead $inst $pin [incr ::dca_balance_buffers]
    incr count
    set excess [expr {[::dca_mean_arrival $registers] - $mean}]
  }
  return [list $count $excess]
}

set delayed 0
set moved 0
set late {}
set ::dca_removed_nets [dict create]
foreach leaf $leaves {
  lassign $leaf net driver registers
  set leaf_mean [::dca_mean_arrival $registers]
  if {$leaf_mean eq ""} continue
  if {$leaf_mean - $mean > $leaf_window} {
    lappend late [list $net $driver $registers [expr {$leaf_mean - $mean}]]
    continue
  }
  lassign [::dca_delay_early $driver A $registers $mean $leaf_window] count excess
  if {$count} {
    incr delayed $count
    puts [format "clock balance: leaf %s delayed by %d buffers, now %.3f ns from the mean" [$net getName] $count $excess]
  }
}

set trunk_late 0
foreach pin $trunk_registers {
  set time [::dca_rise_arrival $pin slow]
  if {$time eq ""} continue
  if {$time - $mean > $leaf_window} {
    incr trunk_late
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set trunk_net [[$iterm getNet] getName]
  lassign [::dca_delay_early [$iterm getInst] [[$iterm getMTerm] getName] [list $pin] $mean $leaf_window] count excess
  if {$count} {
    incr delayed $count
    puts [format "clock balance: register %s on trunk net %s delayed by %d buffers, now %.3f ns from the mean" \
      [get_full_name $pin] $trunk_net $count $excess]
  }
}
puts "clock balance: [llength $trunk_registers] registers on trunk nets, $trunk_late of them late and left"

eval [::dca_base_text $base_balance "# A late leaf's driver moves" "# LONG REGISTER STUBS"]

# LATE GATES
# A gate whose registers arrive on average more than DCA_BALANCE_WINDOW after
# the mean takes its clock from an earlier net of its branch, chosen as for a
# late leaf's driver. In trial 3 the scorer's contact gate and the class
# register gate stood at 2.10 and 2.07 ns against a mean of 1.84 ns at
# global route, and the gate pass only ever delays.
proc ::dca_earlier_gate_net {gate excess branch_nets reach} {
  set clock_net [[$gate findITerm CLK] getNet]
  set branch [::dca_branch $clock_net]
  if {![dict exists $branch_nets $branch]} {
    return ""
  }
  set target [expr {[::dca_rise_arrival [get_pins [$gate getName]/CLK] slow] - $excess}]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error ""
  foreach other [dict get $branch_nets $branch] {
    lassign $other other_net other_x other_y other_time other_name
    if {[dict exists $::dca_removed_nets $other_name]} continue
    if {$other_net eq $clock_net || [::dca_load_count $other_net] >= 8} continue
    if {abs($other_x - $gate_x) + abs($other_y - $gate_y) > $reach} continue
    set x0 [expr {min($other_x, $gate_x)}]
    set x1 [expr {max($other_x, $gate_x) + 1}]
    if {[::dca_macro_between $::dca_macro_boxes $x0 $x1 [expr {min($other_y, $gate_y)}] [expr {max($other_y, $gate_y)}]]} continue
    set error [expr {abs($other_time - $target)}]
    if {$error <= 0.06 && ($best_error eq "" || $error < $best_error)} {
      set best $other_net
      set best_error $error
    }
  }
  return $best
}

estimate_parasitics -placement
sta::worst_slack -max
set mean [::dca_mean_arrival [dict values $register_pins]]
set gates_moved 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set pins [lmap pin [::dca_registers_below [[$gate findITerm GCLK] getNet]] {
    expr {[dict exists $register_pins [sta::sta_to_db_pin $pin]] ? $pin : [continue]}
  }]
  set gate_mean [::dca_mean_arrival $pins]
  if {$gate_mean eq "" || $gate_mean - $mean <= $::env(DCA_BALANCE_WINDOW)} continue
  set target [::dca_earlier_gate_net $gate [expr {$gate_mean - $mean}] $branch_nets $reach]
  if {$target eq ""} {
    puts [format "clock balance: gate %s late by %.3f ns, no earlier net in reach" [$gate getName] [expr {$gate_mean - $mean}]]
    continue
  }
  set old_net [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $target
  ::dca_drop_unloaded $old_net
  estimate_parasitics -placement
  sta::worst_slack -max
  incr gates_moved
  puts [format "clock balance: gate %s moved to %s, mean %.3f -> %.3f ns" [$gate getName] [$target getName] \
    $gate_mean [::dca_mean_arrival $pins]]
}
puts "clock balance: $gates_moved late gates moved to earlier nets"

# GATED TREE BALANCE AGAIN
::dca_balance_gates $register_pins

# LONG REGISTER STUBS
eval [::dca_base_text $base_balance "# LONG REGISTER STUBS"]
