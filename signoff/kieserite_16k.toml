# Kieserite 16 KB top sign-off
include = "signoff/kieserite_16k.limits.toml"
design = "designs/kieserite_16k.json"

[files]
synth = "build/kieserite_16k/synth.v"
def = "build/kieserite_16k/final.def"
gds = "build/kieserite_16k/final.gds"

[timing]
max_fanout = 8
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/kieserite.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kieserite.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "kieserite_tile"
lef = "build/kieserite_tile/kieserite_tile.lef"
gds = "build/kieserite_tile/final.gds"
lib = { slow = "build/kieserite_tile/kieserite_tile_slow.lib", typical = "build/kieserite_tile/kieserite_tile_typ.lib", fast = "build/kieserite_tile/kieserite_tile_fast.lib" }
report = "build/signoff/kieserite_tile/report.json"

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Stream budgets in shift, as in mission mode
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "irq_done"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports, derived in the constraints
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins: fabric_rst_n clears its domain at once and is released through a two-stage synchronizer, and rst_n clears only the first stage of the core synchronizer, whose second stage feeds the third stage (the core reset tree) and, in the core domain's own synchronizer, the run register beside it, which holds the SRAMs and the output FIFO's push, so the core domain enters and leaves reset on clk edges"

[[crossing]]
scheme = "static"
from = ["rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "both resets are held released while the chains shift, and test_mode bypasses the synchronizers"

# FIFO pointers, link handshakes and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.wr_gray", "u_fifo_in.rd_gray", "u_fifo_out.wr_gray", "u_fifo_out.rd_gray"]
stages = 3
reason = "Gray-coded FIFO pointers through three-stage synchronizers, so that a pointer cleared by a reset arrives after the reset itself"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.wr_up", "u_fifo_in.rd_up", "u_fifo_out.wr_up", "u_fifo_out.rd_up", "u_fifo_*.u_sync_*_peer_up.stage2*", "u_config.irq_level"]
reason = "single-bit levels of the FIFO link handshake and the interrupt, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.g_entry*", "u_fifo_out.g_entry*"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the tiles' lockup latches are inserted by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan chain, so that the next flop, clocked later, still takes the last bit"

# The reset synchronizers stay as written in the mutant runs
# A mutant's gate on the fabric synchronizer's clear net made the simulator take the clear of the
# registers behind it a clock edge late even with no mutant on, so irq_done and s_axis_tready
# stayed high into a fabric reset and the unmutated runs failed.
[[mutants.keep]]
module = "kieserite_reset_sync"
reason = "with a mutant's gate on its clear net the simulator delays the clears behind it to a clock edge, so the unmutated bench fails"

# Hand-off views in release/, equal to the ones that make handoff has just written
[[rebuilt]]
committed = "release/v1.9/kieserite_16k/*.lef"
built = "build/handoff/kieserite_16k/*.lef"

[[rebuilt]]
committed = "release/v1.9/kieserite_16k/*.lib"
built = "build/handoff/kieserite_16k/*.lib"

[[rebuilt]]
committed = "release/v1.9/kieserite_16k/*.sdc"
built = "build/handoff/kieserite_16k/*.sdc"

[[rebuilt]]
committed = "release/v1.9/kieserite_16k/*.csv"
built = "build/handoff/kieserite_16k/*.csv"

# Release 1.6 goals, from the plan in runs/release_1_6.rst
# The top's power counts the six tiles at the tile's own figure.
[[goal]]
figure = "power_mw"
max = 84.0

# The buses that span three SRAM columns take about 6,000 more buffers than release 1.4's top
# (27,831 placed cells in run F8), so the ceiling is that count with 8% to spare.
[[goal]]
figure = "placed_cells"
max = 30000

# Each flag left out of the interrupt must fail a bench run
[[fault]]
patch = "tests/cases/faults/irq_without_framing.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_without_bad_command.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_without_slot_busy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_without_feeder_busy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/irq_without_not_loaded.patch"
fails = "bench"

# An SRAM of the idle page must never be enabled
[[fault]]
patch = "tests/cases/faults/sram_enable_idle_page.patch"
fails = "bench"

# A CTX_WRITE must clear its slot's resident bit
[[fault]]
patch = "tests/cases/faults/resident_kept_on_ctx_write.patch"
fails = "bench"
