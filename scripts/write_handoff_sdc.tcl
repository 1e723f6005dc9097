set root [pwd]
set working $::env(DCA_SDC)
set handoff $::env(DCA_HANDOFF)
set stem $::env(DCA_LOGS)/[file rootname [file tail $handoff]]
set working_slacks $stem.working.txt
set checking [info exists ::env(DCA_CHECKING)]
suppress_message STA 1010

# DESIGN
# Both corners share one session, as at the chip, so that the reference pins
# chosen here serve both.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(DCA_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(DCA_ODB)
foreach corner {slow fast} { read_spef -corner $corner $::env(DCA_[string toupper $corner]_SPEF) }

# CONSTRAINTS
if {$checking} {
  source $handoff
} else {
  set ::clock_tree_built 1
  source $working
}

# An SDC that asks for arrivals leaves the nets with the reduced models of that
# moment, so the parasitics are read again before timing.
foreach corner {slow fast} { read_spef -corner $corner $::env(DCA_[string toupper $corner]_SPEF) }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACKS
# Worst setup and hold slack per capture clock and corner, and per port.
proc ns {value} { format %.6f $value }

proc slacks {} {
  set sources {}
  foreach clock [all_clocks] { foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] 1 } }
  set names [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]
  set found {}
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set worst {}
      set ports {}
      foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
        set pin [get_property $end endpoint]
        if {[$pin is_top_level_port]} { dict set ports [get_full_name $pin] $slack }
      }
      foreach clock [lsort [dict keys $worst]] { lappend found [list clock $check $corner $clock [ns [dict get $worst $clock]]] }
      foreach port [all_inputs] {
        if {[dict exists $sources [get_full_name $port]]} continue
        set end [find_timing_paths -from $port -path_delay $side -corner $corner]
        if {[llength $end]} { dict set ports [get_full_name $port] [get_property $end slack] }
      }
      foreach port $names {
        set slack [expr {[dict exists $ports $port] ? [ns [dict get $ports $port]] : "none"}]
        lappend found [list port $check $corner $port $slack]
      }
    }
  }
  return $found
}

# CHECK
# The hand-off SDC must give every slack of the working SDC within 1 ps, on the
# same paths. Every slack goes to a file, and the clock rows and the failures
# to the log.
if {$checking} {
  set compared_file [open $stem.compared.txt w]
  set expected {}
  set file [open $working_slacks]
  foreach line [split [string trim [read $file]] \n] { dict set expected [lrange $line 0 3] [lindex $line 4] }
  close $file
  set failures 0
  set largest 0.0
  set compared 0
  puts [format "%-5s %-5s %-5s %-18s %12s %12s %9s" kind check corner name working handoff "diff ps"]
  foreach row [slacks] {
    lassign $row kind check corner name slack
    set key [lrange $row 0 3]
    if {![dict exists $expected $key]} {
      puts [format "%-5s %-5s %-5s %-18s %12s %12s %9s" $kind $check $corner $name - $slack missing]
      incr failures
      continue
    }
    set before [dict get $expected $key]
    dict unset expected $key
    incr compared
    if {$before eq "none" || $slack eq "none"} {
      set difference [expr {$before eq $slack ? "0" : "path"}]
    } else {
      set difference [format %.3f [expr {($slack - $before) * 1000.0}]]
      set largest [expr {max($largest, abs($difference))}]
    }
    set bad [expr {$difference eq "path" || ($difference ne "0" && abs($difference) > 1.0)}]
    incr failures $bad
    puts $compared_file [format "%-5s %-5s %-5s %-18s %12s %12s %9s" $kind $check $corner $name $before $slack $difference]
    if {$kind eq "clock" || $bad} {
      puts [format "%-5s %-5s %-5s %-18s %12s %12s %9s" $kind $check $corner $name $before $slack $difference]
    }
  }
  dict for {key slack} $expected {
    puts [format "%-5s %-5s %-5s %-18s %12s %12s %9s" {*}$key $slack - missing]
    incr failures
  }
  close $compared_file
  set verdict "[file tail $handoff]: $compared slacks compared, largest difference [format %.3f $largest] ps"
  if {$failures || !$compared} {
    puts "FAIL $verdict, $failures over 1 ps or unmatched"
    exit 1
  }
  puts "PASS $verdict"
  exit 0
}

# Slacks of the working SDC
set file [open $working_slacks w]
foreach row [slacks] { puts $file $row }
close $file

