include = "signoff/gatehouse_crx.limits.toml"
design = "design.json"

# the stop run, the bench's longest, covers 12 ms, and the final netlist simulates at about 7.5 us a
# second, so each of its seeds needs about 27 minutes against the netlist simulation's 20-minute
# time-out; this doubles every tool's time-out and changes no bar
patience = 2

# the scan groups are one tester clock, staggered 2.5 ns a group
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/gatehouse_crx/1_synth.v"
def = "build/gatehouse_crx/final.def"
gds = "build/gatehouse_crx/gatehouse_crx.gds"

# the layout is built on the kit's own LEFs, whose via rules its grid names
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p256x32_model.sv"]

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
reason = "held from before the request or acknowledge level rises until after it is seen to fall. ack_refused and ack_data have no reset and load only when the core carries out an access, so a core reset that clears ack while the node takes the result leaves them unchanged, and only the next access, which the node raises after it has taken them, loads them again"

# the spare islands need no [[allow]]: their inputs are tied low by tie cells and their outputs have
# no net, so the structure check finds nothing on them, and an entry that matches nothing fails

# release 1.1: receive power 10% under release 1.0's 119.36 mW, and the clock structure's targets
[[goal]]
figure = "power_mw"
max = 107.4

[[goal]]
figure = "clock_power_mw"
max = 16.8

[[goal]]
figure = "clock_latency_ns"
max = 2.5

# the kit's extra rule decks run on one core each and at this size take over an hour; a release
# leaves them out above 10,000 cells
[decks]
extra_rules = false
