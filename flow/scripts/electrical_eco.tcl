# ELECTRICAL MISSES AFTER THE REPAIR
# Three rounds left six pins over the slew limit on one scan-enable fanout
# net (a buf_1 driving 418 fF across the mom0 strip) and the class memory's
# A_DOUT[42] at 72.7 fF against 64 fF, because the long-wire buffer that it
# drives stood 256 um away. After each repair_design, the driver of a net
# with a slew miss becomes a buf_8, and a cell that loads a macro output
# over its limit is moved beside the macro's pin row. The round then routes
# the nets of both again.
proc ::dca_repair_electrical {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  catch {report_check_types -max_slew -max_capacitance -violators}
  set text [sta::redirect_string_end]
  set check ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} {
      set check slew
    } elseif {[string match "max capacitance*" $line]} {
      set check capacitance
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      puts "eco: pin $name of the violation report not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$check eq "slew" && $driver ne "NULL" && [regexp {^sg13g2_buf_[124]$} [[[$driver getInst] getMaster] getName]]} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_8
      puts "eco: [[$driver getInst] getName] made a buf_8 for the slew at $name"
    } elseif {$check eq "capacitance" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] != 1} continue
      set cell [[lindex $loads 0] getInst]
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] - x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - ($::env(DCA_MACRO_HALO) + 2) * $units - [[$cell getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + ($::env(DCA_MACRO_HALO) + 2) * $units}]
      }
      $cell setLocation $x $y
      puts "eco: [$cell getName] moved beside $name"
    }
  }
}
