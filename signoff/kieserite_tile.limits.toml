# Kieserite-CGRA tile: limits from the specification
# From release 1.4, the faster speed grade: core clock 166.7 MHz (6.0 ns, 3% setup uncertainty)
kind = "block"
kit = "ihp-sg13g2"
# cells is the ceiling for synthesis: twice the specification's estimate of 16,000 per tile
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Outline at the specification's 66% utilization, from the frozen tile's
# 439,787 um2 of cells after the tree and repair: 586 x 1164 um
[[goal]]
figure = "die_area_um2"
max = 683000
