Control units
~~~~~~~~~~~~~

Four units serve the channelizer and the lanes: the clock and reset unit (crx_clock_reset), the register ring (crx_register_ring, with crx_ring_node and crx_ring_registers), the capture framer (crx_capture_framer, with crx_framer_stream) and the memory BIST (crx_mbist). What they show at the chip's ports and in the registers is given in the interface specification. This section gives their inner timing.

Clocks and resets
^^^^^^^^^^^^^^^^^

Each clock passes one crx_clock_mux, whose select is scan_mode, and each reset one crx_reset_sync in the clock it serves, with test_mode tied to scan_mode so that the synchronized resets stay inactive while the tester shifts.

.. list-table::
   :header-rows: 1

   * - Output
     - Functional source
     - Shift source
     - Reset
   * - clk_g0, rst_g0_n
     - core_clk
     - scan_clk0
     - core_rst_n
   * - clk_g1, rst_g1_n
     - core_clk
     - scan_clk1
     - core_rst_n
   * - clk_g2, rst_g2_n
     - core_clk
     - scan_clk2
     - core_rst_n
   * - clk_g3, rst_g3_n
     - core_clk
     - scan_clk3
     - core_rst_n
   * - clk_adc, rst_adc_n
     - adc_clk
     - scan_clk0
     - adc_rst_n
   * - clk_ring, rst_ring_n
     - ring_clk
     - scan_clk3
     - ring_rst_n

Each reset is asserted asynchronously and released two edges of its clock after its port rises.

Register ring node
^^^^^^^^^^^^^^^^^^

The node (crx_ring_node) runs on clk_ring. Bytes pass through a line of 16 registers. The first register takes ring_in, and ring_out is the last, so every byte takes 16 cycles. Two position counters of three bits, one at each end of the line, number the bytes of a frame from the valid bits alone, so the line carries no position. After a ring reset the first register takes nothing until ring_in_valid has been low for a cycle, which keeps the node from taking the middle of a frame for its start.

The input end decodes each frame that is to be executed here (done = 0 and hop count zero) into one of two slots, which are taken in turn. A slot holds the command, the register index, 32 data bits, a three-bit status and two flags (ready to cross, done). The ID register, unmapped addresses and writes to read-only registers are answered in the slot itself once the address is complete. Every other access is marked ready to cross, a read after its address (cycle 3, counting the cycle in which the header is on ring_in as 0) and a write after its last data byte (cycle 7).

A slot is taken when the header enters the line and released when the header reaches the last stage, 14 cycles later. A frame that ends before its byte 6 has no effect, so its slot is released in the cycle after the missing byte would have entered the line, and the next header takes the same slot. Only frames of seven or eight bytes keep a slot. They are at least 8 cycles apart, so two slots are enough for every spacing that the interface allows, down to a header in every second cycle. The output end tells a frame that kept its slot by the valid bits of the six stages behind its header.

The output end edits each byte as it leaves the line. A header is passed on with its hop count decremented, with the done bit set when it is executed here, or unchanged when done is already set. When an executed header leaves, the slot's result is copied into a response register, or status 0x03 if the slot is not done by then. This is the access deadline, in cycle 15. A header whose frame was cut short gets status 0x03 and data 0, as far as its frame carries them. The data bytes of a read and the status byte of any executed frame are then taken from the response register.

The node has no clock gates. It runs on the 25 MHz ring clock, where a flip-flop's clock costs about a sixth of what it does on core_clk, and 144 of its 335 flip-flops (the delay line and ring_out) load in every cycle. The registers that load only with a frame (the request fields, the response register, the two slots and the address byte, 160 bits under five load conditions) took about 0.2 mW of the receive power of release 1.0, so five gates and their subtrees in the ring clock tree would save too little to justify them.

Crossing
^^^^^^^^

An access to a core-domain register crosses through a four-phase handshake. The ring side drives req together with the command, the index and the write data, and the core side answers with ack, a refusal bit and the read data. req, ack and core_up (below) each pass a two-stage crx_sync, and the fields are held stable for the whole handshake, so they need no synchronizer.

.. list-table::
   :header-rows: 1

   * - Step
     - Ring side (clk_ring)
     - Core side (clk_g3)
   * - 1
     - With a slot ready, the engine idle and ack low, req and the fields are set
     -
   * - 2
     -
     - req is seen after two stages, the fields are copied
   * - 3
     -
     - req must stay high for three more cycles, then the access is done and ack rises with the read data
   * - 4
     - ack is seen after two stages, the result is written into the slot, req falls
     -
   * - 5
     -
     - req is seen low, ack falls
   * - 6
     - ack is seen low, the engine is idle again
     -

