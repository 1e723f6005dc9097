set logs $::env(DCA_LOGS)
set session [expr {[info exists ::env(DCA_SESSION)] ? $::env(DCA_SESSION) : "driver"}]
set modes {func shift}
set corners {slow fast}
set limits signoff/dubbo_dca.limits.toml
if {[info commands suppress_message] ne ""} { suppress_message STA 1010 }

# The slack of every port at one corner, with the clock of its worst path and
# the Liberty figure behind it, which is the check value at an input and the
# clock-to-output delay at an output.
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] { foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] 1 } }
  set found {}
  foreach {side check} {max setup min hold} {
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {[dict exists $sources $name]} continue
      if {[get_property $port direction] eq "input"} {
        set end [find_timing_paths -from $port -path_delay $side]
        set clock [expr {[llength $end] ? [get_property $end startpoint_clock] : ""}]
      } else {
        set end [find_timing_paths -to $port -path_delay $side]
        set clock [expr {[llength $end] ? [get_property $end endpoint_clock] : ""}]
      }
      if {![llength $end] || $clock in {"" NULL}} continue
      set figure [expr {[get_property $port direction] eq "input" ? [$end margin] : [$end data_arrival_time]}]
      lappend found [list port $name [get_property $port direction] $check [get_name $clock] \
        [format %.6f [get_property $end slack]] [format %.6f [expr {$figure * 1e9}]]]
    }
  }
  return $found
}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows { puts $file $row }
  close $file
}

proc read_rows {path} {
  set file [open $path]
  set rows [split [string trim [read $file]] \n]
  close $file
  return $rows
}

