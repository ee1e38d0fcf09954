# Lane slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000

[limits]
ir_drop_pct = 0.8                  # the slice's share of 3% per rail; the top holds 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = ["vclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: cells, taps and the eight banks at 46% of the core,
# with the core margin
[[goal]]
figure = "die_area_um2"
max = 15400
