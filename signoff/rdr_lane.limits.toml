kind = "block"
kit = "asap7"
cells = 48000

[limits]
derate_percent = 5
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x28 = 0.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at 53% utilisation: 13,592 um2 of cells, taps and macros in the
# routed lane at RTL freeze, over 0.53.
[[goal]]
figure = "die_area_um2"
max = 25650
