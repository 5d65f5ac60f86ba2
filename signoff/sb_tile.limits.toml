# Sicklebill-PRT tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 1.5              # the tile's share of the 3% static drop

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 52% utilisation
[[goal]]
figure = "die_area_um2"
max = 41300
