# Usage: openroad -exit -no_init scripts/clock_report.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl. A skew bound in ns may
# be given in DCA_SKEW_LIMIT.
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock-report: $message"
  exit [expr {$passed ? 0 : 1}]
}

if {[catch {source [file join [file dirname [info script]] load_design.tcl]} message]} {
  verdict 0 "the design did not load: $message"
}
if {!$::clock_tree_built} {
  verdict 0 "$::env(DCA_ODB) has no clock tree"
}
sta::worst_slack -max

# MACRO MASTERS
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# ARRIVALS
# The late arrival of the rising source edge at every edge-triggered clock
# pin, in ns, by clock, corner and kind of sink.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    verdict 0 "$name is not propagated"
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
    set latest {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
      if {$path_clock ne $name} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
    $paths finish
    dict for {corner time} $latest {
      dict lappend arrivals [list $name $corner $kind] $time
    }
  }
}

# REPORT
set limit [expr {[info exists ::env(DCA_SKEW_LIMIT)] ? $::env(DCA_SKEW_LIMIT) : ""}]
set problems {}
puts [format "%-8s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    foreach kind {registers macros} {
      set key [list $name $corner $kind]
      if {![dict exists $arrivals $key]} {
        if {$kind eq "registers"} { lappend problems "$name reaches no register at the $corner corner" }
        continue
      }
      set times [dict get $arrivals $key]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {$high - $low}]
      puts [format "%-8s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $kind [llength $times] $low $mean $high $skew]
      if {$limit ne "" && $kind eq "registers" && $skew > $limit} {
        lappend problems [format "%s skew %.3f ns at the %s corner is over %s ns" $name $skew $corner $limit]
      }
    }
  }
}
puts "times in ns: late arrival of the rising clock edge, skew is max minus min"

if {[llength $problems]} {
  verdict 0 [join $problems "; "]
}
verdict 1 "every clock reaches its registers at both corners[expr {$limit eq "" ? ", no skew bound set" : ", skew within $limit ns"}]"
