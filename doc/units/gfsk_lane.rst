GFSK lane
=========

The GFSK lane (``crx_gfsk_lane``) demodulates the 40 BLE channels of the band in one time-shared pipeline. Each BLE bin from the dispatch carries one complex sample of one RF channel at 2 MS/s, so a channel gives two samples per bit of the 1 Mb/s GFSK signal and comes back once per frame of 64 slots. For every input the lane reads that channel's 96-bit context, turns the sample into a phase, decides a bit from the phase step, correlates the recent bits with the access address, captures the bits after a match, writes the context back and emits at most one capture entry.

The lane runs on every cycle of its own gated clock, not on slots. Its result for a channel depends only on the sequence of that channel's samples, its configuration and the frame starts, so a bit-exact model (``model/gfsk.py``) can stand in for it in any testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - clk, rst_n
     - in
     - 1
     - clk_g2 and its reset, asynchronous active low
   * - scan_en
     - in
     - 1
     - test enable of the lane's clock gates
   * - in_valid
     - in
     - 1
     - one sample in this cycle, high for exactly one cycle per bin
   * - in_channel
     - in
     - 6
     - RF channel 0 to 39
   * - in_re, in_im
     - in
     - 16
     - sample, two's complement
   * - in_frame_start
     - in
     - 32
     - frame start of the frame that the sample belongs to
   * - access_address
     - in
     - 32
     - access address, bit 0 received first
   * - max_errors
     - in
     - 4
     - bit errors allowed in the synchronization word
   * - capture_bits
     - in
     - 11
     - bits captured per packet, 0 meaning 2048
   * - ctx_rd_en, ctx_rd_addr
     - out
     - 1, 8
     - context read on port B of gctx0 to gctx2, address = channel
   * - ctx_rd_data
     - in
     - 96
     - context read data, straight from the macro pins
   * - ctx_wr_en, ctx_wr_addr, ctx_wr_data
     - out
     - 1, 8, 96
     - context write on port A
   * - entry_valid, entry
     - out
     - 1, 64
     - capture entry to the framer, one cycle per entry

The configuration inputs must be stable while samples are in the lane. A change takes effect for the next input.

Pipeline
--------

An input registered in cycle t leaves its entry and context write in cycle t + 6. Every stage after the input register loads on each clock of the gated clock, and a valid bit, the channel and a frame tag travel beside the data.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - t
     - input register (sample bits 15 to 2, channel, frame tag)
   * - t + 1
     - half-plane fold and rotations 0 and 1, quiet flag
   * - t + 2
     - rotations 2 and 3, context read presented to the macros
   * - t + 3
     - rotations 4 and 5, read data on the macro pins, known-context bit looked up
   * - t + 4
     - phase registered and read data registered at the pins
   * - t + 5
     - discriminator, offset, timing score, bit decision, history shift or capture step
   * - t + 6
     - correlation and match registered, context write presented, entry valid

The read is presented in cycle t + 2 and the write in t + 6, four cycles later. A channel recurs only once per 64 slots, so no read meets a pending write and the lane has no bypass. A BIST run takes the macros only after the write of the lane's last input (control units document, section Memory BIST).

The frame start is not carried through the pipeline. The input stage keeps the last two distinct frame starts in two registers and gives each sample a one-bit tag naming its register. A frame start changes once per 64 slots and a sample stays in the lane for 7 cycles, so a register is never overwritten while a sample tagged with it is in flight.

Phase
-----

The phase of a sample is found by eight CORDIC rotations in 16-bit two's complement arithmetic, with the angle in units of 1/1024 turn held to 10 bits and wrapping.

1. x = in_re >>> 2 and y = in_im >>> 2 (14 bits). If x < 0, both are replaced by their one's complement (x = -x - 1, y = -y - 1) and the angle starts at 512, otherwise at 0. Both are then sign-extended to 16 bits.
2. For i = 0 to 7, with a = 128, 76, 40, 20, 10, 5, 3, 1: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i) and the angle gains a. Otherwise x' = x - (y >>> i), y' = y + (x >>> i) and the angle loses a. Both results are taken modulo 2^16.
3. The phase is the angle's upper 8 bits (angle >> 2), in units of 1/256 turn.

The O-QPSK lane uses the same module (``crx_lane_angle``).

Bit decision
------------

All values are two's complement and every right shift is a floor. The context holds the last phase p', the frequency offset w (12 bits, 4 of them fraction) and the timing score s (6 bits).

