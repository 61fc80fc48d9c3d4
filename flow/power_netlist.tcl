set_thread_count $::env(THREADS)

foreach lef $::env(NETLIST_LEF_FILES) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap stay in, because they connect to the supplies.
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
