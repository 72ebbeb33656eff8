Synthesis filter
~~~~~~~~~~~~~~~~

The synthesis filter (crx_synthesis_filter) rebuilds the 16 IEEE 802.15.4 channels at 4 MS/s from the 2 MHz bins of the filter bank. Channel i (802.15.4 channel 11 + i) is centred F = -35 + 5i MHz from 2440 MHz. Its samples are sums of two or three neighbouring bins of the same frame, each rotated by a power of j, with a two-tap interpolator for the sample that falls between frames. The bins of a frame are held in a bin buffer of flip-flops until every channel has read them. Every register advances only in a slot and has an asynchronous active-low reset, except the out_valid strobe. These slot-enabled registers are clocked through a slot clock gate (crx_clock_gate with enable slot and test enable scan_en) rather than enabled by slot, because the library has no enable flip-flop and an enable would put a multiplexer before every flip-flop, with slot fanning out to all of them. For the same reason each bin-buffer entry, each spare copy, the partial sums and the sample 1 delay line have a clock gate of their own, enabled by slot together with their load condition. With one gate for the whole filter these registers kept their load multiplexers and the filter came to 12,200 cells; with 47 gates it came to 6,700. A 48th gate clocks the frame start taken at the start of an issue (out_frame_start), enabled by slot and the trigger, because it loads once in 64 slots.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clock and reset of group G2
   * - scan_en
     - in
     - 1
     - scan shift, opens the slot clock gate
   * - slot
     - in
     - 1
     - enable of the slot clock gate, so registers advance only when slot is 1
   * - bin_valid, bin_index, bin_re, bin_im, bin_frame_start
     - in
     - 1, 6, 16, 16, 32
     - bins -18 to 21 from the bin dispatch, taken on slot
   * - out_valid
     - out
     - 1
     - one-cycle strobe for each sample
   * - out_channel
     - out
     - 4
     - channel i, 0 to 15
   * - out_re, out_im
     - out
     - 16, 16
     - rebuilt sample
   * - out_frame_start
     - out
     - 32
     - frame start of the frame the sample was built from

Channels and bins
^^^^^^^^^^^^^^^^^

A channel whose offset F is even lies on bin F/2 and uses bins F/2 - 1, F/2 and F/2 + 1. A channel whose offset is odd lies between two bins and uses bins (F - 1)/2 and (F + 1)/2. Each of the bins -18 to 21 serves exactly one channel, so the buffer holds 40 bins and channel i starts at entry floor(5i/2), where entry e holds bin e - 18.

The O-QPSK main lobe is 3 MHz wide, within 1.5 MHz of the centre. The three bins of an even channel cover 6 MHz, so they hold the whole lobe together with some out-of-band noise that folds into the 4 MS/s output at its edges. The two bins of an odd channel cover 4 MHz, which also holds the lobe, and the output rate places their outer edges at the output's Nyquist frequency.

Arithmetic
^^^^^^^^^^

For bin j of channel i let d = 2j - F, which is -1 or 1 for an odd channel and -2, 0 or 2 for an even one. Output n of a channel stands for time n/4 us, and frame m holds output 2m at its own sampling instant. Bin j reaches the channel's baseband when rotated by j\ :sup:`d n`. The frame parity q = m mod 2 is bit 6 of the frame start, and only the parity matters because j\ :sup:`4` = 1.

Sample 1 of frame m is output 2m, built from that frame alone:

   z1 = wrap16( sum over j of j\ :sup:`2dq` b\ :sub:`j`\ [m] )

Sample 0 of frame m is output 2m - 1, half a frame earlier, which lies between frames m - 1 and m. Holding b[m] for it, as a plain rotation would, is exact only for a tone at a bin centre. It puts a 90 degree error on a tone at a bin edge, and the centre of every odd channel lies on a bin edge, so half of a centre tone's power would leave as an image at 2 MHz. Each bin therefore uses a two-tap interpolator, scaled by two so that its weights are 1 and 1 +/- j:

.. list-table::
   :header-rows: 1

   * - Bin position
     - Weight on the previous frame, 2a
     - Weight on the current frame, 2b
   * - d below 0
     - 1 + j
     - 1 - j
   * - d equal to 0
     - 1
     - 1
   * - d above 0
     - 1 - j
     - 1 + j

