O-QPSK lane
===========

The O-QPSK lane (``crx_oqpsk_lane``) demodulates the 16 IEEE 802.15.4 channels of the band in one time-shared pipeline. The synthesis filter gives each channel two complex samples per frame, so a channel runs at 4 MS/s, two samples per chip of the 2 Mchip/s half-sine O-QPSK signal. For every input the lane reads the channel's 96-bit context, turns the sample into a phase, decides a chip from the phase step, searches for the preamble, despreads symbols after it while it tracks the chip timing, finds the start-of-frame delimiter (SFD, 0xA7), captures the symbols after it, writes the context back and emits at most one capture entry.

Half-sine O-QPSK has a constant envelope and turns the phase by a quarter turn per chip, so the lane treats it as MSK and decides chips from the sign of the frequency. The lane runs on every cycle of its own gated clock. Its result for a channel depends only on that channel's samples, its configuration and the frame starts, and the bit-exact model is ``model/oqpsk.py``.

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
     - clk_g3 and its reset, asynchronous active low
   * - scan_en
     - in
     - 1
     - test enable of the lane's clock gates
   * - in_valid
     - in
     - 1
     - one sample in this cycle, high for exactly one cycle per sample
   * - in_channel
     - in
     - 4
     - channel index i = c - 11 for 802.15.4 channel c
   * - in_re, in_im
     - in
     - 16
     - sample, two's complement
   * - in_frame_start
     - in
     - 32
     - frame start of the frame that the sample belongs to
   * - max_errors
     - in
     - 5
     - chip errors allowed in a symbol
   * - capture_bits
     - in
     - 11
     - bits captured per packet, 0 meaning 2048
   * - ctx_rd_en, ctx_rd_addr
     - out
     - 1, 8
     - context read on port B of octx0 to octx2, address = channel index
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

Pipeline
--------

The first five stages, the phase and the context read are those of the GFSK lane (see the GFSK lane document, sections Pipeline and Phase). An input registered in cycle t leaves its entry and context write in cycle t + 7.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - t to t + 4
     - input register, phase, context read in t + 2 and read data registered in t + 4
   * - t + 5
     - chip decision, step strength, history shift, chip index
   * - t + 6
     - chip errors against symbols 0 to 7, timing vote and count
   * - t + 7
     - best symbol, state machine, capture, context write presented, entry valid

The read is presented in cycle t + 2 and the write in t + 7, five cycles later. The two samples of a channel in a frame are 16 slots apart, so no read meets a pending write. A BIST run takes the macros only after the write of the lane's last input (control units document, section Memory BIST).

Chip decision
-------------

With the phase p of the sample and the last phase p' from the context, the chip is 1 when (p - p'), taken as a signed 8-bit value, is 0 or more. No frequency offset is removed: a chip lasts a quarter turn (32 units of the phase step per sample), and an offset of 100 kHz moves the step by only 6 units.

A transmitted chip sequence c0 to c31 (even chips on I, odd chips on Q) gives the frequency chips m_k = c_k xor c_(k-1) xor (k mod 2), where c_(-1) is the last chip of the symbol before. Chip m_0 thus depends on the previous symbol, and m_1 to m_31 on the symbol alone. Symbol s + 8 has the odd chips of symbol s inverted, which inverts m_1 to m_31, while c0 is the same for both.

.. list-table:: Frequency chips m_31 to m_1 (bit k holds m_k, bit 0 is 0)
   :header-rows: 1
   :widths: 12 22 12 12 12

   * - symbol
     - word
     - c0
     - c31 of s
     - c31 of s + 8
   * - 0
     - 0x3675EE06
     - 1
     - 0
     - 1
   * - 1
     - 0x675EE072
     - 1
     - 0
     - 1
   * - 2
     - 0x75EE0736
     - 0
     - 0
     - 1
   * - 3
     - 0x5EE07366
     - 0
     - 1
     - 0
   * - 4
     - 0xEE073674
     - 0
     - 1
     - 0
   * - 5
     - 0xE073675E
     - 0
     - 0
     - 1
   * - 6
     - 0x073675EE
     - 1
     - 1
     - 0
   * - 7
     - 0x73675EE0
     - 1
     - 1
     - 0

Despreading
-----------

A 32-chip word C holds chip k of the symbol in bit k, newest chip at bit 31. For symbol s in 0 to 7 and the previous chip q:

1. E_s = number of ones in (C xor F_s) over bits 31 to 1, where F_s is the word of the table (0 to 31).
2. z_s = C[0] xor c0_s xor q.
3. If E_s >= 16, the candidate is symbol s + 8 with errors 31 - E_s + z_s, else symbol s with errors E_s + z_s.

