# Usage: openroad -exit -no_init scripts/clock_report.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl. Bounds in ns at the
# slow corner may be given for the register skew (DCA_SKEW_LIMIT), the mean
# register arrival (DCA_INSERTION_LIMIT) and the lead of the SRAM clocks
# over that mean (DCA_SRAM_EARLY_RANGE, two numbers). DCA_INSERTION_MATCH
# gives a mean arrival of clk for each corner and a tolerance, for example
# "slow 1.744 fast 0.779 0.05", which the build must match.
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
set slow_arrival {}
set macro_arrival {}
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
    if {$kind eq "registers" && [dict exists $latest slow]} {
      dict set slow_arrival $pin [dict get $latest slow]
    }
    if {$kind eq "macros" && $name eq "clk"} {
      dict set macro_arrival [get_full_name $pin] $latest
    }
  }
}

# REPORT
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set limit [setting DCA_SKEW_LIMIT]
set insertion_limit [setting DCA_INSERTION_LIMIT]
set early_range [setting DCA_SRAM_EARLY_RANGE]
set match [setting DCA_INSERTION_MATCH]
set problems {}
set means {}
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
      dict set means $key [list $low $mean $high]
      if {$match ne "" && $name eq "clk" && $kind eq "registers"} {
        set tolerance [lindex $match end]
        set wanted [dict get [lrange $match 0 end-1] $corner]
        if {abs($mean - $wanted) > $tolerance} {
          lappend problems [format "clk mean arrival %.3f ns at the %s corner is %.3f ns from %s ns" \
            $mean $corner [expr {$mean - $wanted}] $wanted]
        }
      }
      if {$corner ne "slow" || $kind ne "registers"} continue
      if {$limit ne "" && $skew > $limit} {
        lappend problems [format "%s skew %.3f ns at the slow corner is over %s ns" $name $skew $limit]
      }
      if {$insertion_limit ne "" && $mean > $insertion_limit} {
        lappend problems [format "%s mean arrival %.3f ns at the slow corner is over %s ns" $name $mean $insertion_limit]
      }
    }
  }
}
puts "times in ns: late arrival of the rising clock edge, skew is max minus min"

# SRAM CLOCK LEAD
foreach corner {slow fast} {
  set registers [list clk $corner registers]
  set macros [list clk $corner macros]
  if {![dict exists $means $macros]} {
    lappend problems "no SRAM clock pin on clk at the $corner corner"
    continue
  }
  set mean [lindex [dict get $means $registers] 1]
  lassign [dict get $means $macros] low - high
  set least [expr {$mean - $high}]
  set most [expr {$mean - $low}]
  puts [format "SRAM clocks lead the register mean by %.3f to %.3f ns at the %s corner" $least $most $corner]
  foreach pin [lsort [dict keys $macro_arrival]] {
    if {[dict exists $macro_arrival $pin $corner]} {
      puts [format "  %-52s lead %.3f ns" $pin [expr {$mean - [dict get $macro_arrival $pin $corner]}]]
    }
  }
  if {$corner eq "slow" && $early_range ne ""} {
    lassign $early_range floor ceiling
    if {$least < $floor || $most > $ceiling} {
      lappend problems [format "SRAM clock lead %.3f to %.3f ns at the slow corner is outside %s to %s ns" $least $most $floor $ceiling]
    }
  }
}

# CLOCK GATES
# Registers grouped by the nearest clock gate above them, found by walking up
# through the tree's buffers. Registers with no gate above them are ungated.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
        break
      }
    }
  }
  return ungated
}

set groups {}
dict for {pin time} $slow_arrival {
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
  dict lappend groups [gate_above [sta::sta_to_db_pin $pin]] $time
}
set rows {}
dict for {gate times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $gate [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts "\nclk registers by clock gate, slow corner"
puts [format "%-60s %6s %8s %8s %8s" gate count min mean max]
foreach row [lsort -real -index 3 $rows] {
  puts [format "%-60s %6d %8.3f %8.3f %8.3f" {*}$row]
}

# CLOCK NETS
# Each net of the tree with its longest wire from the driver to a load
# (Manhattan) and the worst slew at its loads, at the typical corner when it
# is loaded and at the slow corner otherwise.
set slew_corner [expr {$::dca_typical ? "typ" : "slow"}]
set nets {}
foreach clock [all_clocks] {
  foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict lappend nets [[$iterm getNet] getName] $pin
  }
}
set block [ord::get_db_block]
set rows {}
dict for {name pins} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] - x0 y0
    set cell [[[$driver getInst] getMaster] getName]
  } else {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] - x0 y0
    set cell port
  }
  set reach 0
  set worst 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    sta::redirect_string_begin
    report_slews -scenes $slew_corner -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach edge {{\^} v} {
      if {[regexp "$edge \[0-9.eE+-]+:(\[0-9.eE+-]+)" $text -> late]} {
        set worst [expr {max($worst, $late)}]
      }
    }
  }
  set microns [expr {$reach / double([$block getDbUnitsPerMicron])}]
  lappend rows [list $name $cell [llength $pins] $microns $worst]
}
puts "\nclock nets with the highest slew at the $slew_corner corner ([llength $rows] nets)"
puts [format "%-52s %-16s %5s %9s %8s" net driver loads "reach um" slew]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 24] {
  puts [format "%-52s %-16s %5d %9.1f %8.3f" {*}$row]
}

if {[llength $problems]} {
  verdict 0 [join $problems "; "]
}
set bounds [expr {$limit eq "" ? "no skew bound set" : "skew within $limit ns"}]
if {$insertion_limit ne ""} { append bounds ", mean arrival within $insertion_limit ns" }
if {$early_range ne ""} { append bounds ", SRAM lead within [join $early_range { to }] ns" }
if {$match ne ""} { append bounds ", clk mean arrival within [lindex $match end] ns of [lrange $match 0 end-1]" }
verdict 1 "every clock reaches its registers at both corners, $bounds"
