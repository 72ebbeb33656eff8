Gatehouse-CRX interface specification
=====================================

Gatehouse-CRX takes 6-bit complex samples from an ADC on adc_clk, is configured over a register ring on ring_clk, and sends capture entries for every detected BLE and IEEE 802.15.4 packet as a 32-bit valid/ready stream on core_clk. This document gives everything that can be seen at the ports and in the registers. Internal timing is given only where the ports depend on it.

Four revisions are specified. Revision 0x43525801 is release 1.1. Revision 0x43525802 (release 1.2) adds a capture mask with one bit per channel, in the registers CHANNEL_MASK0 and CHANNEL_MASK1, and changes nothing else. With the mask at its reset value of all ones, revision 0x43525802 gives the same stream as revision 0x43525801 for the same input, so software written for revision 0x43525801 sees no difference except the ID value. Revision 0x43525803 (release 1.4) adds stop on loss, CONTROL bit 2, which lets the receiver stop capture at the first loss, so that what it has captured has no hole in it. With that bit at its reset value of 0, revision 0x43525803 behaves exactly as revision 0x43525802. Where this document gives a rule for one revision alone, it says so. Release 1.3 adds spare cells and decoupling and keeps revision 0x43525802 with no change of function, and release 1.4 is made from release 1.3 by a change in metal alone. Revision 0x43525804 (release 1.5) is laid out anew and has the registers and functions of revision 0x43525803. It corrects faults of the earlier revisions in the register ring, the capture buffer, the start of BIST and both lanes, and the rules below are those of revision 0x43525804. The integration notes list where revisions 0x43525801 to 0x43525803 differ from them.

Ports
-----

Every input is sampled, and every output changes, on the rising edge of the clock named in the table. The three functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the die
     - Function
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 140 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - north
     - ring clock, up to 25 MHz
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - north
     - ring reset, active low
   * - ring_in
     - in
     - 8
     - ring_clk
     - north
     - ring byte from the previous node
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - north
     - ring_in holds a byte
   * - ring_out
     - out
     - 8
     - ring_clk
     - north
     - ring byte to the next node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - north
     - ring_out holds a byte
   * - adc_clk
     - in
     - 1
     -
     - west
     - ADC clock, 128 MHz
   * - adc_rst_n
     - in
     - 1
     - asynchronous
     - west
     - ADC reset, active low
   * - adc_i
     - in
     - 6
     - adc_clk
     - west
     - in-phase sample, two's complement, one per cycle
   * - adc_q
     - in
     - 6
     - adc_clk
     - west
     - quadrature sample, two's complement, one per cycle
   * - cap_data
     - out
     - 32
     - core_clk
     - east
     - capture stream word
   * - cap_valid
     - out
     - 1
     - core_clk
     - east
     - cap_data and cap_last hold a word
   * - cap_last
     - out
     - 1
     - core_clk
     - east
     - the word is the second of its entry
   * - cap_ready
     - in
     - 1
     - core_clk
     - east
     - the receiver takes the word
   * - scan_clk0 to scan_clk3
     - in
     - 1 each
     -
     - south
     - test clocks of groups G0 to G3 in shift
   * - scan_mode
     - in
     - 1
     - static
     - south
     - 1 selects shift mode, 0 functional mode
   * - scan_en
     - in
     - 1
     - static
     - south
     - 1 shifts the scan chains
   * - scan_in
     - in
     - 16
     - scan_clk3
     - south
     - chain inputs, used in shift only
   * - scan_out
     - out
     - 16
     - scan_clk0
     - south
     - chain outputs, 0 in functional mode

In functional mode scan_mode and scan_en must be 0 and scan_clk0 to scan_clk3 are not used. The ADC delivers one sample on every adc_clk cycle while adc_rst_n is high. The samples the receiver takes are counted in the SAMPLE_COUNT register.

Register ring
-------------

