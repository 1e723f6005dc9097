# SRAM INPUT DRIVERS
# The nets into the SRAMs were the ones that a reroute moved most (run final
# 6), because each runs the length of a channel to the pin row, and a slot
# register reaches all five moment-bank macros. Each macro input whose driver
# stands more than DCA_SRAM_DRIVER_REACH away, or whose net also reaches
# another macro, gets a buffer on the pin row that drives only that macro's
# pins on the net.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(DCA_SRAM_DRIVER_REACH) * $units}]
set halo [expr {($::env(DCA_MACRO_HALO) + 2) * $units}]

set inserted 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [string match *_CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend groups [$net getName] $iterm
  }

  dict for {name iterms} $groups {
    set net [$block findNet $name]
    set macros {}
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend macros [[$load getInst] getName]
      }
    }
    set shared [expr {[llength [lsort -unique $macros]] > 1}]

    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set pin_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set pin_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {!$shared && $distance <= $reach} continue

    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set place_y [expr {[$box yMin] - $halo}]
    } else {
      set place_y [expr {[$box yMax] + $halo}]
    }
    # The buffer stands on the pin row at the point nearest the driver, such
    # as the open end of a channel, so that the driver's net stays short and
    # the buffer drives the run along the channel.
    if {$driver_x < $pin_x} {
      set place_x [expr {max($driver_x, [$box xMin])}]
    } else {
      set place_x [expr {min($driver_x, [$box xMax])}]
    }
    set place_x [expr {$driver_x < $pin_x ? min($place_x, $pin_x) : max($place_x, $pin_x)}]
    set buffer_name sram_in_[incr inserted]
    set load_pins [lmap iterm $iterms { get_pins [$macro getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
      -location [list [expr {$place_x / double($units)}] [expr {$place_y / double($units)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
  }
}
puts "sram drivers: $inserted buffers beside SRAM pin rows"
