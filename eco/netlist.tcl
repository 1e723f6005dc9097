# Usage: openroad -exit -no_init eco/netlist.tcl, with ECO_BASE the base's
# final database, ECO_CONES the cones from eco/cones.tcl, ECO_CHAINS the
# base's scan chains, and ECO_OUT the folder for the database, the chains
# and the lists of touched nets and removed cells.
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# Flops become scan flops here, as scan_replace does in the flow.
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set max_fanout 8

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# CONES
set stream [open $::env(ECO_CONES)]
set registers {}
set cells {}
set inputs [dict create]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    input { dict set inputs [lindex $line 1] [lrange $line 2 end] }
  }
}
close $stream

# NEW REGISTERS
set new_registers {}
set register_insts [dict create]
foreach register $registers {
  lassign $register name master kind pins
  if {$kind eq "new"} {
    if {![dict exists $scan_masters $master]} {
      error "eco: no scan flop for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
    lappend new_registers $inst
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: changed register $name is not in the base"
    }
  }
  dict set register_insts $name $inst
}

# NETS
# Cone nets are new. A cone input is the net on the output pin of its
# register in the base, or of the new register.
set nets [dict create]
set count 0
proc cone_net {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  if {[dict exists $::inputs $name]} {
    lassign [dict get $::inputs $name] kind inst_name pin
    if {$kind ne "register"} {
      error "eco: cone input $name comes from a $kind"
    }
    if {[dict exists $::register_insts $inst_name]} {
      set inst [dict get $::register_insts $inst_name]
    } else {
      set inst [$::block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: register $inst_name of cone input $name is not in the base"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block eco_net_[incr ::count]]
      $iterm connect $net
    }
    touch $net
  } else {
    set net [odb::dbNet_create $::block eco_net_[incr ::count]]
    touch $net
  }
  dict set ::nets $name $net
  return $net
}

set new_cells {}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_[incr count]]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [cone_net $net_name]
  }
}

# REGISTER INPUTS
set old_nets {}
foreach register $registers {
  lassign $register name master kind pins
  set inst [dict get $register_insts $name]
  foreach {pin net_name} $pins {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
    attach $iterm [cone_net $net_name]
  }
}

# STARTING PLACES
# A cone's gates start at its register, so that each cone stays compact,
# and the detailed placer legalizes them later. A new flop starts beside the
# clock peer nearest to the loads that its input registers already drive,
# so the kept-class bit sits with the scorer's copy of the count.
set moving [concat $new_registers $new_cells]
set new_set [dict create]
foreach inst $moving {
  dict set new_set [$inst getName] 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets that carry a base register's output through plain buffers.
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $::new_set [$inst getName]]
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set owner [dict create]
set sources [dict create]
foreach register $registers {
  set name [lindex $register 0]
  set inst [dict get $register_insts $name]
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {![dict exists $new_set [$driver getName]] || [$driver findITerm CLK] ne "NULL"} {
      if {![dict exists $new_set [$driver getName]]} {
        dict lappend sources $name $net
      }
      continue
    }
    if {![dict exists $owner [$driver getName]]} {
      dict set owner [$driver getName] $name
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}

set starts [dict create]
foreach register $registers {
  lassign $register name master kind pins
  set inst [dict get $register_insts $name]
  if {$kind ne "new"} {
    dict set starts $name [center $inst]
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set n 0
  foreach net [lsort -unique [dict get $sources $name]] {
    foreach tree_net [buffered_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $new_set [[$iterm getInst] getName]]} {
          lassign [$iterm getAvgXY] - x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr n
        }
      }
    }
  }
  set best ""
  foreach peer_name [lindex [dict get $pins CLK] 1] {
    set peer [$block findInst $peer_name]
    lassign [center $peer] x y
    set reach [expr {$n ? abs($x - $sum_x / $n) + abs($y - $sum_y / $n) : 0}]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $x $y]
    }
  }
  dict set starts $name [lrange $best 1 2]
}
foreach inst $new_registers {
  lassign [dict get $starts [$inst getName]] x y
  $inst setLocation $x $y
}
foreach inst $new_cells {
  lassign [dict get $starts [dict get $owner [$inst getName]]] x y
  $inst setLocation $x $y
}
foreach inst $moving {
  $inst setPlacementStatus PLACED
}

# TAPS
# A new gate takes a base register's output from the net of its buffer
# tree that passes nearest. Where that net still passes over 300 um away,
# the gate is fed through a buffer beside the net's nearest pin, so that the
# signed-off net only gains a short stub (in the first trial of this ECO a
# direct load put 190 fF on a scorer step flop and took 0.9 ns from the
# class memory's write data paths).
set taps 0
set far [dict create]
set reach_limit [expr {300 * $units}]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $new_set [$driver getName]] || [$driver findITerm CLK] eq "NULL"} {
      continue
    }
    lassign [center $inst] x y
    set best ""
    foreach tree_net [buffered_nets $net] {
      foreach other [$tree_net getITerms] {
        if {[dict exists $new_set [[$other getInst] getName]]} {
          continue
        }
        lassign [$other getAvgXY] - other_x other_y
        set reach [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $reach < [lindex $best 0]} {
          set best [list $reach $tree_net $other_x $other_y]
        }
      }
    }
    lassign $best reach tree_net pin_x pin_y
    if {$tree_net ne $net} {
      attach $iterm $tree_net
      incr taps
    }
    if {$reach > $reach_limit} {
      dict lappend far [$tree_net getName] [list $iterm $pin_x $pin_y]
    }
  }
}
set buffer_master [$db findMaster sg13g2_buf_2]
set isolated 0
dict for {name loads} $far {
  set tree_net [$block findNet $name]
  lassign [lindex $loads 0] - pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master eco_isolation_[incr isolated]]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend moving $buffer
  dict set new_set [$buffer getName] 1
  attach [$buffer findITerm A] $tree_net
  set output [odb::dbNet_create $block eco_net_[incr count]]
  [$buffer findITerm X] connect $output
  touch $output
  foreach load $loads {
    attach [lindex $load 0] $output
  }
}
puts "eco: $taps gate inputs tap a buffered copy of their register output, $isolated through a buffer of their own"

