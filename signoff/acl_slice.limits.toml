# Kantele-ACL slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the slice estimate of 24,000

[limits]
ir_drop_pct = 0.3                  # slice share of 2.4% at peak (3% at 1.25 x peak)

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram_256x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Outline: partitions start at 53% utilization (156.222 x 98.28 um, frozen with revision 2)
[[goal]]
figure = "die_area_um2"
max = 15354
