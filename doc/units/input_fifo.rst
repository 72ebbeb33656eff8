Input FIFO
~~~~~~~~~~

The input FIFO (crx_input_fifo) carries the ADC's samples from adc_clk into the core clock. It holds 16 words of 12 bits in flip-flops, written from the adc_clk side and read from the core side, with 5-bit pointers. The write pointer crosses into the core domain in Gray code through a four-stage synchronizer. The FIR pops a word in every slot, so the core side reads faster than the ADC writes and the FIFO holds only the words in flight.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - wr_clk, wr_rst_n
     - in
     - 1
     - clk_adc and rst_adc_n
   * - scan_en
     - in
     - 1
     - scan shift, opens the clock gates of the words
   * - adc_i, adc_q
     - in
     - 6
     - ADC sample, taken at every wr_clk edge
   * - rd_clk, rd_rst_n
     - in
     - 1
     - clk_g0 and rst_g0_n
   * - rd_hold
     - in
     - 1
     - core-domain request to hold the FIFO in reset (rx_enable = 0 or BIST running)
   * - sample_valid
     - out
     - 1
     - a word is offered, from a flip-flop
   * - sample_data
     - out
     - 12
     - the word offered, {I, Q}, from flip-flops
   * - sample_pop
     - in
     - 1
     - the word offered is taken in this cycle, only while sample_valid is high
   * - fifo_in_reset
     - out
     - 1
     - the read side is in the FIFO's reset
   * - fifo_gap
     - out
     - 1
     - one-cycle pulse in the first cycle after the read side leaves the FIFO's reset

Normal operation
^^^^^^^^^^^^^^^^

The write side registers {adc_i, adc_q} at every wr_clk edge and writes the registered sample into the word at the write pointer one cycle later. A sample counts if the write side was running in the cycle in which it stood at the pins. The core side keeps the next word in sample_data and raises sample_valid once the synchronized write pointer shows it, and a pop moves to the next word in the same cycle. A word reaches the core side five to six core cycles after it was written, so the FIFO holds about six words when the core pops in every cycle it can. The FIFO has no full flag: the only cycles without a pop are coefficient writes, at most one in about 60 core cycles, and the depth of 16 covers the words in flight with a margin of seven.

Each word is clocked through a clock gate of its own (crx_clock_gate, with scan_en as test enable), enabled in the cycle in which the write pointer names it and the write side runs. A word is written once in 16 adc_clk cycles, so the gates keep the clock from the 192 word flip-flops in the other 15 and leave no multiplexer in front of them. The words keep the read side's reset, which the gates do not touch.

FIFO reset
^^^^^^^^^^

The FIFO has one reset of its own, which covers both sides and is held by a core reset, an ADC reset or rd_hold. Each side is cleared only in ways that its own clock can follow:

- A core reset clears the core side asynchronously, as it clears the rest of the core.
- An ADC reset clears the write side asynchronously, as it clears the rest of the adc_clk domain.
- Every other cause reaches a side through a two-stage synchronizer and clears it synchronously.

The two sides agree through a handshake. The core side holds a grant, which crosses into the adc_clk domain, and the write side returns an idle flag, which is high while the write side is cleared and during an ADC reset. The core side goes through three states:

.. list-table::
   :header-rows: 1

   * - State
     - Grant
     - Read side
     - Leaves when
   * - waiting for idle
     - low
     - cleared, fifo_in_reset high
     - idle is seen high and rd_hold is low, to waiting for the start
   * - waiting for the start
     - high
     - cleared, fifo_in_reset high
     - idle is seen low, to running, or to waiting for idle if rd_hold is high
   * - running
     - high
     - reads, fifo_in_reset low
     - idle is seen high or rd_hold is high, to waiting for idle

The write side is cleared and idle while it sees the grant low, and it runs from the cycle after it sees the grant high. It never writes while idle. A core reset starts the core side in waiting for idle with the grant low, so the write side clears itself before either side runs again. The core side waits for idle to be seen high after the grant fell, never a value left from before, so the grant stays low until the write side has followed it.

Only one event clears the write pointer asynchronously while the core side runs, an ADC reset. Its clear may reach the pointer synchronizer's first stage in the middle of a change and show a false Gray value. The same reset raises the idle flag, which passes two stages, and the core side leaves running and clears itself at the edge after the flag appears, at most four core edges after the reset. The false value needs the pointer synchronizer's four stages and arrives one edge later, when the read side is already cleared. The sixteen words are reset by the core reset, not the ADC reset, so an ADC reset leaves the words that the core side may still take until it stops.

In the cycle in which rd_hold is first high, the core side may still pop a word, and the FIFO is in reset from the next cycle. fifo_gap marks the first cycle of running, so the framer flags the next entry stored. No slot is counted while the FIFO is in reset, because sample_valid is low.

Verification
^^^^^^^^^^^^

The testbench (tests/unit/fifo) runs the FIFO with wr_clk at 128 MHz and rd_clk at 140 MHz, each starting at a random phase, the resets released through the project's reset synchronizers as in the top. The ADC sends a running count, and the reader pops every word offered except in one random cycle of 64, which stands for coefficient writes. In 200 us of each run, ADC resets, core resets and rd_hold pulses each come alone in mid-traffic, some pulses as short as a picosecond, and sometimes an ADC and a core reset overlap. The bench checks:

- that each word read is the one after the word before, with no word lost, repeated or out of order,
- that the first word read after each FIFO reset is the sample at the pins in the write side's first running cycle, so an access in the first cycle after each reset is taken,
- that no word is offered while fifo_in_reset is high, and that the FIFO is in reset in the cycle after rd_hold,
- that an ADC reset stops the read side within four core cycles, and that the pointer synchronizer has at least two stages more than the idle flag's, which together keep a false pointer from being used,
- that fifo_gap is a pulse in the first cycle out of reset, at least once for each reset,
- and that the fill level stays at or below 10 words.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Resets and holds in each run
     - Words read in each run
     - Fill peak
     - Result
   * - 1 to 8
     - 36 to 42
     - 24,600 to 25,500
     - 8 or 9 words
     - pass

The peak of 9 words comes with the random held-back cycles, far more often than coefficient writes occur. The bench fails, as it should, when the ADC skips one count.

Synthesis of the unit alone at the slow corner gives 989 cells, of which 261 are flip-flops, and the longest path, from sample_pop to sample_data, has 0.78 ns of slack at 7.142 ns.
