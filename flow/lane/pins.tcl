# PINS
# Every pin is on the east edge, which faces the spine in the west
# orientation. Interfaces follow from south to north, each in a stretch sized
# by its pin count, and all clear of the lowest 40 um, which faces the process
# monitor's keep-out at the north-west instance.
set interfaces [list \
  test  [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
  pix   [get_ports {pix_valid pix_ready pix_first pix_last pix_data[*] pix_header[*] pix_trailer[*]}] \
  clock [get_ports clk] \
  reset [get_ports rst_n] \
  est   [get_ports {est_valid est_shift_x[*] est_shift_y[*]}] \
  cand  [get_ports {cand_valid cand_ready cand_data[*]}]]

set total 0
foreach {interface ports} $interfaces {
  incr total [llength $ports]
}
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$total != $signal_ports} {
  error "pin plan covers $total of $signal_ports signal ports"
}

set die [[ord::get_db_block] getDieArea]
set edge_top [expr {[ord::dbu_to_microns [$die yMax]] - 2.0}]
set stretch_start 41.0
set per_pin [expr {($edge_top - $stretch_start) / ($total + [llength $interfaces])}]
foreach {interface ports} $interfaces {
  set stretch_end [expr {$stretch_start + ([llength $ports] + 2) * $per_pin}]
  set_io_pin_constraint -pin_names $ports -region [format "right:%.3f-%.3f" $stretch_start $stretch_end]
  set stretch_start $stretch_end
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192 \
  -exclude left:* -exclude top:* -exclude bottom:* -exclude right:0-40