The ring is a daisy chain of nodes. Each node passes bytes from its ring_in to its ring_out, and the host sends frames into the first node and takes them back from the last. Gatehouse-CRX is one node.

Frames
~~~~~~

A frame is eight bytes on eight consecutive ring_clk cycles with ring_in_valid high. Frames may follow each other directly or with idle cycles between them. A byte with ring_in_valid high is the header of a new frame when ring_in_valid was low in the cycle before it or when it follows the eighth byte of a frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header with bit 7 done, bit 6 write (1) or read (0) and bits 5 to 0 the hop count
   * - 1
     - address bits 15 to 8
   * - 2
     - address bits 7 to 0
   * - 3
     - data bits 31 to 24
   * - 4
     - data bits 23 to 16
   * - 5
     - data bits 15 to 8
   * - 6
     - data bits 7 to 0
   * - 7
     - status

The host sends a frame with done = 0, status 0x00 and the hop count of the target node, which is 0 for the first node after the host. A node passes on a frame whose done bit is set without change. It passes on a frame with done = 0 and a hop count above zero with the hop count decremented by one. It executes a frame with done = 0 and hop count zero, and passes it on with done = 1, the status filled in and, for a read, the data replaced by the register's value (0 when the status is not 0x01). A write frame keeps its data.

Every byte leaves on ring_out exactly 16 ring_clk cycles after it was presented on ring_in, and ring_out_valid is ring_in_valid delayed by the same 16 cycles. The delay does not depend on the command, the address or the status, so frames can be sent back to back without limit. A write takes effect once its last data byte (byte 6) has been received, and a frame that ends before that byte has no effect and is passed on as far as it came. A cut frame for this node leaves with done = 1. A read cut before its last data byte carries 0 in the data bytes that it has, as a whole frame with status 0x03 does, and one that lacks only the status byte carries the register's value.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - not executed (the value the host sends)
   * - 0x01
     - done
   * - 0x02
     - address not mapped, or a write to a read-only register, with no effect
   * - 0x03
     - core domain in reset or not answering, with no effect
   * - 0x04
     - coefficient commit refused because BIST is running, with no effect

The ID register is held on ring_clk and can be read at any time. Every other register lives in the core domain on core_clk, and a read of one of them, or a write to one that can be written, crosses into the core domain and back within the node's fixed delay. The node answers an unmapped address and a write to a read-only register itself, without a crossing.

Register map
------------

