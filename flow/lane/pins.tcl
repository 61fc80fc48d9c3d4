# PINS
# Every pin is on the east edge, which faces the spine in the west
# orientation, and stands where the released lane put it: the pin order
# table that is handed over gives each pin's edge, layer and centre. The
# rebuilt lane's netlist would otherwise move the placer's choice of slots
# within each interface's stretch, and with it the top's routes.
set table [open $::env(LANE_PIN_TABLE)]
set placed 0
foreach line [split [read $table] \n] {
  if {![regexp {^\s+([A-Za-z_]+(?:\[\d+\])?), (input|output), (\w+), (M\d), ([0-9.]+), ([0-9.]+)$} $line \
      -> name direction edge layer x y]} {
    continue
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $::env(LANE_PIN_SIZES) $layer]
  incr placed
}
close $table

set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "the pin table places $placed of $signal_ports signal ports"
}