# CLOCK AND RESET
# A new flop joins the nearest leaf of its own tree (the leaves of the base
# registers that share its clock in the patched netlist) that has room under
# the fanout limit, and the reset net of its nearest peer.
set clock_report {}
foreach register $registers {
  lassign $register name master kind pins
  if {$kind ne "new"} {
    continue
  }
  set inst [dict get $register_insts $name]
  foreach pin {CLK RESET_B} {
    set peers [lindex [dict get $pins $pin] 1]
    set choices {}
    foreach peer_name $peers {
      set peer [$block findInst $peer_name]
      set net [[$peer findITerm $pin] getNet]
      lappend choices [list [distance $inst $peer] $net]
    }
    set chosen NULL
    foreach choice [lsort -integer -index 0 $choices] {
      lassign $choice reach net
      if {[loads $net] < $max_fanout} {
        set chosen $net
        break
      }
    }
    if {$chosen eq "NULL"} {
      error "eco: no $pin net with room for $name"
    }
    attach [$inst findITerm $pin] $chosen
    if {$pin eq "CLK"} {
      lappend clock_report [format "%s on %s (%d loads, %.0f um)" $name [$chosen getName] [loads $chosen] [expr {double($reach) / $units}]]
    }
  }
}
puts "eco: clock leaves\n  [join $clock_report "\n  "]"

# SCAN CHAINS
# A new flop follows the nearest flop of a compute chain that is not a
# synchronizer's first stage, and takes the nearest scan enable net that has
# room under the fanout limit.
set stream [open $::env(ECO_CHAINS)]
set chains [dict create]
foreach line [split [string trim [read $stream]] "\n"] {
  # names keep their backslashes, so the line is split, not read as a list
  lassign [regexp -all -inline {\S+} $line] chain position clock flop_name
  dict lappend chains $chain [list $clock $flop_name]
}
close $stream

foreach inst $new_registers {
  set best ""
  dict for {chain members} $chains {
    set index 0
    foreach member $members {
      lassign $member clock flop_name
      if {$clock eq "clk" && ![regexp {\.meta(\$|$)} $flop_name]} {
        set flop [$block findInst $flop_name]
        if {$flop ne "NULL"} {
          set reach [distance $inst $flop]
          if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $chain $index $flop]
          }
        }
      }
      incr index
    }
  }
  lassign $best reach chain index flop
  set members [dict get $chains $chain]
  set previous_q [[$flop findITerm Q] getNet]
  if {$index + 1 < [llength $members]} {
    set next [$block findInst [lindex [lindex $members $index+1] 1]]
    set next_iterm [$next findITerm SCD]
  } else {
    set next_iterm ""
    foreach iterm [$previous_q getITerms] {
      if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
        set next_iterm $iterm
      }
    }
  }
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_[incr count]]
    $q connect $net
  }
  attach [$inst findITerm SCD] $previous_q
  set enables {}
  foreach other [$block getInsts] {
    set enable [$other findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && $other ne $inst} {
      lappend enables [list [distance $inst $other] [$enable getNet]]
    }
  }
  set chosen NULL
  foreach choice [lsort -integer -index 0 $enables] {
    if {[loads [lindex $choice 1]] < $max_fanout} {
      set chosen [lindex $choice 1]
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "eco: no scan enable net with room for [$inst getName]"
  }
  attach [$inst findITerm SCE] $chosen
  attach $next_iterm [$q getNet]
  dict set chains $chain [linsert $members $index+1 [list clk [$inst getName]]]
}

set stream [open $out/scan_chains.txt w]
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $stream "$chain $position [lindex $member 0] [lindex $member 1]"
    incr position
  }
  puts "eco: chain $chain, [llength $members] flops"
}
close $stream

# DEAD GATES
# The old input cones of the changed registers lose their loads. Gates
# without loads are removed back to the registers.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net isSpecial] || [llength [$net getBTerms]] || [loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend queue $input
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# SUPPLIES
global_connect

set stream [open $out/touched_nets.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
set stream [open $out/cells.txt w]
foreach inst $moving {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
  puts $stream "removed [lindex $cell 0] [lindex $cell 1]"
}
close $stream

puts "eco: [llength $new_registers] registers and [llength $new_cells] gates added, [llength $removed] gates removed, [dict size $touched] nets touched"
write_db $out/1_netlist.odb