Addresses are byte addresses of 32-bit registers. An address that the table does not list, including one with bits 1:0 or 15:8 set, is not mapped. Unlisted bits read as 0 and are ignored on write. Every register except ID is reset by core_rst_n alone, so the receiver keeps its configuration through a ring reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ID
     - read
     - 31:0
     - 0x43525804
     - revision: 0x43525801 in release 1.1, 0x43525802 in releases 1.2 and 1.3, 0x43525803 in release 1.4, 0x43525804 in release 1.5; from release 1.3 on each bit comes from a tie cell, so a metal change can set a new value
   * - 0x04
     - CONTROL
     - read, write
     - 0 rx_enable, 1 bist_start, 2 stop_on_loss
     - 0
     - rx_enable = 1 lets the input FIFO run. Writing 1 to bist_start starts BIST, and bist_start reads 0. From revision 0x43525803 on: stop_on_loss = 1 stops capture while STATUS.loss is set (Stop on loss below). Revision 0x43525802 reads bit 2 as 0 and ignores writes to it.
   * - 0x08
     - STATUS
     - read, write 1 to clear bits 1:0
     - 0 gap, 1 loss, 2 bist_busy, 3 bist_done, 4 bist_fail, 5 fifo_in_reset
     - 0x00000020
     - gap and loss are sticky. bist_fail is the OR of BIST_FAIL. fifo_in_reset is 1 while the input FIFO is held in reset.
   * - 0x0C
     - BIST_FAIL
     - read
     - 12:0, one per macro
     - 0
     - set for a macro that failed the last BIST run
   * - 0x10
     - COEF_INDEX
     - read, write
     - 5:0
     - 0
     - branch written by the next coefficient commit
   * - 0x14
     - COEF_DATA0
     - read, write
     - 31:0
     - 0
     - coefficient word bits 31 to 0
   * - 0x18
     - COEF_DATA1
     - read, write
     - 31:0
     - 0
     - coefficient word bits 63 to 32
   * - 0x1C
     - COEF_DATA2
     - read, write
     - 31:0
     - 0
     - coefficient word bits 95 to 64
   * - 0x20
     - COEF_COMMIT
     - write
     - none
     -
     - A write of any value stores the 96-bit word into branch COEF_INDEX and then increments COEF_INDEX modulo 64. Reads return 0.
   * - 0x24
     - BLE_ACCESS_ADDRESS
     - read, write
     - 31:0
     - 0x8E89BED6
     - BLE access address to match
   * - 0x28
     - BLE_CONFIG
     - read, write
     - 3:0 max errors, 26:16 capture bits
     - 0x00800001
     - bit errors allowed in the access address, and payload bits captured per packet
   * - 0x2C
     - OQPSK_CONFIG
     - read, write
     - 4:0 max errors, 26:16 capture bits
     - 0x00800006
     - chip errors allowed per symbol, and payload bits captured per packet
   * - 0x30
     - SAMPLE_COUNT
     - read
     - 31:0
     - 0
     - samples taken since the end of the core reset (slot_count)
   * - 0x34
     - CHANNEL_MASK0
     - read, write
     - 31:0
     - 0xFFFFFFFF
     - from revision 0x43525802 on: bit c enables capture of channel c (c = 0 to 31)
   * - 0x38
     - CHANNEL_MASK1
     - read, write
     - 23:0
     - 0x00FFFFFF
     - from revision 0x43525802 on: bit i enables capture of channel 32 + i (i = 0 to 23), so bits 8 to 23 are IEEE 802.15.4 channels 11 to 26

The coefficient word of branch b holds tap t (t = 0 to 7) in bits 12t + 11 to 12t as a 12-bit two's complement value. Coefficient memory is not cleared by a reset, but BIST leaves it at zero.

In revision 0x43525801 addresses 0x34 and 0x38 are not mapped, and an access to them completes with status 0x02.

The BIST_FAIL bits follow the macros in this order: 0 hist0, 1 hist1, 2 hist2, 3 coef0, 4 coef1, 5 gctx0, 6 gctx1, 7 gctx2, 8 octx0, 9 octx1, 10 octx2, 11 cap0, 12 cap1.

The lanes take a new configuration value in the core cycle after the write. A packet that is being received while its lane's configuration changes is captured with an undefined mix of the old and new values, so software changes BLE_ACCESS_ADDRESS, BLE_CONFIG and OQPSK_CONFIG while rx_enable is 0.

STATUS.gap is set each time the input FIFO has been held in reset, whatever the cause (core or ADC reset, rx_enable = 0, BIST), in the cycle the FIFO leaves that reset. STATUS.loss is set each time a capture entry is dropped for lack of room (capture buffer rules below). Setting wins over a clear written in the same cycle.

BIST
~~~~

bist_start = 1 starts a run when none is running and is ignored otherwise. The write's other bits take effect in either case. A run goes through these steps:

1. From the second core cycle after the cycle in which the CONTROL write is executed, STATUS.bist_busy is set, STATUS.bist_done and BIST_FAIL are cleared, and the input FIFO is held in reset, so samples from the ADC are discarded and the gap is marked. An entry judged in the cycle directly after the write therefore follows the capture buffer rules.
2. The run waits until the lanes have finished with the samples taken before the FIFO stopped and every stored capture entry has been taken from the stream. It waits as long as cap_ready is held low.
3. Every memory enable is held low for one core cycle before and one after the memories switch to test, and the same again when they switch back.
4. March C- runs over all 13 macros at core_clk (addresses 0 to 255, and 0 to 63 for coef0 and coef1).
5. BIST_FAIL is loaded, CONTROL.rx_enable is cleared, bist_busy is cleared and bist_done is set.

