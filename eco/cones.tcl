# Usage: openroad -exit -no_init eco/cones.tcl, with ECO_NETLIST the patched
# synthesis, ECO_BASE_REGISTERS the register names of the base layout,
# ECO_CHANGED the registers whose function the patch changes, ECO_LEFS and
# ECO_CONES the data file to write.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design dubbo_dca
set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]
    || [string match sg13g2_*gcp* [$master getName]] || [string match sg13g2_dl?r* [$master getName]]}]
}

# Synthesis leaves ABC's buffers in, and the flow removes them at the
# floorplan, so the copy follows each net through its buffers as well.
proc buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc resolve {net} {
  while {[set iterm [driver $net]] ne "NULL" && [buffer [$iterm getInst]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return $net
}

# TARGETS
set stream [open $::env(ECO_BASE_REGISTERS)]
set base [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set base $name 1
}
close $stream

set targets {}
set names [dict create]
foreach inst [$block getInsts] {
  if {![sequential $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $base $name]} {
    lappend targets $inst new
  } else {
    foreach pattern [regexp -all -inline {\S+} $::env(ECO_CHANGED)] {
      if {[string match $pattern $name]} {
        lappend targets $inst changed
        break
      }
    }
  }
}
set missing [lmap name [dict keys $base] { expr {[dict exists $names $name] ? [continue] : $name} }]
puts "cones: [dict size $names] registers, [llength [lsearch -all $targets new]] new, [llength [lsearch -all $targets changed]] changed"
if {[llength $missing]} {
  error "cones: [llength $missing] registers of the base are not in the patched synthesis, such as [lrange $missing 0 4]"
}

# CONES
# A cone ends at register and macro outputs, clock gates and ports. A clock
# gate's enable is a register input, so a target gate would bring its cone.
set cells [dict create]
set boundary [dict create]
set queue {}
set out [open $::env(ECO_CONES) w]
puts $out "# Cones of the new and changed registers, written by eco/cones.tcl from the patched synthesis."

foreach {inst kind} $targets {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [resolve $net]
    if {$pin in {CLK RESET_B}} {
      # peers: base registers on the same net and pin
      set peers {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {[[$other getMTerm] getName] eq $pin && [dict exists $base [$peer getName]]} {
          lappend peers [$peer getName]
        }
      }
      lappend pins $pin [list peers $peers]
    } else {
      lappend pins $pin [$net getName]
      lappend queue $net
    }
  }
  puts $out [list register [$inst getName] [[$inst getMaster] getName] $kind $pins]
}

while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $boundary $name]} {
    continue
  }
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "cones: net $name has no driver"
    }
    dict set boundary $name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    dict set boundary $name [list register [$inst getName] [[$iterm getMTerm] getName]]
    continue
  }
  dict set boundary $name [list cell [$inst getName]]
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  set pins {}
  foreach pin_iterm [$inst getITerms] {
    set pin_net [$pin_iterm getNet]
    if {$pin_net eq "NULL" || [[$pin_iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin_iterm isOutputSignal]} {
      lappend pins [[$pin_iterm getMTerm] getName] [$pin_net getName]
    } else {
      set pin_net [resolve $pin_net]
      lappend pins [[$pin_iterm getMTerm] getName] [$pin_net getName]
      lappend queue $pin_net
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

dict for {name cell} $cells {
  puts $out [list cell $name {*}$cell]
}
dict for {name source} $boundary {
  if {[lindex $source 0] ne "cell"} {
    puts $out [list input $name {*}$source]
  }
}
close $out
puts "cones: [dict size $cells] cells, [llength [lsearch -all -index 0 [dict values $boundary] register]] register inputs, [llength [lsearch -all -index 0 [dict values $boundary] port]] port inputs"
