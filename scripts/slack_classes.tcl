# Usage: openroad -exit -no_init scripts/slack_classes.tcl, with DCA_ODB,
# DCA_SDC and DCA_PARASITICS as for timing_report.tcl. Every setup and
# recovery endpoint below zero at the slow corner, counted by the class of
# its path, with each class's worst path.
source [file join [file dirname [info script]] load_design.tcl]

# CLASSES
# The first class whose start and end patterns both match takes the path.
set classes {
  loop        *                     {u_moment_bank.*_lane.total* u_moment_bank.*_lane.f1* u_moment_bank.count_f1* u_moment_bank.taint_f1*}
  cand_tready cand_tready           *
  ports       {[a-z]*_t* reg_* scan_*} *
  reset       *                     */RESET_B
  sram_read   *.u_macro/*           *
  sram_write  *                     *.u_macro/*
  operands    *                     {u_back_end.u_mult.a_q* u_back_end.u_mult.b_q*}
  multiplier  *                     u_back_end.u_mult.*
  divider     *                     u_back_end.u_recip.*
  scorer      *                     u_back_end.u_scorer.*
  statistics  *                     u_back_end.u_stats.*
  class_model *                     u_back_end.u_class_model.*
  candidates  *                     u_back_end.u_cand_out.*
  increments  *                     u_moment_bank.*
  correlator  *                     u_front_end.u_correlator.*
  subpixel    *                     u_front_end.u_subpixel.*
  front_end   *                     u_front_end.*
  registers   *                     {u_regs.* u_reg_cdc.*}
  other       *                     *
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ENDPOINTS
set limit 100000
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
if {[llength $paths] >= $limit} {
  puts "slack classes: $limit paths or more below zero, the list is cut"
  exit 1
}
set counts [dict create]
set worst [dict create]
set total 0.0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  foreach {class start_patterns end_patterns} $classes {
    if {[matches $start $start_patterns] && [matches $end $end_patterns]} break
  }
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# REPORT
puts [format "%-12s %9s %9s  %s" class endpoints worst "worst path"]
foreach {class - -} $classes {
  if {![dict exists $counts $class]} continue
  lassign [dict get $worst $class] slack start end
  puts [format "%-12s %9d %9.3f  %s -> %s" $class [dict get $counts $class] $slack $start $end]
}
puts [format "below zero: %d endpoints, total %.3f ns at the slow corner" [llength $paths] $total]
