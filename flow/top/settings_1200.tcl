# CLOCK TREE
# The lane clock pins are held to the source latency of the lane's set, which
# the lane's flow reads too. At the tree, each pin's branch takes delay
# stages until the estimated arrival (midway between early and late) reaches
# the figure, which on two builds of the grade put the extracted late
# arrival within 8 ps of it. One LVT stage adds some 23 ps, so the SLVT and
# RVT buffers of the smallest size are candidates too. After detailed
# routing each stage's flavour is trimmed on the extracted layout.
set lane_sdc [file join [file dirname [file normalize [info script]]] ../../constraints/rdr_lane_1200.func.sdc]
set channel [open $lane_sdc]
if {![regexp -line {^set_clock_latency -source ([0-9.]+) } [read $channel] -> lane_pin_latency]} {
  error "no source latency in $lane_sdc"
}
close $channel
set lane_pin_estimate_offset 0
set lane_pin_delay_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
set lane_pin_tolerance 3
set lane_pin_max_stages 6
