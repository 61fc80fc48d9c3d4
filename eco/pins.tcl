# Mean place of a set of pins, in database units
proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      lassign [[$iterm getInst] getLocation] px py
    }
    incr x $px
    incr y $py
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