1. Frequency f = (p - p') taken as a signed 8-bit value. One unit is 7.8125 kHz, and the nominal deviation of 250 kHz is 32 units.
2. Metric g = f - (w >>> 4), 9 bits. The bit is 1 when g >= 0.
3. Offset w' = w + ((16 u - w) >>> 5), computed in 13 bits, with u = 0 for a quiet sample and u = f otherwise. It cannot leave 12 bits.
4. The decision is strong when g >= 16 or g <= -16.

A sample is quiet when both in_re and in_im lie in -32 to 31, that is, when x and y of the phase's first step both lie in -8 to 7. The phase of such a sample is set by noise on a coarse grid and says nothing of the carrier. Near zero the grid is four points whose half-turn steps f reads as -128 in both directions, so counting them would pull w far below the carrier. A quiet sample instead draws w toward zero, the nominal carrier, with a time constant of 32 samples. Only the offset uses u. The metric, the decision and the timing score use f for every sample.

Timing phase
------------

The samples of a channel alternate between two timing phases, given by the parity bit of the context (0 for the first sample after an idle context). Each phase keeps its own bit history, and the score s tells which phase sits nearer the bit centres. One phase samples the middle of each bit, where every decision is strong, while the other samples near the transitions, where the discriminator sees little frequency.

* On a sample of phase 0, s' = s + 3 if the decision is strong, else s' = s. A match on this phase is allowed when s >= -2 (the score before this sample).
* On a sample of phase 1, s' = s - (s >>> 3) - 3 if the decision is strong, else s' = s - (s >>> 3). A match on this phase is allowed when s' < 2 (the score after this sample).

Each test therefore reads the score as it stood after a complete pair of samples. When both phases are close (the bit centre lies between them) both may match, and the first match wins.

Access address correlation
--------------------------

While searching, the bit is shifted into the history of the sample's phase from the top: h' = {bit, h[33:1]}. The history is compared with the 34-bit synchronization word ``{access_address, ~access_address[0], access_address[0]}``, which is the access address (bit 0 received first, so it sits at history bit 2) behind the last two preamble bits. The number of differing bits is the error count e (0 to 34). A match needs e <= max_errors and the timing phase allowed above.

A match emits a START entry and turns the context to capture on the matched phase.

Capture
-------

In capture the lane decides a bit only on samples of the matched phase. A bit count n runs from 0. Bit n goes to bit (n mod 32) of the capture word, and the word is cleared when n mod 32 = 0. The bit with n = capture_bits - 1 (modulo 2048) is the last one. It emits an END entry and returns the context to search with both histories cleared. Any other bit with n mod 32 = 31 emits a DATA entry. The offset and the timing score keep running in capture.

.. list-table:: Entries
   :header-rows: 1
   :widths: 12 88

   * - kind
     - fields
   * - START (0)
     - [61:56] channel, [39:32] error count e, [31:0] frame start of the sample that completed the match
   * - DATA (1)
     - [61:56] channel, [47:40] n >> 5, [31:0] capture word
   * - END (2)
     - [61:56] channel, [53:48] n mod 32, [47:40] n >> 5, [31:0] capture word with the bits above n mod 32 at 0

All other bits are 0. The framer sets gap and loss.

Context
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - search and capture
   * - 33:0
     - history0
     - In search the history of phase 0. In capture the capture word in bits 31:0 and the count n[1:0] in bits 33:32.
   * - 67:34
     - history1
     - In search the history of phase 1. In capture the count n[10:2] in bits 42:34, the matched phase in bit 43 and 0 in the rest.
   * - 75:68
     - last_phase
     - phase of the channel's previous sample
   * - 87:76
     - offset
     - frequency offset w
   * - 93:88
     - timing
     - timing score s
   * - 94
     - parity
     - timing phase of the channel's next sample
   * - 95
     - capture
     - 1 while capturing

The contents of the macros are unknown after power-up. The lane therefore keeps one flip-flop per channel, cleared by reset and set by the channel's first write-back, and takes the context of a channel without it as all zeros (searching, empty histories, phase 0, no offset).

Clock gating and checks
-----------------------

The lane's flip-flops run on a clock from ``crx_clock_gate``, enabled while in_valid is high or any stage holds a valid sample, with scan_en as test enable. The two frame start registers have a clock gate each instead, enabled by in_valid when the frame start differs from the current one and the register is the one to be overwritten, because each loads only once in 128 slots. The context macros run on the ungated clock. Every control output is a register output that falls to 0 before the gate closes.

A simulation-only block in the lane, left out of synthesis, reports an error when a context read addresses a channel whose write-back is still pending, and when a write-back comes more than 8 cycles after its read.

Detection
---------

A packet is detected exactly when the model detects it. The first sample of an idle channel gives a meaningless frequency, so a test packet should follow at least a few samples of noise on its channel. The table gives the packets out of 20 that the model received with the right payload (amplitude 2^9, random sampling instant and carrier phase, 128 bits, one error allowed), as ``generate.py --trials`` prints them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - offset
     - no noise
     - noise 30
     - noise 60
   * - -150 kHz
     - 20
     - 20
     - 17
   * - -50 kHz
     - 20
     - 20
     - 18
   * - 0
     - 20
     - 20
     - 18
   * - 50 kHz
     - 20
     - 19
     - 17
   * - 100 kHz
     - 20
     - 19
     - 18

Packets that follow quiet time on their channel are measured through the whole receive chain by ``model/quiet_channel.py``, with a fixed seed. The prototype has a peak tap of 2000. Each packet has an amplitude of 20 LSB at the ADC, the default access address and 128 captured bits, on a BLE channel drawn at random, and follows 50 us of ADC noise of 0.3 LSB rms per part, or 150 us of 1 LSB rms. The table gives the packets captured out of 80, with the number received with the sent payload in parentheses. The few wrong payloads come from w following runs of equal bits within the packet, not from the quiet time before it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - offset
     - 0.3 LSB for 50 us
     - 1 LSB for 150 us
   * - -150 kHz
     - 80 (80)
     - 80 (79)
   * - -120 kHz
     - 80 (80)
     - 80 (80)
   * - -100 kHz
     - 80 (78)
     - 80 (80)
   * - 0
     - 80 (80)
     - 80 (80)
   * - 100 kHz
     - 80 (80)
     - 80 (80)
   * - 120 kHz
     - 80 (80)
     - 80 (80)
   * - 150 kHz
     - 80 (80)
     - 80 (80)

The packets of this table ramp in from the carrier, because the stimulus's Gaussian filter starts from zero deviation ahead of the first preamble bit. Reception at the limits of the offset range is not guaranteed for a packet whose modulation starts at its first preamble bit. The last preamble bits and the first access address bits alternate, and at some sampling instants their frequency f lies within about 2 units of the carrier. The offset w then still holds its value from the quiet time, since it moves with a time constant of 32 samples, so g decides two of those bits wrong and the error count is 2. Such a packet is missed with max_errors 1, and max_errors 0 also loses packets at large offsets.

Verification
------------

The testbench (``tests/unit/lanes/gfsk_lane_tb.sv``) drives the lane with three context macros from the kit's functional model and compares every context write and every entry with the files of a case. The cases are written by ``tests/cases/lanes/generate.py`` from the model, which also checks that each packet was captured with the right bits and timestamp. ``tests/unit/lanes/run.sh`` first checks that the committed cases are what the generator writes now, then builds the benches in Verilator and runs every case.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - content
   * - gfsk_single
     - one packet on channel 17 (amplitude 2^9, offset 30 kHz, noise 20), default access address, one error allowed, 128 bits
   * - gfsk_multi
     - packets on channels 0, 12 and 39 at amplitudes 2^8, 2^11 and 2^9 with offsets of -40, 0 and 50 kHz, one with an access address error, a packet with three errors on channel 25 that must not be captured, noise on channel 7, two errors allowed, 100 bits
   * - gfsk_random
     - random samples of all sizes on all 40 channels with 13 errors allowed and 5 captured bits, so that matches and captures are frequent
   * - gfsk_quiet
     - packets of amplitude 1280 on six channels at offsets from -150 to 150 kHz, each after 120 samples of noise 2.5, one error allowed, 64 bits
   * - gfsk_bad_order
     - one channel twice within three cycles, which must fail the write-back check
   * - gfsk_corrupt
     - gfsk_single with one sample changed, which must fail the comparison

.. list-table:: Results
   :header-rows: 1
   :widths: 18 18 64

   * - case
     - result
     - checked
   * - gfsk_single
     - pass
     - 448 contexts, 5 entries
   * - gfsk_multi
     - pass
     - 2058 contexts, 15 entries
   * - gfsk_random
     - pass
     - 960 contexts, 59 entries
   * - gfsk_quiet
     - pass
     - 2400 contexts, 18 entries
   * - gfsk_bad_order
     - fails as required
     - read while the write-back is pending
   * - gfsk_corrupt
     - fails as required
     - context write 198 differs

The same cases pass in the simulator with four-state values. A synthesis of the lane alone at the slow corner (1.08 V, 125 C) against a 6.0 ns clock gives 3,469 cells, 661 of them flip-flops, and a longest path of 5.92 ns from the first to the second angle stage, by the synthesis estimate of the layout.