The best symbol is the candidate with the fewest errors, and a tie goes to the lower s. The two candidates of one s can never tie, because 31 is odd. After every symbol decision q becomes c31 of the decided symbol.

States
------

The context is in one of four states.

Search
  Each timing phase (the parity of the sample, 0 for the first sample after an idle context) keeps its own 32-chip history, shifted from the top: h' = {chip, h[31:1]}. The preamble check of a sample counts the errors of symbol 0 over h' with q = 0 (c31 of symbol 0). When they are at most max_errors the state turns to choice, and the chip index holds the errors.

Choice
  The next sample is of the other phase. It shifts its own history and makes the same check. With fewer errors than the chip index holds, the context locks on this phase, else on the first one, so that a tie keeps the first. Either way the state turns to sync with the chip index at 0, q = 0, and the histories and all other state fields but last_phase and parity cleared. The parity is set so that the next sample of the locked phase has parity 0 (1 when the second phase wins, 0 when the first does).

Sync
  Only samples with parity 0 decide chips. They shift into history0, and the chip index counts 0 to 31. At index 31 a symbol is decided. If its errors exceed max_errors the context returns to search. Symbol 0 keeps the sync and clears the SFD flag. Symbol 7 sets the SFD flag. Symbol 10 with the flag set completes the SFD: the state turns to capture and a START entry is emitted. Any other symbol returns to search.

Capture
  Symbols are decided as in sync, whatever their errors. A symbol count k runs from 0 and gives the bit count n = 4k. The symbol value goes to bits n mod 32 to n mod 32 + 3 of the capture word, least significant bit first. The word is cleared when n mod 32 = 0. With N = capture_bits (2048 for 0), the symbol with n + 4 >= N is the last one: it emits an END entry and returns to search. Any other symbol with n mod 32 = 28 emits a DATA entry. A return to search clears the histories and every state field but last_phase and parity.

.. list-table:: Entries
   :header-rows: 1
   :widths: 12 88

   * - kind
     - fields
   * - START (0)
     - [61:56] 40 + channel index, [39:32] errors of the SFD's second symbol, [31:0] frame start of the sample that decided it
   * - DATA (1)
     - [61:56] 40 + channel index, [47:40] n >> 5, [31:0] capture word
   * - END (2)
     - [61:56] 40 + channel index, [53:48] (N - 1) mod 32, [47:40] n >> 5, [31:0] capture word with the bits above (N - 1) mod 32 at 0

Timing
------

In sync and capture a sample with parity 0 is a locked sample and one with parity 1 a middle sample, whose step spans the boundary between two chips. Every sample turns the parity over, except the one that moves the timing. A step f is strong when f >= 16 or f < -16, and weak otherwise.

Each sample in sync and capture that does not find a move marked casts a vote on a signed timing count t (-8 to 7), with c the chip of the sample, p the chip of the last locked sample (history0 bit 31) and m the mark bit of the context:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - sample
     - condition
     - t becomes
     - m becomes
   * - middle
     - f strong, c != p and m = 1
     - t + 1
     - 0
   * - middle
     - f weak and m = 0
     - one step towards 0
     - 0
   * - middle
     - any other
     - t
     - 1 when f is strong and c = p, else 0
   * - locked
     - f weak, c != p and m = 1
     - t - 1
     - 1
   * - locked
     - any other
     - t
     - 1 when f is weak, else 0

A strong middle step that already shows the next chip after a weak locked step means that the locked samples lie late in their chips. A weak locked step at a chip change after a strong middle step that still showed the previous chip means that they lie early. A weak middle step after a strong locked step means that the timing is centred, so the count decays.

A vote that takes t to 8 or -8 stores -8, which marks a move. The next sample of the channel casts no vote, clears t and m, and keeps its parity. A locked sample that finds the mark still decides its chip, so the next chip comes one sample later (the locked phase moves one sample earlier). A middle sample that finds it decides nothing, so the next chip comes three samples after the last (the locked phase moves one sample later). No chip is skipped or repeated, so the chip index and the symbol boundaries are not disturbed.

A chip clock error of 40 ppm moves the chips by 0.34 chip over a frame with a 127-octet PSDU, more than the quarter chip of margin that the better of two phases leaves, so the timing must follow the chips through sync and capture.

