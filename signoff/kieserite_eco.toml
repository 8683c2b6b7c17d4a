# Kieserite top sign-off, release 1.3 by metal-only ECO
include = "signoff/kieserite.limits.toml"
name = "kieserite-eco"
design = "designs/kieserite_eco.json"

[files]
synth = "build/eco/kieserite/synth.v"
def = "build/eco/kieserite/final.def"
gds = "build/eco/kieserite/final.gds"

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
reason = "asynchronous reset pins, each released through a two-stage synchronizer in both domains"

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

# Release 1.2's routed top is the start of the ECO
# The ECO may change Metal1 to Metal3 and Via1 to Via2 alone, so every layer above them is frozen,
# and no cell is added, removed, resized or moved.
[frozen]
start = "build/kieserite/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 raises the interrupt on a command error by rewiring spare cells of the routed release 1.2 top in Metal1 to Metal3"

# Goals of the ECO, from the estimate in runs/release_1_3.rst
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Hand-off views of release 1.3 in release/v1.3, equal to the ones that make handoff-eco has just written
[[rebuilt]]
committed = "release/v1.3/kieserite/*.lef"
built = "build/handoff-1.3/kieserite/*.lef"

[[rebuilt]]
committed = "release/v1.3/kieserite/*.lib"
built = "build/handoff-1.3/kieserite/*.lib"

[[rebuilt]]
committed = "release/v1.3/kieserite/*.sdc"
built = "build/handoff-1.3/kieserite/*.sdc"

[[rebuilt]]
committed = "release/v1.3/kieserite/*.csv"
built = "build/handoff-1.3/kieserite/*.csv"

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
