Polyphase FIR
~~~~~~~~~~~~~

The polyphase FIR (crx_pfb_fir) is the first half of the channelizer. It takes one complex sample from the input FIFO in each slot and filters it with the branch of 64 that the slot counter selects, so that each frame of 64 outputs is ready for the FFT. Each branch has TAPS real 12-bit coefficients (8 by default, 6 to 9 by parameter) and keeps the TAPS - 1 samples of its branch that came before, 64 slots apart. The history sits in hist0 to hist2 and the coefficients in coef0 and coef1. The unit also makes the slot itself and counts slots, and it loads coefficient words from the register ring.

Every register has an asynchronous active-low reset, and every pipeline register advances only in a slot, so the latency is 8 slots whatever the gaps between slots. These registers are clocked through a slot clock gate (crx_clock_gate, enabled by slot and held open by scan_en) rather than through an enable, because the kit has no flip-flop with an enable, so each of them would otherwise need a multiplexer and slot would fan out to all of those multiplexers.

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
     - clock and reset of group G0
   * - scan_en
     - in
     - 1
     - scan shift, opens the slot clock gates
   * - sample_valid
     - in
     - 1
     - the FIFO offers a sample
   * - sample_data
     - in
     - 12
     - FIFO word {I, Q}, I in bits 11 to 6
   * - sample_pop
     - out
     - 1
     - equal to slot, takes the word from the FIFO
   * - slot
     - out
     - 1
     - sample_valid and neither a coefficient write nor a repeated read in this cycle
   * - slot_count
     - out
     - 32
     - slots since core reset, the count before this slot's increment
   * - bist_en
     - in
     - 1
     - the macros are in test, so the read data at their pins are lost
   * - fifo_in_reset
     - in
     - 1
     - the input FIFO is held in reset
   * - coef_wr_req
     - in
     - 1
     - level from the ring, held with branch and word until the acknowledge
   * - coef_wr_branch
     - in
     - 6
     - branch of the coefficient word
   * - coef_wr_word
     - in
     - COEF_BITS
     - coefficient word, tap t in bits 12t + 11 to 12t
   * - coef_wr_ack
     - out
     - 1
     - one-cycle pulse in the cycle after the write
   * - hist_wr_en, hist_wr_addr, hist_wr_data
     - out
     - 1, 8, 96
     - history write-back on port A of hist0 to hist2
   * - hist_rd_en, hist_rd_addr
     - out
     - 1, 8
     - history read on port B of hist0 to hist2
   * - hist_rd_data
     - in
     - 96
     - history read data from the macro pins
   * - coef_en, coef_wr, coef_addr, coef_wr_data
     - out
     - 1, 1, 6, COEF_BITS
     - coefficient macro access, a read in each slot or a whole-word write
   * - coef_rd_data
     - in
     - COEF_BITS
     - coefficient read data from the macro pins
   * - fir_valid
     - out
     - 1
     - the output holds a filtered sample
   * - fir_first
     - out
     - 1
     - the output belongs to branch 0
   * - fir_re, fir_im
     - out
     - 16
     - filter output, two's complement

The second parameter, COEF_BITS, is the width of the coefficient word and must hold 12 bits for each tap. It is 96 for up to 8 taps. Nine taps need 108 bits, which the top's 96-bit coefficient buses do not carry, so that setting also needs wider buses in the top and the ring. Elaboration stops with an error if TAPS lies outside 6 to 9 or COEF_BITS is too narrow.

Arithmetic
^^^^^^^^^^

For the sample x[n] taken in a slot with branch b = slot_count[5:0], the unit forms separately for I and Q

acc = sum over t = 0 .. TAPS - 1 of h[b][t] x[n - 64t]

where h[b][t] is bits 12t + 11 to 12t of the branch's coefficient word and x[n - 64t] for t of 1 and more comes from the history word. Each 6 by 12 bit product has 18 bits and the sum has 21 bits, which cannot overflow for 9 taps. fir_re and fir_im are acc shifted right by 5 (bits 20 to 5 of the sum), which is the floor of the division by 32.

The history word of branch b holds x[n - 64(t + 1)] in bits 12t + 11 to 12t for t = 0 to TAPS - 2, the newest in bits 11 to 0, and zero in the bits above. After its read the unit writes {hist[0 .. TAPS - 3], x[n]} back to the same address. In the first frame after reset the history words have not been written yet, so the unit reads them as zero. In the first frame therefore every history sample is taken as zero, and the model (model/fir.py) starts from zero histories in the same way.

Pipeline
^^^^^^^^

A sample taken in slot k leaves the unit in slot k + 8, where the FFT samples it. The table gives the slot at whose end each register is loaded.

