# Kieserite-CGRA top level: limits from the specification
# From release 1.4, the faster speed grade: core clock 166.7 MHz (6.0 ns, 3% setup uncertainty)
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

# Outline from the specification's utilization: six tiles at 66%, the west
# region's rows at 62%, five 19.68 um channels: 4844 x 1206 um
[[goal]]
figure = "die_area_um2"
max = 5845000