Both weights give the exact half-sample delay at the two edges of the part of the bin that lies in the channel (for example at the bin's centre and at the channel centre for an odd channel), and the centre bin of an even channel uses linear interpolation. With e = d(2q - 1):

   P\ :sub:`i`\ [m] = sum over j of j\ :sup:`d(2q + 1)` 2a\ :sub:`j` b\ :sub:`j`\ [m]

   R = sum over j of j\ :sup:`e` 2b\ :sub:`j` b\ :sub:`j`\ [m]

   z0 = wrap16( (P\ :sub:`i`\ [m - 1] + R) >>> 1 )

The partial sum P is formed when frame m is read and kept for frame m + 1. It starts at zero after reset, so the first sample 0 after reset holds only the current frame's half. Multiplying by j or by 1 +/- j takes only negation and addition, so the filter has no multipliers. Every sum is exact in its width, and only the final result wraps:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (bits, signed)
     - Bound
   * - a term of P or R, one part
     - 18
     - 2\ :sup:`16`
   * - P, each part, as stored
     - 19
     - 3 x 2\ :sup:`16`
   * - P + R, each part
     - 20
     - 6 x 2\ :sup:`16`
   * - z1 sum, each part
     - 18
     - 3 x 2\ :sup:`15`

The gain is one for a tone at a bin centre. A full-scale ADC tone gives FFT bins of at most 2\ :sup:`14`, so the outputs stay within 16 bits unless several strong signals meet in one channel.

The rotations assume that every bin is sampled at the same instant of its frame. The FIR delivers this when its prototype filter of 64 x TAPS taps is laid out as h[b][t] = p[64t + 63 - b] and its group delay D satisfies 63 - D = 0 modulo 64 to within half a sample. A symmetric prototype of 512 taps (TAPS = 8, D = 255.5) meets it. With an odd TAPS a symmetric prototype misses it by half a frame, which turns the two bins of an odd channel 90 degrees apart, so the prototype must then be shortened or padded to meet the rule.

Issue order
^^^^^^^^^^^

The bins leave the FFT in bit-reversed order, so a frame's bins arrive over all 64 of its slots, and the odd bins only in positions 32 to 63. The last bin of channel 0 (bin -17, index 47) arrives in position 61 and the last bin of channel 7 (bin -1) in position 63. Its arrival starts the issue. Counting from the slot in which position 0 is at the filter's input (r = 0), channel i is read from the buffer in slot 62 + i, and the outputs follow:

.. list-table::
   :header-rows: 1

   * - Slot r
     - Action
   * - 61
     - bin index 47 written, issue starts
   * - 62 to 77
     - channel 0 to 15 read, one per slot
   * - 63 to 78
     - z0, z1 and P formed, z0 of channel 0 to 15 loaded into the outputs
   * - 79 to 94
     - z1 of channel 0 to 15 loaded into the outputs from a 16-stage delay line

The outputs of one frame are thus sample 0 of channels 0 to 15 in 16 consecutive slots, then sample 1 of channels 0 to 15 in the next 16. A channel's two samples are 16 slots apart, and a channel recurs every 64 slots.

Bin buffer
^^^^^^^^^^

The next frame's bins are written from r = 64 on, while this frame is still being read. An entry can be overwritten by the next frame's bin in its position p from slot p + 65, so a bin read in slot 62 + i is safe if p >= i - 2. Four bins break this: bin 0 (channel 7, position 0), bin 8 (channel 10, position 4), bin 16 (channel 13, position 2) and bin 20 (channel 15, position 10). These four keep a second copy, written in frames of odd parity and read by odd frames. Reading channel i only once, and delaying sample 1 in a delay line, avoids the second copies that a second read in slot 78 + i would need for 13 bins.

.. list-table::
   :header-rows: 1

   * - Storage
     - Flip-flops
   * - bin buffer, 40 entries of 32 bits
     - 1280
   * - second copies of bins 0, 8, 16 and 20
     - 128
   * - partial sums P, 16 channels of 2 x 19 bits
     - 608
   * - sample 1 delay line, 16 x 32 bits
     - 512
   * - read stage (three bins and their term signs), output and control
     - 119

The unit's total is 2647 flip-flops. Holding the bins of a frame costs 1408 of them. The interpolator's partial sums cost 608. They remove the image that a held sample would leave at the centre of every odd channel. The interpolator is exact only at the two ends of each bin's share of a channel: a tone 0.5 MHz from an odd channel's centre, or 0.5 MHz from an even channel's centre bin, gets gains of 1.41 and 1 on alternate samples, which leaves an image 2 MHz away at about -15 dB. The phase stays exact, so the O-QPSK lane sees about 10 degrees of phase ripple there.

Latency
^^^^^^^

The fixed latency of the 802.15.4 path is counted in slots from the pop of a frame's branch 0 to the slot in which a sample is at the O-QPSK lane. It is 89 slots to position 0 at the FFT output, 3 through the bin dispatch and 64 + i in the filter. The lane's timestamps subtract it.

.. list-table::
   :header-rows: 1

   * - Channel i
     - 802.15.4 channel
     - Sample 0 (slots)
     - Sample 1 (slots)
   * - 0
     - 11
     - 156
     - 172
   * - 1
     - 12
     - 157
     - 173
   * - 2
     - 13
     - 158
     - 174
   * - 3
     - 14
     - 159
     - 175
   * - 4
     - 15
     - 160
     - 176
   * - 5
     - 16
     - 161
     - 177
   * - 6
     - 17
     - 162
     - 178
   * - 7
     - 18
     - 163
     - 179
   * - 8
     - 19
     - 164
     - 180
   * - 9
     - 20
     - 165
     - 181
   * - 10
     - 21
     - 166
     - 182
   * - 11
     - 22
     - 167
     - 183
   * - 12
     - 23
     - 168
     - 184
   * - 13
     - 24
     - 169
     - 185
   * - 14
     - 25
     - 170
     - 186
   * - 15
     - 26
     - 171
     - 187

Like ble_valid in the bin dispatch, out_valid is a register on the free clock, loaded in every cycle, so it is high for the one cycle after the edge that loaded a sample, because the O-QPSK lane runs every cycle. out_frame_start is driven by the frame start taken at the start of the issue, which holds until the next frame's issue starts 64 slots later.

Verification
^^^^^^^^^^^^

The bench shared with the bin dispatch checks every output against the bit-exact model for value, channel, frame start and slot, over eight frames of random bins at several amplitudes and with random slot gaps. A tone check runs a floating-point filter bank with a 512-tap windowed-sinc prototype and the model. For a tone at each channel centre it requires the tone to appear at the rebuilt channel's DC within -30 dB of image power, with each neighbouring channel at least 30 dB below it.