In the unit bench steps 1 to 4 took at most 4 ring cycles. The whole handshake holds the crossing for 7 or 8 ring cycles at 25 and 140 MHz, so one access crosses in every frame time of 8 cycles, and the latest result came in cycle 12, against the deadline of cycle 15. A synchronizer that takes an extra cycle adds one cycle to each figure, which the deadline still covers. When two slots are ready the engine takes the older one first, and a slot is not launched in the cycle in which it is released.

A read of a frame cut after four to six bytes can be launched before the cut is seen. Its handshake runs to the end and the result is dropped. It was launched before the next header arrived, so the engine is free again by cycle 7 of the next frame, and every frame that keeps its slot is launched by its cycle 8.

The ring side withdraws a request (req falls without ack) only when ack has not been seen 6 ring cycles after req rose. A running core answers well within that time, so a withdrawn access had no effect, and its slot answers 0x03 at the deadline. A launch by cycle 8 is withdrawn by cycle 14, before the deadline. After a withdrawal the engine waits for ack to be low before it launches again.

Three rules cover resets. The core side keeps a core_up flag that rises in the first cycle after its reset, and the ring side launches only while its synchronized copy is high, otherwise it answers 0x03 at once. After its reset the core side serves a request only once it has seen req low. The reset also clears the request synchronizer, so req_seen counts from the third core edge after the release, when the synchronizer has carried req for two edges. A request that stood through the reset is therefore never served, and is withdrawn. The core side copies the fields when it first sees req and acts only if req is still high three cycles later. A ring reset clears req and the fields together, so the copy is either taken before the reset, whole, or dropped.

ack_refused and ack_data have no reset. ack qualifies them, and they load only when an access is carried out, so they keep the result through a core reset that clears ack after the node's synchronizer has taken it. The next access cannot start before the node has taken that result.

Register file
^^^^^^^^^^^^^

The registers (crx_ring_registers) sit on clk_g3 and are reset by rst_g3_n only, except ack_refused and ack_data, which have no reset (section Crossing). A write takes effect in the cycle in which the core side acts. A coefficient commit raises coef_wr_req with COEF_INDEX on coef_wr_branch and {COEF_DATA2, COEF_DATA1, COEF_DATA0} on coef_wr_word, holds them until coef_wr_ack, then increments COEF_INDEX and answers the ring. While bist_busy is high a commit is refused (status 0x04) and coef_wr_req stays low. A CONTROL write with bit 1 set gives a one-cycle bist_start pulse. rx_enable is cleared in the cycle after bist_done rises. STATUS.gap is set by fifo_gap and STATUS.loss by capture_loss, and a set wins over a clear in the same cycle. Read data is taken into a register in the cycle the core side acts.

The registers that load only with an access are clocked through clock gates (crx_clock_gate with scan_en as test enable). Each gate is enabled by the load condition of its registers, so they need no multiplexer and get no clock between accesses. They are 228 of the register file's 251 flip-flops, and the receive workload loads them in less than 0.2% of its core cycles.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
   * - u_access_gate
     - access_write, access_index, access_data
     - 37
     - request seen in the idle state
   * - u_read_gate
     - ack_data
     - 32
     - read access in its execute cycle
   * - u_coef_data0_gate, u_coef_data1_gate, u_coef_data2_gate
     - COEF_DATA0, COEF_DATA1, COEF_DATA2
     - 32 each
     - write to the register
   * - u_ble_access_address_gate
     - BLE_ACCESS_ADDRESS
     - 32
     - write to the register
   * - u_ble_config_gate, u_oqpsk_config_gate
     - BLE_CONFIG, OQPSK_CONFIG
     - 15, 16
     - write to the register

The gates of the lane settings and of the coefficient staging registers are also open while rst_g3_n is low, so that their registers see clock edges during reset. A gated register otherwise gets no clock edge while the reset is held, and a two-state simulator that starts with the reset already low would never load its reset value. CONTROL, the STATUS marks, COEF_INDEX (6 bits) and the handshake registers stay on clk_g3.

Capture framer
^^^^^^^^^^^^^^

