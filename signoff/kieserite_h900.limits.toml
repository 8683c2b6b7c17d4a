# Kieserite-CGRA top level, low-profile derivative (kieserite_h900): limits from the specification
# The derivative of release 1.4 for a slot 0.90 mm high: release 1.4's RTL, clocks, modes,
# ports and limits, with the core clock at 166.7 MHz (6.0 ns, 3% setup uncertainty)
kind = "block"
kit = "ihp-sg13g2"
# cells is the ceiling for synthesis: twice the specification's estimate of 22,000 of the top's own
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "irq_done"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_fir_mul_per_cycle"
min = 12.0

[[goal]]
figure = "bench_fir_alu_per_cycle"
min = 12.0

# Outline from the specification's utilization, as for release 1.4: six tiles
# at 66%, the west region's rows at 62%, five channels of at most 20 um, now in
# a strip at most 900 um high (about 6450 x 900 um)
[[goal]]
figure = "die_area_um2"
max = 5845000

# The slot's height
[[goal]]
figure = "die_height_um"
max = 900
