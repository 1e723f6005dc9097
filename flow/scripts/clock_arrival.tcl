# The latest arrival of the rising clock edge at a pin, in ns, at one corner,
# or an empty string where no clock reaches it.
proc ::dca_rise_arrival {pin corner} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} continue
    if {$path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