The framer runs on a gated copy of clk_g3. Its crx_clock_gate is enabled by an entry from either lane, by fifo_gap, by a loss pulse still to be cleared, or while any entry is held anywhere in the framer, and its test enable is scan_en.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - Input
     - One register of 64 bits and a valid bit per lane, with no logic in front, to take the wire from the lanes
   * - Decision
     - Keep or drop both entries, the GFSK entry first, and set the gap and loss marks on the first entry kept
   * - Queue
     - Two entries, so both lanes can deliver in one cycle
   * - Buffer write
     - The queue head goes to cap0 and cap1 on port A, one entry per cycle
   * - Buffer read
     - A registered read on port B whenever the buffer holds an entry and fewer than two entries have been read and not yet sent
   * - Holding register
     - The 64 read data bits taken at the pins the cycle after the read
   * - Stream
     - cap_data, cap_last and cap_valid registers and the lower half of the entry in a second register

An entry is kept if it is a START or its channel's packet has not lost an entry, if bist_busy (hold) is low, if fewer than 258 entries are held, and if the queue has room. A drop of any entry but an END marks its channel, and an END or a kept START clears the mark. The marks are one bit per channel value (64). An occupancy counter of the queue, the buffer and the stream stage is kept, so the decision needs no pointer arithmetic. It falls at the edge that takes an entry's last word, and the decision in the next cycle still counts that entry (just_sent). capture_loss pulses for one cycle in each cycle with a drop.

An entry takes two stream words. When its last word is taken at the edge that ends cycle e, a read of the buffer, if it holds an entry, is issued in cycle e + 1 at the latest, so the place is read out before an entry judged in e + 2 can be written at the end of e + 3. An entry moves into the stream registers no sooner than four cycles after the one before it (move_wait), so the stream gives two words every four cycles while cap_ready is high. capture_empty is high when the occupancy counter is zero and no entry waits in the input registers.

Memory BIST
^^^^^^^^^^^

crx_mbist runs on clk_g3. A start pulse sets busy, clears done and fail and pulses bist_clear to reset the comparators in the wrappers. The unit then waits for the receive path's last memory accesses, and from the tenth cycle after the start pulse on it samples capture_empty each cycle. When it sees capture_empty high, it switches the macros to test as follows.

The ten cycles cover the lanes. busy holds the input FIFO from the cycle after the start pulse, so the last slot comes in that cycle at the latest and its bins reach the lanes in the next. The O-QPSK lane writes the context of such a bin seven cycles after its input register, which is the tenth cycle after the start pulse, and the GFSK lane one cycle earlier. The FIR needs no wait, because it reads the branch of its last sample again after the run (Polyphase FIR document, section BIST).

.. list-table::
   :header-rows: 1

   * - Cycles
     - mem_hold
     - bist_en
     - Operation
   * - 1
     - 1
     - 0
     - hold before the switch
   * - 1
     - 1
     - 1
     - hold after the switch
   * - 256
     - 0
     - 1
     - up, write 0
   * - 513
     - 0
     - 1
     - up, read 0 and write 1
   * - 513
     - 0
     - 1
     - up, read 1 and write 0
   * - 513
     - 0
     - 1
     - down, read 0 and write 1
   * - 513
     - 0
     - 1
     - down, read 1 and write 0
   * - 512
     - 0
     - 1
     - up, read 0, with an idle cycle in place of each write
   * - 1
     - 1
     - 1
     - last comparison, hold before the switch
   * - 1
     - 1
     - 0
     - hold after the switch, fail taken from the wrappers

The memory operations and comparisons take 2,821 cycles and bist_en is high for 2,822. Counting the first rising edge at which capture_empty is sampled high as edge 1, done is set at edge 2,825. The wrappers compare each read against the single bist_pattern bit, which is also the write data. The read of an address and its write need opposite patterns, so a read is compared two cycles later, in the cycle of the next read, and each element ends with one cycle that only compares its last read. The last element has no write, and idles in its place, so that every comparison sees read data that no read has changed for two cycles. An assertion in each wrapper (read_held) checks that no read comes between a read and its check. The comparators are timed in one cycle from the macros' read data pins. The macros hold their read data until the next read, so nothing is lost. bist_small_wr_en, bist_small_rd_en and bist_small_check follow the full-size signals for addresses 0 to 63 only, and the check of a coefficient macro follows its own last read. The last element reads zero everywhere, so every macro holds zero at the end.

Three groups are clocked through clock gates, because the receive workload loads them in at most 2% of its cycles. Each wrapper's comparator has a gate enabled by bist_clear or its check strobe. The fail bits have a gate enabled when a start is taken, in the last cycle of a run and during reset, and bist_addr and bist_pattern have one enabled while operations are issued.

Synthesis
^^^^^^^^^

