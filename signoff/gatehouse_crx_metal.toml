include = ["signoff/gatehouse_crx.limits.toml", "signoff/gatehouse_crx_metal.except.toml"]
name = "gatehouse_crx_metal"
# the patched copy of the sources that make writes from the ECO patches of releases 1.2, 1.3 and 1.4
design = "build/gatehouse_crx_metal/design.json"

# the scan groups are one tester clock, staggered 2.5 ns a group
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/gatehouse_crx_metal/1_synth.v"
def = "build/gatehouse_crx_metal/final.def"
gds = "build/gatehouse_crx_metal/gatehouse_crx.gds"

# the layout is built on the kit's own LEFs, whose via rules its grid names
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/gatehouse_crx_metal/src/tb/sram_2p256x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the chip's taps at W/6, W/2 and 5W/6 on the north and south edges, on the nearest TopMetal1 strap of each net
[power]
sources.VDD = [
  ["TopMetal1", 435.24, 1676.46], ["TopMetal1", 1335.24, 1676.46], ["TopMetal1", 2235.24, 1676.46],
  ["TopMetal1", 435.24, 10.0], ["TopMetal1", 1335.24, 10.0], ["TopMetal1", 2235.24, 10.0],
]
sources.VSS = [
  ["TopMetal1", 465.24, 1676.46], ["TopMetal1", 1305.24, 1676.46], ["TopMetal1", 2205.24, 1676.46],
  ["TopMetal1", 465.24, 10.0], ["TopMetal1", 1305.24, 10.0], ["TopMetal1", 2205.24, 10.0],
]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "chains are stitched after placement; with scan_en low every flip-flop takes its functional input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer of each group and domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray"]
stages = 4
reason = "Gray write pointer into the core, two stages longer than the idle flag so that an adc reset stops the read side before the pointer clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_idle", "u_input_fifo.read_grant"]
reason = "the FIFO's reset handshake, one level each way"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.memory"]
reason = "a word is read only after the synchronized write pointer has passed it, and is not written again until the pointer comes round"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_sync_g0.second"]
to = ["u_input_fifo.memory"]
reason = "the words take the read side's reset, so that an adc reset cannot change a word the core may be taking; after a short core reset the write grant can still be high as that reset is released, and a word clocked then is written again, from word 0, before the read side, which restarts at word 0, reaches it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_node.req", "u_register_ring.u_registers.ack"]
reason = "request and acknowledge levels between the ring node and the register file"

[[crossing]]
scheme = "reset"
from = ["u_register_ring.u_registers.core_up"]
reason = "the core's reset state, seen by the ring node through its synchronizer so that it refuses accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_node.req_write", "u_register_ring.u_node.req_index", "u_register_ring.u_node.req_data", "u_register_ring.u_registers.ack_refused", "u_register_ring.u_registers.ack_data"]
reason = "held from before the request or acknowledge level rises until after it is seen to fall"

# unused spares need no [[allow]]: their inputs are tied low by tie cells and their outputs have no
# net, so the structure check finds nothing on them, and an entry that matches nothing fails

# release 1.4 is a metal-only change on release 1.3's routed database, built by make from the same
# commit
[frozen]
start = "build/gatehouse_crx_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.4 rewires spare cells and one revision tie of release 1.3 in metal alone: every cell, decap and fill included, keeps its master and place, so the base layers are kept as well as ports, pins, outline, placement and the clock tree, whose one new sink is the spare flip-flop that the except list names"

# the ECO's own bounds (Gatehouse-CRX specification, section ECO of release 1.4), and release
# 1.1's power and clock goals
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

[[goal]]
figure = "power_mw"
max = 107.4

[[goal]]
figure = "clock_power_mw"
max = 16.8

[[goal]]
figure = "clock_latency_ns"
max = 2.5

# a logic cell in place of a decap cell, and a cell of release 1.3 moved by one site
[[fault]]
name = "decap_replaced"
build = "python3 tests/faults/replace_decap_cell.py build/gatehouse_crx_metal/final.def"
fails = "frozen"

[[fault]]
name = "start_cell_moved"
build = "python3 tests/faults/move_start_cell.py build/gatehouse_crx_metal/final.def"
fails = "frozen"

# the kit's extra rule decks run on one core each and at this size take over an hour; a release
# leaves them out above 10,000 cells, and runs/extra_decks.rst records them on the release layouts
[decks]
extra_rules = false
