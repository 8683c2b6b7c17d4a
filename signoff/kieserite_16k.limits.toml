# Kieserite-CGRA top level, 16 KB derivative (kieserite_16k): limits from the specification
# Release 1.4's clocks, modes, ports and limits, with the core clock at 166.7 MHz (6.0 ns, 3%
# setup uncertainty); the data memory is two pages of eight 256x32 banks (20 SRAM macros)
kind = "block"
kit = "ihp-sg13g2"
# cells is the ceiling for synthesis: twice the derivative's estimate of 23,000 of the top's
# own (release 1.4's 22,000 and the second page's read registers, selects and enables)
cells = 46000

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

# The specification's outline ceiling, the twenty SRAMs included
[[goal]]
figure = "die_area_um2"
max = 7000000

# The slot's height, release 1.4's
[[goal]]
figure = "die_height_um"
max = 1206

# Double-buffered throughput of the 16 KB design: the bench's four-block ping-pong FIR,
# multiplies per core cycle from the first START to the last completion (release 1.7)
[[goal]]
figure = "bench_pingpong_mul_per_cycle"
min = 9.0
