# Kieserite-CGRA tile, low-profile derivative (kieserite_tile_h900): limits from the specification
# The derivative of release 1.4 for a slot 0.90 mm high: release 1.4's RTL, clocks, modes
# and limits, with the core clock at 166.7 MHz (6.0 ns, 3% setup uncertainty)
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

# Outline at the specification's 66% utilization, as for release 1.4, with the
# tile's height set by the 900 um strip (about 858 um, so about 790 um wide)
[[goal]]
figure = "die_area_um2"
max = 683000
