kind = "block"
kit = "asap7"
cells = 48000

# The 1.2 GHz grade of the lane. The 2% static drop is shared 0.6% to the
# lane and 1.4% to the top, so that both levels keep about the same headroom
# as their drops grow with the clock. Macro power scales with the clock from
# the specification's figures at 1.06 GHz.
[limits]
derate_percent = 5
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.53, fakeram_256x64 = 2.83, fakeram7_64x28 = 0.57 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The outline of the 1.06 GHz grade, so that either grade drops into the
# same top floorplan.
[[goal]]
figure = "die_area_um2"
max = 25650