Each unit was synthesized alone against the slow corner (1.08 V, 125 C) with the core clock at 7.142 ns and the ring clock at 40 ns. The figures are estimates without layout. Synthesis trades slack for area, so the longest path is longer than the logic needs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Longest path (ns)
     - Slack (ns)
   * - crx_clock_reset
     - 25
     - 12
     - 0.24
     - 6.70
   * - crx_register_ring
     - 2,048
     - 584
     - 3.21
     - 3.46
   * - crx_capture_framer
     - 2,163
     - 493
     - 6.40
     - 0.30
   * - crx_mbist
     - 205
     - 51
     - 5.16
     - 1.54

The framer's longest path runs from cap_ready, which arrives 3.2 ns into the cycle, into the load enable of the stream registers. Built for speed the same logic leaves about 2.3 ns of slack. The BIST unit is small because the comparators sit in the memory wrappers.

The clock gates of the register file and the BIST unit came later. In the synthesis of the whole design they took the register ring from 2,115 to 1,656 cells and the BIST unit from 244 to 215, with the same flip-flops.

Unit benches
^^^^^^^^^^^^

The benches in tests/unit/control run in the simulator and in Verilator, each from its file list, which names paths from the top of the repository. The memories are the kit's behavioural SRAM models with FUNCTIONAL defined. The clock gate and clock multiplexer cells are replaced by small behavioural models of their function (sg13g2_slgcp_1.sv and sg13g2_mux2_2.sv in the bench folder), because the kit's cell models rely on timing checks to drive their internal nets.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - clock_reset_tb
     - Each clock follows its functional source, and in shift its test clock with the tester's 2.5 ns stagger. Each reset is asserted at once and released on the second rising edge of its clock, and shift holds every reset inactive.
   * - ring_tb
     - Two nodes in a chain, each with its own core side and a coefficient memory model. Delay of every byte. Reads and writes at hop counts 0, 1 and 2, reset values, address errors, SAMPLE_COUNT, the sticky status and its clear, the bist_start pulse and the clearing of rx_enable, the refusal of a commit during BIST, three coefficient commits across the wrap of COEF_INDEX, bursts of back-to-back frames to both nodes, accesses during and just after a core reset, a core reset across a burst of reads, a ring reset during a write, frames during and just after a ring reset, and a frame cut short. Frames cut after 1 to 7 bytes with one or two idle cycles after them, each followed by whole frames with and without idle cycles between them, and 900 random frames to both nodes of which two in five are cut. Accesses whose crossing starts 0.1 to 2.3 ring cycles after core_rst_n falls, writes right behind them that start up to 6 cycles after the release, and reads and refused commits whose crossing meets the fall 2.0 to 3.6 cycles after it starts. The bench prints the crossing figures given in section Crossing.
   * - framer_tb
     - Both lanes in the same cycle under random backpressure, the gap mark, stream stability while cap_ready is low, 258 entries kept with the stream stalled and the exact loss count, the rest of a cut packet dropped and the loss mark on the next stored entry, drops under hold with the buffer still draining, and a reset in mid-traffic. From 258 held entries, 52 cap_ready patterns (single and back-to-back departures, 1 to 12 cycles high, two runs apart, toggling and random) with an entry judged in every cycle, each stored or dropped as the capture buffer rule gives from the edges of the last words. No write meets an unread buffer word.
   * - mbist_tb
     - All 13 wrappers with random functional traffic until the memories switch to test and functional reads throughout. No enable at the macro pins in the cycle before or after a BIST_EN change, no switch before capture_empty or before the tenth cycle after the start, the run length, the fail bits, zero in every word afterwards, and a start during a run ignored. The wrappers are then driven by the input FIFO, the FIR, both lanes and the framer, with stand-ins for the ring's CONTROL writes and commits. A run is started amid traffic with rx_enable cleared by the same write, and runs with nothing held and rx_enable set are repeated until an entry of a bin that reached a lane after the write has been judged during a run. Every FIR output is checked against the arithmetic of the Polyphase FIR document with the run acting between the last two samples, and every lane entry against a second lane on memories that no run disturbs. No unit may access a macro while the macros are held or in test, and every entry judged during a run must be dropped. Three more runs use copies of the macro models with a cell stuck at one, written by inject_fault.py: in gctx1 (address 37, bit 5), in coef1 (address 63, bit 60) and in every macro (address 37, bit 5 or 60). They expect fail bit 6, fail bit 4 and all 13 fail bits, so the last run shows that the comparator gate of every wrapper opens.

Every bench passed in both simulators, and the ring and framer benches passed with five more random seeds. Each bench was also run once against a faulty design (the wrong test clock on group G1, a wrong status code in the node, a capacity of 255 in the framer, the stuck cell without its expected fail bit, and the comparator gate of cap1 held closed in the run with every macro faulty) and failed.