# BLOCK SESSION
# The final database with sign-off parasitics and the working SDC, one corner
# and mode at a time as in sign-off. The block is timed as signed off, and
# again without the derates of the on-chip variation, which the Liberty cannot
# hold. The arrival at each clock's reference pin is kept for the model's port
# delays.
if {$session eq "block"} {
  set corner $::env(DCA_CORNER)
  foreach lib $::env(DCA_[string toupper $corner]_LIBS) { read_liberty $lib }
  read_db $::env(DCA_ODB)
  set parasitics $::env(DCA_[string toupper $corner]_SPEF)
  read_spef $parasitics
  set ::clock_tree_built 1
  source $::env(DCA_SDC)
  read_spef $parasitics
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set rows {}
  foreach timing {signoff nominal} {
    if {$timing eq "nominal"} { unset_timing_derate }
    foreach row [port_slacks] { lappend rows [list $timing {*}$row] }
    foreach key [array names ::clock_arrival::chosen] {
      set pin $::clock_arrival::chosen($key)
      lappend rows [list $timing reference [lindex [split $key ,] 0] [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  write_rows $::env(DCA_OUT) $rows
  exit 0
}

# MODEL SESSION
# The block's Liberty alone, inside a wrapper that ties every pin to a port.
if {$session eq "model"} {
  read_liberty $::env(DCA_MODEL)
  set cell [lindex [get_lib_cells */dubbo_dca] 0]
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set indices {}
      while {[$members has_next]} { lappend indices [regsub {.*\[(\d+)\]$} [get_name [$members next]] {\1}] }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper $::env(DCA_OUT).v
  set file [open $wrapper w]
  puts $file "module blackbox ([join [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  dubbo_dca block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design blackbox
  read_sdc $::env(DCA_CONSTRAINTS)
  write_rows $::env(DCA_OUT) [port_slacks]
  exit 0
}

# LOCKED BUDGETS
# The tables of the locked limits are kept in file order, because for each key
# the first entry whose name and modes match is the one that binds.
proc read_limits {path} {
  set tables {}
  foreach line [read_rows $path] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> name]} {
      lappend tables [list $name {}]
    } elseif {[regexp {^(\w+)\s*=\s*(.+)$} $line -> key value] && [llength $tables]} {
      set entry [lindex $tables end 1]
      dict set entry $key [string map {\[ "" \] "" , " " \" ""} $value]
      lset tables end 1 $entry
    }
  }
  return $tables
}

proc binding {table name mode keys} {
  foreach entry $::limit_tables {
    lassign $entry kind values
    if {$kind ne $table} continue
    if {![llength [lmap pattern [dict get $values name] { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    if {[dict exists $values modes] && $mode ni [dict get $values modes]} continue
    foreach key $keys { if {[dict exists $values $key]} { return [list $key [dict get $values $key]] } }
  }
  return {}
}

proc budget {port direction clock mode} {
  lassign [binding timing.port $port $mode [list ${direction}_ns ${direction}_pct]] key values
  if {$key eq ""} { return {} }
  if {[string match *_pct $key]} {
    set period [lindex [binding timing.clock $clock $mode period_ns] 1]
    return [lmap value $values { expr {$value * $period / 100.0} }]
  }
  return $values
}

set limit_tables [read_limits $limits]

# This script again, in a process of its own
proc run_session {stem arguments} {
  if {[catch { exec env {*}$arguments [info script] > $stem.log 2>@1 }]} {
    lappend ::failures "[file tail $stem] failed"
    return 0
  }
  return 1
}

# CHECK
# Setup and hold slack of every budgeted port, on the block and on its
# Liberty, at each corner and mode. The timing model leaves out the derates of
# the on-chip variation, so it is held to the block timed without them. Each
# slack must be within 0.5 ps, or within 1% of the Liberty figure behind it.
set failures {}
set rows {}
set compared 0
set variation 0.0
set directions {}
foreach mode $modes {
  foreach corner $corners {
    set stem $logs/blackbox_${mode}_$corner
    if {![run_session $stem.block [list DCA_SESSION=block DCA_CORNER=$corner DCA_SDC=flow/sdc/$mode.sdc DCA_OUT=$stem.block.txt \
        openroad -exit -no_init -threads 4]]} continue
    set block {}
    set references {}
    foreach row [read_rows $stem.block.txt] {
      if {[lindex $row 1] eq "reference"} {
        lassign $row timing - clock pin late early
        dict set references $timing $clock [list $late $early]
      } else {
        lassign $row timing - port direction check clock slack
        dict set block $port direction $direction
        dict set directions $port $direction
        dict set block $port clock $clock
        dict set block $port $timing $check $slack
      }
    }

    # The model's port delays count from the block's nominal reference
    # arrival, as the working SDC does. Inputs are ideal, because the model's
    # arcs hold the driver's delay already. The clocks are propagated, as at
    # the chip after its tree, because on an ideal clock the timer takes the
    # model's own tree delay out of its checks.
    set lines {}
    foreach clock [lsort [dict keys [dict get $references nominal]]] {
      lappend lines "create_clock -name $clock -period [lindex [binding timing.clock $clock $mode period_ns] 1] \[get_ports $clock\]"
    }
    lappend lines "set_propagated_clock \[all_clocks\]"
    lassign [lindex [binding timing.clock * $mode uncertainty_ns] 1] hold setup
    lappend lines "set_clock_uncertainty -setup $setup \[all_clocks\]" "set_clock_uncertainty -hold $hold \[all_clocks\]"
    lappend lines "set_load [expr {[lindex [binding timing.port * $mode load_ff] 1] / 1000.0}] \[all_outputs\]"
    set budgeted {}
    dict for {port facts} $block {
      set window [budget $port [dict get $facts direction] [dict get $facts clock] $mode]
      if {![llength $window]} continue
      lassign $window low high
      lassign [dict get $references nominal [dict get $facts clock]] late early
      set clock "-clock [dict get $facts clock]"
      if {[dict get $facts direction] eq "input"} {
        lappend lines "set_input_delay $clock -max [expr {$high + $late}] \[get_ports {$port}\]"
        lappend lines "set_input_delay $clock -min [expr {$low + $early}] \[get_ports {$port}\]"
      } else {
        lappend lines "set_output_delay $clock -max [expr {$high - $early}] \[get_ports {$port}\]"
        lappend lines "set_output_delay $clock -min [expr {$low - $late}] \[get_ports {$port}\]"
      }
      dict set budgeted $port $high
    }
    write_rows $stem.sdc $lines
    if {![run_session $stem.model [list DCA_SESSION=model DCA_MODEL=$::env(DCA_[string toupper $corner]_LIBERTY) DCA_CONSTRAINTS=$stem.sdc \
        DCA_OUT=$stem.model.txt sta -no_init -exit]]} continue

    set model {}
    foreach row [read_rows $stem.model.txt] {
      lassign $row - port direction check clock slack figure
      dict set model $port $check [list $slack $figure]
    }

    dict for {port high} $budgeted {
      foreach check {setup hold} {
        set signed [expr {[dict exists $block $port signoff $check] ? [dict get $block $port signoff $check] : "none"}]
        set expected [expr {[dict exists $block $port nominal $check] ? [dict get $block $port nominal $check] : "none"}]
        lassign [expr {[dict exists $model $port $check] ? [dict get $model $port $check] : "none 0"}] found figure
        if {$expected eq "none" || $found eq "none"} {
          set difference [expr {$expected eq $found ? "-" : "path"}]
          set bad [expr {$difference eq "path"}]
        } else {
          set difference [expr {($found - $expected) * 1000.0}]
          set bad [expr {abs($difference) > max(0.5, 10.0 * abs($figure))}]
          set difference [format %.3f $difference]
          if {$signed ne "none"} { set variation [expr {min($variation, ($signed - $expected) * 1000.0)}] }
          incr compared
        }
        lappend rows [list $mode $corner $port $check $high $signed $expected $found $difference [expr {$bad ? "over" : ""}]]
        if {$bad} { lappend failures "$port $check in $mode at $corner differs by $difference ps" }
      }
    }
  }
}

# REPORT
# Every port goes to blackbox_ports.txt. The log holds the worst slack and the
# largest difference of each group, and every port over the tolerance.
set file [open $logs/blackbox_ports.txt w]
puts $file [format "%-5s %-6s %-16s %-5s %7s %11s %11s %11s %9s" mode corner port check budget signoff nominal liberty "diff ps"]
set groups {}
foreach row $rows {
  puts $file [string trimright [format "%-5s %-6s %-16s %-5s %7s %11s %11s %11s %9s %s" {*}$row]]
  lassign $row mode corner port check - signed expected found difference
  set key [list $mode $corner [expr {[dict get $directions $port] eq "input" ? "inputs" : "outputs"}] $check]
  foreach {field value} [list signoff $signed nominal $expected liberty $found] {
    if {![string is double -strict $value]} continue
    if {![dict exists $groups $key $field] || $value < [dict get $groups $key $field]} { dict set groups $key $field $value }
  }
  dict set groups $key ports [expr {[dict exists $groups $key ports] ? [dict get $groups $key ports] + 1 : 1}]
  if {[string is double -strict $difference] && (![dict exists $groups $key largest] || abs($difference) > [dict get $groups $key largest])} {
    dict set groups $key largest [expr {abs($difference)}]
  }
}
close $file
puts [format "%-5s %-6s %-7s %-5s %5s %11s %11s %11s %9s" mode corner ports check count signoff nominal liberty "max ps"]
dict for {key group} $groups {
  set values [lmap field {ports signoff nominal liberty largest} { expr {[dict exists $group $field] ? [dict get $group $field] : "-"}}]
  puts [format "%-5s %-6s %-7s %-5s %5s %11s %11s %11s %9s" {*}$key {*}[lreplace $values end end [format %.3f [lindex $values end]]]]
}
foreach row $rows {
  if {[lindex $row end] eq "over"} { puts [string trimright [format "%-5s %-6s %-16s %-5s %7s %11s %11s %11s %9s %s" {*}$row]] }
}
if {!$compared} { lappend failures "no slack compared" }
if {[llength $failures]} {
  set more [expr {[llength $failures] > 5 ? " (and [expr {[llength $failures] - 5}] more)" : ""}]
  puts "FAIL black box: [join [lrange $failures 0 4] {; }]$more"
  exit 1
}
puts "PASS black box: $compared port slacks of the Liberty within 1% or 0.5 ps of the block without on-chip variation,\
which takes up to [format %.1f [expr {-$variation}]] ps off the block's port slacks"