.. list-table::
   :header-rows: 1

   * - Slot
     - Registers
     - Work in the slot
   * - k
     - pop_sample, pop_branch
     - FIFO word taken; history read on port B and coefficient read issued with address b
   * - k + 1
     - pin_history, pin_weights, pin_sample
     - read data taken straight from the macro pins
   * - k + 2
     - product_re, product_im
     - 2 TAPS products of 6 by 12 bits; history write-back of branch b on port A
   * - k + 3
     - pair_re, pair_im
     - adder tree, pairs of products
   * - k + 4
     - quad_re, quad_im
     - adder tree, pairs of pairs
   * - k + 5
     - result_re, result_im
     - adder tree, last two or three terms, and the shift by 5
   * - k + 6
     - transit_re, transit_im
     - transport towards the FFT
   * - k + 7
     - fir_re, fir_im
     - transport to the FFT's first stage, sampled there in slot k + 8

The product stage is the longest, a mask gate and the multiplier. The two transport stages carry no logic. They take the result from the tap logic beside the history macros in band N across row N2 to the FFT in band C, and they make up the fixed budget of 8 slots. The product registers load only once the pin registers hold data of a slot, because the read data of a macro is unknown before its first read, so their clock gate is enabled by slot and valid_line[1].

fir_valid rises in slot 8 after reset and stays high, because a slot always brings a sample and no empty slot enters the pipeline. After a FIFO reset the pipeline holds the samples taken before the gap, and they leave in the next slots as usual. fir_first is high for the output of branch 0.

Coefficient load
^^^^^^^^^^^^^^^^

The ring raises coef_wr_req and holds coef_wr_branch and coef_wr_word until it sees coef_wr_ack. The unit sees the request in cycle c and writes the whole word to coef0 and coef1 in cycle c + 1, which is never a slot. sample_pop stays low in that cycle even with a sample offered. coef_wr_ack is high in cycle c + 2. A new request is taken only after coef_wr_req has been low for a cycle, so the ring drops the request after the acknowledge and may raise the next one from the following cycle.

Because the write takes a whole cycle that is not a slot, each slot reads a branch word either entirely old or entirely new. A read issued in slot k is taken from the pins in slot k + 1 even if a write comes between them, because a write cycle leaves the macro's read data unchanged.

BIST
^^^^

A BIST run takes the macros between two slots, and its reads replace the read data at the pins, which the last sample taken before the run still needs. While bist_en is high the unit therefore marks that sample's reads as lost, and it issues them again, at that sample's branch, in the first cycle after the run in which fifo_in_reset is low and no coefficient is written. The FIFO offers its first sample at least two cycles after it leaves reset, so the repeated read holds no sample back. The history write-back due in the first slot after the run belongs to the sample before, whose history the run has cleared, and it is dropped.

The run therefore acts as if it came between the last two samples taken before it. The last one is filtered with the coefficients as they stand when the FIFO runs again, which software has reloaded by then, and with zero history. Every earlier one is filtered with the memories as they stood before the run. Every sample in the pipeline leaves in the next slots, as after any FIFO reset.

Verification
^^^^^^^^^^^^

The testbench (tests/unit/fir) runs the unit with the kit's functional models of the five macros, wired as in the top, and the kit's model of the clock gate cell, for TAPS = 6, 7, 8 and 9. Its vectors in tests/cases/fir come from tests/cases/fir/generate.py, which drives the model with random coefficients and samples, random gaps between slots, and coefficient loads in mid-stream, half of them to the branch that the next slot reads. In every slot the bench checks slot_count, the memory reads, and fir_valid, fir_first, fir_re and fir_im against the model's output for the sample taken 8 slots earlier. In every write cycle it checks that no slot is taken and that the write lands after the same slot as in the model. At the end it compares every history and coefficient word in the macros with the model's.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Slots
     - Coefficient loads
     - Checks
     - Result
   * - 6
     - 700
     - 85
     - 828
     - pass
   * - 7
     - 700
     - 86
     - 828
     - pass
   * - 8
     - 1000
     - 96
     - 1128
     - pass
   * - 9
     - 700
     - 82
     - 828
     - pass

The bench fails, as it should, on a vector file with one output bit changed and on a unit that takes a slot in the cycle of a coefficient write.

Synthesis of the unit alone at the slow corner (1.08 V, 125 C), with TAPS = 8, gives 6,766 cells, of which 886 are flip-flops and two are clock gates. The longest path runs from the first-frame flag through the mask gate and a multiplier to a product register and meets the 7.142 ns clock. With the period set to 6.4 ns the same stage still closes, at 5.97 ns, for 27 more cells.