The memories are in test for 2,822 core cycles. bist_done is set at the end of the 2,824th core cycle after the first cycle, from the eleventh after the CONTROL write on, in which no entry is held or judged. The lanes still give entries for their inputs from the last slots before the FIFO stopped, up to the twelfth cycle after the write, and those judged while bist_busy is set are dropped as if the buffer were full.

Every memory holds zero afterwards, so software reloads all 64 coefficient words before it sets rx_enable again. A write of rx_enable = 1 during a run is overwritten at its end. The run acts on the receive path as if it came between the last two samples taken before the FIFO stopped. The last of them is filtered once the FIFO runs again, from the memories as they stand then, and every earlier one from the memories as they stood before the run.

Capture stream
--------------

A word is transferred on a rising core_clk edge at which cap_valid and cap_ready are both high. Once cap_valid is high, cap_valid, cap_data and cap_last hold their values until the word is transferred. cap_valid does not depend on cap_ready in the same cycle, and cap_ready may be high or low at any time. Each entry is sent as two words, entry bits 63 to 32 first with cap_last = 0, then bits 31 to 0 with cap_last = 1. Entries leave in the order they were stored.

Capture entries
~~~~~~~~~~~~~~~

A packet is sent as a START entry, then DATA entries of 32 payload bits each, then an END entry with the last 1 to 32 bits. The number of payload bits is the capture bits field of the lane's configuration register.

Which BLE packets are detected, and with which bits, follows from the arithmetic of the GFSK lane specification. Its frequency offset estimate counts a channel's bin whose real and imaginary parts both lie in -32 to 31 as carrying no frequency, so on a quiet channel the estimate returns to the nominal carrier and the next packet is decided from there.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - START
     - DATA
     - END
   * - 63:62
     - kind
     - 0
     - 1
     - 2
   * - 61:56
     - channel
     - channel
     - channel
     - channel
   * - 55
     - gap
     - mark
     - mark
     - mark
   * - 54
     - loss
     - mark
     - mark
     - mark
   * - 53:48
     - bit count
     - 0
     - 0
     - valid payload bits minus 1
   * - 47:40
     - sequence
     - 0
     - word number from 0
     - word number
   * - 39:32
     - errors
     - bit errors of the match
     - 0
     - 0
   * - 31:0
     - value
     - timestamp
     - payload bits
     - payload bits

The channel is the BLE RF channel (0 to 39) or 40 + i for IEEE 802.15.4 channel 11 + i (i = 0 to 15). Payload bits are in the order received, the first in bit 0. The timestamp is the SAMPLE_COUNT value of the slot that took branch 0 of the frame in which the last access-address bit (BLE) or the SFD (802.15.4) was decided.

The O-QPSK lane follows the chip timing of an IEEE 802.15.4 packet from its preamble to its last captured bit, for any chip clock and carrier within the 40 ppm that the standard allows and a PSDU of up to 127 octets. The O-QPSK lane specification, section Timing, gives the rule and section Detection the figures.

The gap mark is set on the first entry stored after the input FIFO leaves a reset. The loss mark is set on the first entry stored after an entry was dropped for lack of room.

Capture buffer
~~~~~~~~~~~~~~

The receiver keeps up to 258 entries that have not yet been sent (256 in the capture buffer and two in the stream stage). When the last word of an entry is taken at the edge that ends core cycle e, an entry judged in cycle e + 2 or later can take its place, while one judged in cycle e + 1 still finds the receiver full. It stores at most one entry per core cycle, and an entry that arrives while two others wait to be stored is treated as if the buffer were full. An entry waits from the cycle after the one in which it is judged, so an entry judged in the cycle after a kept same-cycle pair is treated so. An entry that arrives when 258 are held is dropped whole, and every later entry of the same packet (the same channel, up to and including its END) is dropped too. STATUS.loss is set, and the next entry stored carries the loss mark. A stored entry is never overwritten. A START entry always starts a new packet, so a packet whose START is stored after a drop is kept in full if space allows.

