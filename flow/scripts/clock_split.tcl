# CLOCK NETS ACROSS MACROS
# The tree builder groups sinks by distance, so one net can serve registers
# on both sides of an SRAM strip. No vertical wire can cross a strip, so such
# a net runs round the end of the macro, which gave 405 ps of clock slew at
# the typical corner (run final 2). Each group of sinks that a macro
# separates from its driver moves to the nearest net of the same branch
# (below the same clock gate, or ungated) on its own side whose arrival is
# within 80 ps and which stays within 8 loads. Where there is none, it gets a
# buffer of its own.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster sg13g2_buf_16]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::dca_macro_boxes $macro_boxes

# True where macros lying wholly inside the vertical span from y0 to y1 cover
# every column from x0 to x1, so that no vertical wire gets through.
proc ::dca_macro_between {boxes x0 x1 y0 y1} {
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $y0 && $by1 <= $y1 && $bx0 < $x1 && $bx1 > $x0} {
      lappend spans [list $bx0 $bx1]
    }
  }
  set reached $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bx0 bx1
    if {$bx0 > $reached} {
      return 0
    }
    set reached [expr {max($reached, $bx1)}]
  }
  return [expr {$reached >= $x1}]
}

# The kit's fanout limit of 8 holds on clock nets too.
proc ::dca_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Each clock net's branch is the clock gate output or clock port above it.
proc ::dca_branch {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

sta::worst_slack -max
# Arrivals are taken once, before any net changes.
set ::dca_branch_nets [dict create]
set ::dca_net_times [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set time [::dca_rise_arrival [get_pins [$driver getName]/X] slow]
    if {$time eq ""} continue
    lassign [$driver getLocation] x y
    dict lappend ::dca_branch_nets [::dca_branch $net] [list $net $x $y $time]
    dict set ::dca_net_times $net $time
  }
}

# The nearest net of the branch, other than the net itself, that no macro
# separates from the point, whose driver arrives within 80 ps of the time
# given and which takes the extra loads within the fanout limit.
proc ::dca_side_net {branch net time center_x center_y loads macro_boxes {early 0.08}} {
  set best ""
  set best_distance ""
  foreach other [dict get $::dca_branch_nets $branch] {
    lassign $other other_net other_x other_y other_time
    if {$other_net eq $net || $other_time > $time + 0.08 || $other_time < $time - $early} continue
    if {[::dca_load_count $other_net] + $loads > 8} continue
    set x0 [expr {min($other_x, $center_x)}]
    set x1 [expr {max($other_x, $center_x) + 1}]
    set y0 [expr {min($other_y, $center_y)}]
    set y1 [expr {max($other_y, $center_y)}]
    if {[::dca_macro_between $macro_boxes $x0 $x1 $y0 $y1]} continue
    set distance [expr {abs($other_x - $center_x) + abs($other_y - $center_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $other_net
      set best_distance $distance
    }
  }
  return $best
}

set split_count 0
set moved_count 0
set removed_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength $loads] == 0} {
    continue
  }


  # Loads in order of height, cut into groups wherever a macro lies between
  # two neighbours.
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set groups {}
  set group [list [lindex $placed 0]]
  foreach previous [lrange $placed 0 end-1] current [lrange $placed 1 end] {
    set xs [list [lindex $previous 1] [lindex $current 1]]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    if {[::dca_macro_between $macro_boxes $x0 $x1 [lindex $previous 2] [lindex $current 2]]} {
      lappend groups $group
      set group {}
    }
    lappend group $current
  }
  lappend groups $group

  # Each group that a macro separates from the driver moves to another net or
  # gets a buffer. This holds for a net whose loads all lie beyond a strip,
  # such as a trunk buffer feeding leaf buffers in the next channel (431 ps
  # of slew at the typical corner, run final 6).
  lassign [$driver getLocation] driver_x driver_y
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set x0 [expr {min($driver_x, $center_x)}]
    set x1 [expr {max($driver_x, $center_x) + 1}]
    set y0 [expr {min($driver_y, $center_y)}]
    set y1 [expr {max($driver_y, $center_y)}]
    if {![::dca_macro_between $macro_boxes $x0 $x1 $y0 $y1]} continue
    if {![dict exists $::dca_net_times $net]} continue
    set own_time [dict get $::dca_net_times $net]
    set branch [::dca_branch $net]
    set target [::dca_side_net $branch $net $own_time $center_x $center_y $count $macro_boxes]
    if {$target ne ""} {
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $target
      }
      incr moved_count
      puts "clock split: $count sinks of [$net getName] moved to [$target getName]"
      continue
    }

    # Otherwise the group gets a buffer, fed from a net of the branch on its
    # own side one buffer earlier, or else placed beside the driver so that
    # the new buffer drives the long wire.
    # A feeder up to 0.3 ns early is taken, because the hold repair that
    # follows covers an early clock, and the long wire round a strip gave
    # 250 ps of clock slew (release candidate).
    set feeder [::dca_side_net $branch $net [expr {$own_time - 0.12}] $center_x $center_y 1 $macro_boxes 0.3]
    if {$feeder ne ""} {
      set location [list [expr {$center_x / double($units)}] [expr {$center_y / double($units)}]]
    } else {
      set location [list [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}]]
    }
    incr split_count
    # The resizer refuses to buffer while moved pins have no parasitics.
    estimate_parasitics -placement
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    [[$buffer_inst findITerm X] getNet] setSigType CLOCK
    if {$feeder ne ""} {
      set input [$buffer_inst findITerm A]
      $input disconnect
      $input connect $feeder
      puts "clock split: [get_full_name $buffer] for $count sinks of [$net getName], fed from [$feeder getName]"
    } else {
      puts "clock split: [get_full_name $buffer] for $count sinks of [$net getName], beside its driver"
    }
  }

  # A driver left without loads is removed with its net.
  if {[::dca_load_count $net] == 0} {
    puts "clock split: [$driver getName] removed, every load of [$net getName] lay beyond a macro"
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_count
  }
}
puts "clock split: $moved_count groups moved, $split_count buffers added and $removed_count removed for sinks beyond a macro"

# CLOCK NETS OVER THE FANOUT LIMIT
# With trunk buffers 200 um apart, the tree of a small region has no level
# between its root buffer and its leaf buffers, so the root drove 16 loads
# (cfg_clk and the multiplier's operand gate, release candidate). The loads
# of such a net are cut into groups of at most 8 by position, each behind a
# buffer of its own.
set fanout_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [::dca_load_count $net] <= 8} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    set location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]]
    incr fanout_count
    estimate_parasitics -placement
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name clkbuf_fanout_$fanout_count -net_name clknet_fanout_$fanout_count]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  }
  puts "clock split: [$net getName] had [llength $loads] loads, now $groups buffers"
}
puts "clock split: $fanout_count buffers added for the fanout limit"