Context
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 31:0
     - history0
     - In search the history of phase 0. Otherwise the chips of the current symbol.
   * - 63:32
     - history1
     - In search the history of phase 1. In capture the capture word.
   * - 71:64
     - last_phase
     - phase of the channel's previous sample
   * - 72
     - parity
     - timing phase of the channel's next sample, 0 for a locked sample in sync and capture
   * - 74:73
     - state
     - 0 search, 1 sync, 2 capture, 3 choice
   * - 79:75
     - chip_index
     - chips of the current symbol received so far. In choice the errors of the first phase.
   * - 80
     - mark
     - m of the timing vote
   * - 81
     - previous_chip
     - q, c31 of the last decided symbol
   * - 82
     - sfd_low
     - symbol 7 seen in sync
   * - 91:83
     - count
     - symbol count k in capture
   * - 95:92
     - timing
     - timing count t, two's complement, -8 marking a move

As in the GFSK lane, one flip-flop per channel marks a context written since reset, and a context without it reads as all zeros. The clock gates, the reset of every flip-flop and the simulation-only write-back check are those of the GFSK lane.

Detection
---------

A packet is detected exactly when the model detects it. A test packet should follow a few samples of noise on its channel and carry at least two preamble symbols. The table gives the packets out of 20 that the model received with the right payload (amplitude 2^9, random sampling instant and carrier phase, 128 bits, six errors allowed), as ``generate.py --trials`` prints them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - offset
     - no noise
     - noise 120
     - noise 200
   * - -100 kHz
     - 20
     - 20
     - 18
   * - 0
     - 20
     - 20
     - 17
   * - 50 kHz
     - 20
     - 20
     - 16

The drift table gives frames of the longest kind (PHR and a 127-octet PSDU, 1,024 capture bits) sent on all 16 channels at once through the model of the whole receive chain (FIR, FFT, dispatch, synthesis filter and lane). Each frame is 2.5 LSB with 1 LSB of ADC noise, at a random start and carrier phase, and the chip clock and the carrier are off by the same ppm (of 2.4 GHz for the carrier). It counts the frames captured with every bit right out of five runs with seeds 0 to 4, as ``model/oqpsk_drift.py`` prints them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - chip clock
     - carrier
     - max errors
     - frames right
   * - -40 ppm
     - -96 kHz
     - 6
     - 80 of 80
   * - -30 ppm
     - -72 kHz
     - 6
     - 80 of 80
   * - -20 ppm
     - -48 kHz
     - 6
     - 80 of 80
   * - 0
     - 0
     - 6
     - 80 of 80
   * - +20 ppm
     - +48 kHz
     - 6
     - 80 of 80
   * - +40 ppm
     - +96 kHz
     - 6
     - 80 of 80
   * - -20 ppm
     - -48 kHz
     - 2
     - 80 of 80

Verification
------------

The testbench (``tests/unit/lanes/oqpsk_lane_tb.sv``) works as the GFSK lane's and runs from the same script.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - content
   * - oqpsk_single
     - one packet on channel index 5 (amplitude 2^9, offset 40 kHz, noise 40), 6 errors allowed, 64 bits
   * - oqpsk_multi
     - packets on channel indexes 0, 9 and 15 at amplitudes 2^8, 2^11 and 2^9 with offsets of -60, 0 and 80 kHz and noise up to 150, noise on index 3, 38 bits so that the END holds 6 bits
   * - oqpsk_drift
     - packets on channel indexes 2 and 11 from chip clocks 3,000 ppm slow and fast (amplitude 2^9, offsets of -30 and 30 kHz, noise 40), 128 bits, so that the locked phase moves 7 times later and 8 times earlier within the capture
   * - oqpsk_random
     - random samples of all sizes on all 16 channels with 31 errors allowed, so that search, choice and sync change state often
   * - oqpsk_bad_order
     - one channel twice within three cycles, which must fail the write-back check
   * - oqpsk_corrupt
     - oqpsk_single with one sample changed, which must fail the comparison

.. list-table:: Results
   :header-rows: 1
   :widths: 18 18 64

   * - case
     - result
     - checked
   * - oqpsk_single
     - pass
     - 1896 contexts, 3 entries
   * - oqpsk_multi
     - pass
     - 4966 contexts, 9 entries
   * - oqpsk_drift
     - pass
     - 5816 contexts, 10 entries
   * - oqpsk_random
     - pass
     - 1280 contexts, no entries
   * - oqpsk_bad_order
     - fails as required
     - read while the write-back is pending
   * - oqpsk_corrupt
     - fails as required
     - context write differs

The random case reaches no capture, so captures and timing moves are covered by the packet cases only. A synthesis of the lane alone at the slow corner against a 6.0 ns clock, with every register kept, gives 4,485 cells, 792 of them flip-flops, and meets the clock with 0.006 ns to spare by the synthesis estimate of the layout, its latest path lying in the angle stages.