Capture mask
~~~~~~~~~~~~

This section applies from revision 0x43525802 on. Channel c (c = 0 to 55, numbered as in the capture entries) is enabled while bit c of the 56-bit mask {CHANNEL_MASK1[23:0], CHANNEL_MASK0[31:0]} is 1.

Each entry reaches the capture framer in one core cycle, the cycle in which it is judged. A START entry is judged by the mask as it stands in that cycle. A packet whose START finds its channel disabled is discarded whole: none of its entries is stored, it takes no buffer space, it does not set STATUS.loss, and it puts no loss mark on any entry. Discarding is not a drop for lack of room. A packet whose START finds its channel enabled is handled as in the capture buffer rules above, whatever the mask does before its END. A change of the mask therefore takes effect at the next START of each channel. A discarded packet does not start a drop under those rules, and a gap mark that is waiting goes on the next entry that is stored.

A write to CHANNEL_MASK0 or CHANNEL_MASK1 takes effect at a core_clk rising edge, and is said to be executed in the core cycle that ends at that edge. Counting the ring_clk rising edge that takes the frame's header from ring_in as edge 0, the crossing of the write starts at ring_clk edge 8, and the register holds the new value from the seventh core_clk rising edge at the ports after that ring_clk edge. An access that crosses holds the crossing for 7 or 8 ring_clk cycles, so a write's crossing is never delayed by the frame before it, and a read that directly follows a write starts its crossing up to 4 cycles late. An access whose crossing starts while core_rst_n is low, or less than 4 ring_clk periods after it rises, and that completes with status 0x03 may hold the crossing for no cycle. A read is executed in the core cycle that ends at the seventh core_clk rising edge after the ring_clk edge at which its own crossing starts. The count of 7 is exact in a simulation without delays in which no core_clk edge coincides with ring_clk edge 8. In silicon the clock trees' latencies (about 1.9 ns for core_clk and 1.1 ns for ring_clk at the slow corner) and the synchronizer can move it by one core cycle either way when a core_clk edge falls within about 2 ns of ring_clk edge 8 at the ports.

When the receiver holds no entry and the stream stage is idle, an entry (a START or any other kind) that is judged alone in its cycle and stored is presented on cap_data, with cap_valid high, from the fifth core_clk rising edge after the edge that ends the cycle in which it was judged. Of two entries judged in the same cycle, the second stored follows the first one's last word. The number of core cycles from the slot that delivers a bin to a lane to the cycle in which its entry is judged is fixed for each lane, and not specified.

Stop on loss
~~~~~~~~~~~~

This section applies from revision 0x43525803 on. While CONTROL.stop_on_loss and STATUS.loss are both 1, capture is stopped: every START that is judged is discarded whole, exactly as a START of a disabled channel is (Capture mask above). None of its entries is stored, it takes no buffer space, it does not set STATUS.loss, and it puts no loss mark on any entry. A packet whose START was stored, or dropped for lack of room, before capture stopped keeps the capture buffer rules up to its END, and a loss mark that is waiting goes on the next entry that is stored. Capture resumes with the first START judged after stop_on_loss or STATUS.loss has been cleared. A protocol analyzer sets stop_on_loss, and everything stored up to the first loss then has no hole in it.

A START is judged by the values that CONTROL.stop_on_loss and STATUS.loss hold in the cycle in which it is judged, and a register written or set at the edge that ends that cycle does not count. This gives the following cases.