# RESOLUTION
# Each command of the working SDC is copied with its comments. A variable is
# replaced by the text that set it, except where that text asks the layout for
# a clock arrival, in which case the clock and reference pin found here are
# written out. A source is dropped, and an if is replaced by its body when the
# condition holds in this session.
proc render {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} { return $word }
  switch $type {
    Pin   { return "\[get_pins {[get_full_name $word]}\]" }
    Port  { return "\[get_ports {[get_full_name $word]}\]" }
    Clock { return "\[get_clocks {[get_name $word]}\]" }
  }
  error "cannot write an object of type $type"
}

proc substitute {text} {
  set result ""
  while {[regexp -indices {(\{\*\})?\$(::)?(\w+)} $text span expand global name]} {
    lassign $span first last
    set variable [string range $text {*}$name]
    if {![dict exists $::values $variable]} { error "$variable is not set by the working SDC" }
    lassign [dict get $::values $variable] measured value
    if {$measured} {
      set words [lmap word $value { render $word }]
      set value [expr {[lindex $expand 0] >= 0 ? [join $words] : "\[list [join $words]\]"}]
    } elseif {[lindex $expand 0] >= 0} {
      set value "{*}$value"
    }
    append result [string range $text 0 [expr {$first - 1}]] $value
    set text [string range $text [expr {$last + 1}] end]
  }
  return $result$text
}

# The words of one command, each with its own spacing and line breaks.
proc command_words {command} {
  set words {}
  set start -1
  foreach span [regexp -all -indices -inline {\S+} $command] {
    lassign $span first last
    if {$start < 0} { set start $first }
    set word [string range $command $start $last]
    if {[info complete $word]} {
      lappend words $word
      set start -1
    }
  }
  return $words
}

proc arrival_note {value} {
  lassign $value - name - pin
  if {$pin eq ""} { error "$name has no reference pin, so its tree is not built" }
  lassign [::clock_arrival::measure $name] - - means
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set offsets [lmap corner {slow fast} {
    format "%+.3f ps at $corner" [expr {([dict get $rising $corner] - [dict get $means $corner]) * 1e12}]
  }]
  return [list \
    "# The $name budgets count from the clock pin [get_full_name $pin]," \
    "# the register whose arrival is nearest the mean of the $name registers at both" \
    "# corners ([join $offsets {, }]). A reference pin follows the arrival" \
    "# of each corner, where a number would hold at one corner only."]
}

proc translate {text indent} {
  set lines {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      lappend lines [string range $line [string length $indent] end]
      continue
    }
    append command $line
    if {![info complete $command]} {
      append command \n
      continue
    }
    set words [command_words $command]
    set statement [string trim $command]
    set command ""
    switch [lindex $words 0] {
      source { }
      set {
        lassign $words - name expression
        if {[llength $words] != 3} { error "only a plain set is resolved: $statement" }
        if {[dict exists $::values $name]} { error "$name is set twice in the working SDC" }
        if {[regexp {mean_clock_arrival} $expression]} { error "$name holds one corner's arrival: use at_mean_arrival" }
        if {[regexp {at_mean_arrival} $expression]} {
          set value [uplevel #0 [list set $name]]
          dict set ::values $name [list 1 $value]
          lappend lines {*}[arrival_note $value]
        } else {
          dict set ::values $name [list 0 [substitute $expression]]
        }
      }
      if {
        if {[llength $words] != 3} { error "only a plain if is resolved: $statement" }
        if {[uplevel #0 [list expr [string range [lindex $words 1] 1 end-1]]]} {
          lappend lines {*}[translate [string trim [string range [lindex $words 2] 1 end-1] \n] "$indent  "]
        }
      }
      default { lappend lines [substitute $statement] }
    }
  }
  return $lines
}

# Hand-off SDC
set values {}
set file [open $working]
set lines [translate [read $file] ""]
close $file
set origin [expr {[string first $root/ $working] == 0 ? [string range $working [string length $root/] end] : $working}]
set file [open $handoff w]
puts $file "# Generated by scripts/write_handoff_sdc.tcl from $origin on the final database."
puts $file [regsub -all {\n{3,}} [string trim [join $lines \n] \n] \n\n]
close $file

# The check runs in a session of its own, which reads the hand-off SDC alone.
set ::env(DCA_CHECKING) 1
if {[catch { exec openroad -exit -no_init -threads 4 [info script] 2>@1 } output]} {
  puts $output
  exit 1
}
puts $output