.. list-table::
   :header-rows: 1

   * - START judged
     - Values it sees
   * - in core cycle t, where an entry judged in cycle t - 1 was dropped for lack of room
     - STATUS.loss as before the drop. A drop judged in cycle t - 1 sets STATUS.loss at the end of cycle t, so a START judged in cycle t or earlier, the same cycle as the drop included, is handled by the capture buffer rules. The first START that can be discarded is judged in cycle t + 1.
   * - in the cycle in which a CONTROL write that sets or clears stop_on_loss is executed
     - stop_on_loss as before the write. The new value applies from the next cycle.
   * - in the cycle in which a STATUS write with bit 1 set is executed
     - STATUS.loss as before the clear, so with stop_on_loss = 1 that START is still discarded. If a drop sets STATUS.loss in the same cycle, the bit stays set and capture stays stopped.
   * - while BIST runs
     - Entries that arrive while bist_busy is set are dropped as if the buffer were full, so the first such drop sets STATUS.loss as in the first row. With stop_on_loss = 1 a START judged in the cycle after that drop is still dropped, and every START judged from the second cycle after it is discarded and sets nothing. BIST changes neither stop_on_loss nor STATUS.loss otherwise, and clears only rx_enable at its end.
   * - in the first cycle after a core reset
     - 0 and 0. A core reset clears stop_on_loss and STATUS.loss, and every entry held is lost.

Every later entry of a packet that was dropped for lack of room is dropped too, up to its END, and each such drop sets STATUS.loss again. A clear of STATUS.loss while such a packet is still arriving therefore stops capture again at that packet's next entry, with no new overflow. Software clears STATUS.loss once the packets in progress at the loss have ended, or clears it again after they end.

A CONTROL write sets rx_enable, starts BIST and sets stop_on_loss in one access, so software writes stop_on_loss together with the other two bits. Writes and reads of CONTROL and STATUS are executed in the core cycles defined above.

Resets
------

Each reset port is asserted asynchronously and released inside the block through a two-stage synchronizer in its own clock. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - ADC ports
     - Ring ports
     - Capture stream
     - Registers
   * - core_rst_n
     - Samples are discarded while the input FIFO is in reset, which lasts until rx_enable is set again and then takes a few adc_clk cycles to end on both sides of the FIFO. STATUS.fifo_in_reset reads 1 until it has ended. STATUS.fifo_in_reset reads 0 no later than 10 core_clk cycles after the cycle in which the CONTROL write that sets rx_enable is executed, or in which adc_rst_n rises. Which sample is taken first is free.
     - Frames pass as usual. An access to any register but ID completes with status 0x03 and no effect. An unmapped address, or a write to a read-only register, completes with status 0x02.
     - cap_valid is low. Entries held are lost. cap_ready is ignored.
     - All but ID return to their reset values, so the capture mask enables every channel again. SAMPLE_COUNT restarts at 0.
   * - adc_rst_n
     - Samples are discarded until the reset has ended on both sides of the FIFO. STATUS.fifo_in_reset reads 0 no later than 10 core_clk cycles after the cycle in which the CONTROL write that sets rx_enable is executed, or in which adc_rst_n rises. Which sample is taken first is free.
     - Frames are executed as usual.
     - Entries continue. The first entry stored after the FIFO restarts carries the gap mark.
     - STATUS.gap is set. SAMPLE_COUNT holds while no samples arrive.
   * - ring_rst_n
     - Samples are taken as usual.
     - ring_out_valid and ring_out are 0. ring_in is ignored. Bytes inside the node are lost.
     - Entries continue.
     - Every register keeps its value.

A core reset during a BIST run ends the run and leaves the coefficient memory undefined until it is reloaded.

Counting the ring_clk cycle in which ring_rst_n rises as cycle 0, the node takes a header in cycle 3 or later if ring_in_valid was low in the cycle before it. Bytes that arrive earlier are dropped. In silicon the synchronizer can add one cycle when ring_rst_n rises close to a ring_clk edge. An access that was crossing into the core domain when ring_rst_n fell is either carried out whole or not at all, and its frame is lost.

Counting the cycle in which the header is on ring_in as cycle 0, the crossing of an access starts in cycle 4 for a read and cycle 8 for a write, or later while an earlier access is still crossing. An access whose crossing starts while core_rst_n is low completes with status 0x03 and no effect. One whose crossing starts less than 4 ring_clk periods after core_rst_n rises completes either that way or normally, and one that starts later completes normally. An access that meets the assertion of core_rst_n may complete with either status. With status 0x03 it had no effect, except that a coefficient commit may have reached the coefficient memory, and that a CONTROL write with bist_start = 1 may have started a run that the reset then ended.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A coefficient commit and a slot's read of the same branch
     - The commit writes the whole 96-bit word in a core cycle that is not a slot. A slot reads the branch either entirely old or entirely new.
   * - A lane's context read and its write-back for the same channel
     - They never meet, because a channel recurs only after the write-back has been done (at most 8 cycles after its read).
   * - An entry arriving at a full capture buffer
     - Dropped whole, and the rest of its packet is dropped too. Loss mark on the next stored entry, STATUS.loss set.
   * - Entries while cap_ready is held low
     - They accumulate up to 258, and then the full-buffer rule applies.
   * - A ring access while the core domain is in reset
     - Status 0x03 and no effect.
   * - BIST started during traffic
     - The input FIFO is held in reset and samples are discarded (gap marked). Entries that arrive while bist_busy is set are dropped as if the buffer were full. The run waits until the stream has taken every entry held, then runs, leaves every memory at zero and clears rx_enable.
   * - A coefficient commit while BIST runs
     - Status 0x04 and no effect.
   * - Entries from both lanes in the same cycle
     - Both are kept, and their order is free. A gap or loss mark goes on whichever is stored first.
   * - A CONTROL write while a BIST run ends
     - bist_start = 1 in a CONTROL write executed in the cycle at whose end bist_done is set, or later, starts a new run. rx_enable is 0 after the run for any CONTROL write executed up to the cycle after that one.
   * - A STATUS clear in the same cycle as a new gap or loss event
     - The bit stays set.
   * - A mask write executed in the cycle in which a START of that channel is judged (from revision 0x43525802 on)
     - The START is judged by the value before the write. The new value applies from the next cycle.
   * - A START of a masked channel while the capture buffer is full or BIST is running (from revision 0x43525802 on)
     - The packet is discarded, as any masked packet. STATUS.loss is not set and no loss mark follows.
   * - A mask change while a packet of that channel is being received (from revision 0x43525802 on)
     - The packet is kept or discarded whole, as its START was judged.
   * - A START judged while stop_on_loss and STATUS.loss are both 1 (from revision 0x43525803 on)
     - The packet is discarded whole, as a packet of a disabled channel is. It takes no buffer space and sets neither STATUS.loss nor a loss mark.
   * - A START judged in the cycle in which STATUS.loss is set, or in the cycle of the drop that sets it (from revision 0x43525803 on)
     - The START sees STATUS.loss as before and follows the capture buffer rules.
   * - A CONTROL write that changes stop_on_loss, executed in the cycle in which a START is judged (from revision 0x43525803 on)
     - The START is judged by the value before the write.
   * - A STATUS clear of bit 1 executed in the cycle in which a START is judged, with stop_on_loss = 1 (from revision 0x43525803 on)
     - The START is discarded. Capture resumes from the next START, unless a drop sets STATUS.loss in the same cycle as the clear.
   * - Entries that arrive while BIST runs, with stop_on_loss = 1 (from revision 0x43525803 on)
     - The first entry dropped sets STATUS.loss at the end of the next cycle. A START judged in that next cycle is still dropped, and every START judged after it is discarded.
   * - A STATUS clear of bit 1 while a packet dropped for lack of room is still arriving, with stop_on_loss = 1 (from revision 0x43525803 on)
     - That packet's next entry is dropped and sets STATUS.loss again, so capture stops again.
   * - A packet whose START was stored before capture stopped (from revision 0x43525803 on)
     - Its later entries follow the capture buffer rules up to its END, so they are stored while there is room and dropped after that.
