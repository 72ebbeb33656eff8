Gatehouse-CRX specification
===========================

Gatehouse-CRX is the baseband of a capture receiver that records every Bluetooth Low Energy (BLE) channel and every IEEE 802.15.4 channel of the 2.4 GHz band at once. It takes complex samples at 128 MS/s from an outside 6-bit I/Q ADC, splits the band into 64 channels of 2 MHz with a polyphase filter bank, demodulates the 40 BLE channels and the 16 802.15.4 channels in two time-shared lanes, and writes each detected packet with its channel and timestamp into a capture buffer that the chip drains as a 32-bit valid/ready stream. Configuration, coefficient loading and memory test run over a daisy-chained register ring.

The block is built in IHP SG13G2 as one flat level, ``gatehouse_crx``. At about 40,500 cells after synthesis a flat layout takes minutes, and a partition would add port budgets, abstracts and a second share of the IR-drop limit without a benefit.

What is seen at the ports and in the registers is specified in the interface specification (doc/interface.rst). Each unit's own specification is included at the end of this document.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
     - Group
   * - Input FIFO
     - crx_input_fifo
     - 16 words of 12 bits from adc_clk to core_clk, Gray-coded pointers
     - flip-flops
     - G0
   * - Polyphase FIR
     - crx_pfb_fir
     - 64 branches of 6 taps (parameter TAPS), complex data, real 12-bit coefficients
     - hist0-2, coef0-1
     - G0
   * - FFT
     - crx_fft64
     - 64-point radix-2\ :sup:`2` single-path delay feedback, bit-reversed output
     - flip-flops
     - G0 (input and BF2I span 32), G1
   * - Dispatch and synthesis
     - crx_bin_dispatch, crx_synthesis_filter
     - BLE bins to the GFSK lane, 802.15.4 channels rebuilt at 4 MS/s
     - flip-flops
     - G1 (dispatch), G2 (synthesis)
   * - GFSK lane
     - crx_gfsk_lane
     - 40 BLE channels, discriminator, tracking, access-address correlation
     - gctx0-2
     - G3
   * - O-QPSK lane
     - crx_oqpsk_lane
     - 16 802.15.4 channels, chip decisions, despreading, SFD search
     - octx0-2
     - G3
   * - Capture framer
     - crx_capture_framer
     - capture entries into the buffer, 32-bit stream out
     - cap0-1
     - G3
   * - Register ring
     - crx_register_ring
     - ring node, register map, crossings into core_clk
     - flip-flops
     - G3
   * - Memory BIST
     - crx_mbist
     - March C- on all 13 macros at core_clk
     - none
     - G3
   * - Clocks and resets
     - crx_clock_reset
     - group clock multiplexers and reset synchronizers
     - none
     - none

A slot is a core cycle in which the FIR takes one sample from the input FIFO. On average 128 of every 140 core cycles are slots, because the ADC delivers 128 MS/s into a 140 MHz core. Every pipeline register of the FIR, the FFT, the dispatch and the synthesis filter advances only in a slot, so their latency is fixed in slots. The lanes, the framer, the ring and the BIST run every cycle.

The slot counter (32 bits) counts slots from the end of a core reset. It is not cleared when the input FIFO is reset, so timestamps stay monotonic, and a gap in the sample stream is marked in the capture stream instead. The FIR branch of a sample is the slot counter's low six bits, and a frame is the 64 samples of branches 0 to 63.

Channel plan
------------

The band is centred on 2440 MHz. Bin k of the FFT (index 0 to 63) lies at 2440 + 2k' MHz with k' = k for k below 32 and k' = k - 64 otherwise. The BLE channels occupy bins k' = -19 to 20, and BLE RF channel number rf = k' + 19 is the channel field of a BLE capture entry. The 802.15.4 channels 11 to 26 lie at 2405 + 5(c - 11) MHz. Half of them sit on a bin centre and half between two bins, so the synthesis filter rebuilds each from its neighbouring bins (k' = -18 to 21) at 4 MS/s.

Arithmetic
----------

All arithmetic is two's complement. Every right shift rounds towards minus infinity, and a result that does not fit its width wraps. The reference model in model/ is bit-exact to these rules and generates the testbench's stimulus and expected results.

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - ADC sample
     - 6-bit I and 6-bit Q, FIFO word {I, Q}
   * - FIR coefficient
     - 12-bit signed, tap t of branch b in bits 12t+11 to 12t of the branch's 96-bit word
   * - FIR history
     - TAPS - 1 12-bit samples of branch b, newest in bits 11 to 0
   * - FIR output
     - 21-bit tap sum shifted right by 5, 16-bit complex
   * - FFT twiddle
     - round(2048 cos) and round(-2048 sin), 13-bit signed, product shifted right by 11
   * - FFT output
     - 16-bit complex, each of the six butterfly stages halves its result
   * - Lane inputs
     - 16-bit complex

TAPS runs from 6 to 8 in this design, although the requirements allow 6 to 9. The coefficient word of a branch is 96 bits wide and holds at most 8 taps of 12 bits. Nine taps need 108 bits, which would take a fourth COEF_DATA register in the ring and 12 more wires on the coefficient buses from the FIR to coef0 and coef1, where the macros' one-edge pins already crowd the channel beside them. The two macros could store 128 bits, so the limit is the word and its buses, not the memory. The FIR unit itself takes 9 taps with a wider COEF_BITS, and its unit bench covers that setting, but the top passes 96 bits and elaboration stops at TAPS 9.

TAPS was set after the first synthesis to bring the cell count nearest the first estimate of about 34,000: TAPS 8 gave 42,190 cells and TAPS 6 gave 40,669, so the design uses 6 taps per branch, a prototype filter of 384 taps. The coefficient word then uses 72 of its 96 bits (bits 95 to 72 are stored but not used) and the history word 60. The size by unit is given in section Size.

The FFT is defined exactly as a decimation-in-frequency radix-2\ :sup:`2` transform in the FFT specification below. Its output position p holds bin bitreverse(p), and the six halvings scale the transform by 1/64.

Latency and throughput
----------------------

The specification's limit is a fixed latency of at most 96 slots from the moment a frame's first sample leaves the FIFO to its first bin at the lanes. The first FFT output is bin 0 (2440 MHz), which is BLE RF channel 19, so the first bin at the lanes is delivered to the GFSK lane.

.. list-table::
   :header-rows: 1

   * - Step
     - Slots
   * - FIR (read, pin register, products, adder tree)
     - 8
   * - FFT input of a whole frame before the first output
     - 63
   * - FFT pipeline (butterflies and two twiddle multipliers of two stages each)
     - 18
   * - Dispatch to the GFSK lane
     - 3
   * - Total, against the limit of 96
     - 92

Transport stages across the die come out of the 4 slots left. Every 802.15.4 channel needs an odd bin, and odd bins leave the bit-reversed FFT in positions 32 to 63, so the 802.15.4 path cannot meet 96 slots with a streaming FFT. Its latency is fixed too and is stated per channel in the synthesis filter specification. Each lane's timestamp is the frame start of the frame in which its decision was made, which subtracts that lane's own path latency.

Throughput is one sample per slot. The FIFO is popped in every cycle in which it holds a sample, except for the one cycle that a coefficient write takes, so it never fills in steady state and the design accepts 128 samples per 140 core cycles. The workload run of the testbench measures this figure from the SAMPLE_COUNT register.

Each lane reads one 96-bit context per cycle, registers the read data at the pins in the next cycle, updates it and writes it back at most 8 cycles after the read. A BLE channel recurs once per 64-slot frame and an 802.15.4 channel every 16 slots, at least 16 cycles, so no read needs data still in the pipeline and no read and write meet on one address in one cycle. An assertion in each lane checks both.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Edge
   * - core_clk
     - core_clk
     - 140 MHz
     - 7.142
     - 0.2143 / 0.05
     - north
   * - adc_clk
     - adc_clk
     - 128 MHz
     - 7.8125
     - 0.2344 / 0.05
     - west
   * - ring_clk
     - ring_clk
     - 25 MHz
     - 40.0
     - 1.2 / 0.05
     - north
   * - scan_clk0 to scan_clk3
     - scan_clk0 to scan_clk3
     - 50 MHz, edges at 0, 2.5, 5.0 and 7.5 ns
     - 20.0
     - 0.6 / 0.05
     - south

The three functional clocks are asynchronous to each other. Each has its own active-low reset port, asserted asynchronously and released through a two-stage synchronizer in its own domain. A reset of one domain leaves the others running. The input FIFO has one reset of its own, asserted on both sides by either port reset and released on each side once both ports are out of reset. The ADC reset reaches the core side through a synchronizer and clears the read side synchronously, and the write-pointer synchronizer is two stages longer than that reset's, so that the asynchronous clearing of the write pointer is never acted on by a core that is not in reset. What a reset of each domain alone does at the ports is stated in the interface specification.

There are two modes, func and shift. scan_mode selects shift and scan_en enables shifting. In shift every flip-flop is on a scan chain, every domain is clocked from the scan clocks, synchronized resets are held inactive, and every SRAM enable, functional and BIST, is held low, so that the SRAMs' pin checks drop out. Capture-mode timing is not signed off.

The tester drives its 50 MHz clock on four pins, scan_clk0 to scan_clk3, with edges 2.5 ns apart, and each pin clocks one group of flip-flops (G0 to G3). The stagger is made off the die, because a delay-cell chain here would spread from about 1.8 ns a step at the fast corner to 4.2 ns at the slow one and push the G3 chain heads 13 ns behind the scan_in pins. Each group has its own multiplexer between core_clk and its scan clock, the adc_clk registers have one with scan_clk0, and the ring_clk registers one with scan_clk3. The multiplexers sit together at the clock root, fed from the four scan clock pins on the south edge, so their paths match. Neighbouring edges must lie at least 1.5 ns apart at every corner. The edges are taken in time order over a cycle (the rising edges of G0 to G3, then their falling edges, then the next rising edge of G0), and each spacing is measured from the latest clock arrival at a flip-flop of the earlier edge to the earliest at a flip-flop of the later one. The layout keeps 0.1 ns of margin on that (1.6 ns) for the chip's skew between the four pins.

The step was 2.0 ns until the routed layout was measured at the slow corner. Each group tree is 2.4 to 2.8 ns long from its pin, and the late and the early arrival at one flip-flop differ by about 0.30 ns, of which the 5% derates give 0.24 to 0.28 ns. On top of that the gated trees of a group differ by up to 0.18 ns in their means, the groups' means by up to 0.1 ns once routed, and the largest trees keep 0.03 to 0.1 ns of skew inside. At a 2.0 ns step the closest edges came to 1.50 to 1.59 ns on both syntheses of the frozen RTL, and a balance of the gated trees at placement, tried once, did not hold after routing. A 2.5 ns step gives about 2.0 ns, and it spaces the eight edges of the 20 ns cycle, rising and falling, evenly 2.5 ns apart, which also spreads the current of the falling edges. The measurements are kept in the run records (group arrivals).

The groups are formed from whole units or FFT stages so that each holds 20% to 30% of the flip-flops, because the stagger exists to spread the tester's peak current. From the register counts of the unit specifications the shares are G0 24% (FIFO, FIR, the FFT's input and first butterfly), G1 21% (the rest of the FFT and the dispatch), G2 28% (the synthesis filter) and G3 27% (both lanes, the framer, the ring and the BIST). The GFSK lane is placed in the west and middle of band S but clocked in G3, since a group is a clock and not a region.

The kit has no flip-flop with an enable, so a register that loads on a condition costs a multiplexer in front of a flip-flop that is clocked in every cycle. The FIR, FFT, dispatch and synthesis filter, whose registers advance only in slots, therefore clock them through clock gates enabled by slot, and the synthesis filter has a gate for each bin-buffer entry as well. The lanes and the framer each have a gate that closes while they are idle. Registers that the receive workload loads in at most 6% of its cycles have gates of their own, enabled by their load condition, because in release 1.0 their flip-flops took 3.8 mW of the block's 119.4 mW in receive, and their clock leaves up to 1.9 mW more. These are the register file's access, read data, coefficient staging and lane configuration registers (8 gates, 228 bits), the 16 words of the input FIFO, the comparator of each of the 13 memory wrappers, the two frame start registers of each lane, the synthesis filter's frame start, and the BIST unit's fail bits and its address and pattern. A gate serves 8 bits or more, and a smaller register keeps its multiplexer. The ring node stays ungated, because at 25 MHz gating its registers would save only about 0.2 mW. The design holds 99 clock gates, all crx_clock_gate instances on sg13g2_slgcp_1 with scan_en on the test enable, so that every gated register shifts in shift mode. Gating cut the FFT from 16,200 to 11,100 cells and the FIR from 8,000 to 6,800, slot now drives a few gate pins instead of several thousand multiplexers, and the gates on rarely loaded registers removed another 1,448 cells.

A scan chain may pass from one group to the same or an earlier-clocked group, never to a later one, because a flip-flop clocked after its predecessor would capture the bit that was just shifted in. Static timing times such a link as an ordinary same-cycle path and does not see the fault, so the chain ordering script and the shift simulation must catch it. Every chain therefore starts in G3 and ends in G0, and every group boundary on a chain gains the group spacing, at least 1.6 ns, as hold margin without a lockup latch. A synchronizer takes the group of its clock multiplexer, and no chain ends on a synchronizer's first stage.

The IHP scan flip-flops check D whatever SCE holds, and the clock gates check GATE whatever SCE holds. The shift constraints therefore remove the timing checks at the scan flip-flops' D pins and the clock gates' GATE pins. Without that exception every functional path from an earlier group to a later one would need two or more nanoseconds of hold padding that functional setup cannot spare. The layout flow times core_clk with scan_mode held at 0 and scan_en left free, so hold repair covers the chain links too.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Words x bits used
   * - hist0-2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FIR branch history, read on port B and written on port A
     - 64 x 60 (TAPS 6)
   * - coef0-1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FIR coefficients, read in each slot, written from the ring in a cycle that is not a slot
     - 64 x 96
   * - gctx0-2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - GFSK channel contexts
     - 40 x 96
   * - octx0-2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - O-QPSK channel contexts
     - 16 x 96
   * - cap0-1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - capture buffer, written on port A and drained on port B
     - 256 x 64

Every macro sits behind a wrapper (crx_sram_2p256x32, crx_sram_1p64x64) that ties A_DLY and B_DLY high, writes full words, blocks every enable while the BIST unit switches BIST_EN or while the tester shifts, and holds a sticky comparator for the BIST read data. The comparator keeps one fail bit per four data bits. The BIST unit never reads in the cycle between a read and its comparison, and an assertion in each wrapper checks that rule. The path from the data pins to a comparator flip-flop is timed in one cycle like every other read path. Up to release 1.0 the constraints held a two-cycle exception for it, but the exception named the read data pins, which start no timing path, so it never took effect and the paths were always timed and met in one cycle. The macros hold their read data until the next read, and a read issued in one slot is taken from the pins by a register in the next slot.

The datasheet allows no access in the cycle before or after BIST_EN changes, so the BIST unit holds every functional and BIST enable low for one cycle on each side of its start and its end. It switches only after the lanes have written the contexts of their last bins, and the FIR reads the branch of its last sample again once the input FIFO runs again, so the receive path resumes from the cleared memories. BIST runs March C- over 256 addresses at core_clk; the coefficient macros take part at addresses 0 to 63 only.

Size
----

The first estimate, made from the unit plans before any RTL, was about 34,000 cells (34,300 by unit). The size of the design is the measured one below, of the frozen RTL at TAPS 6, synthesized at the slow corner with every register kept. The first synthesis at TAPS 6 gave 40,669 cells. Two later changes (the O-QPSK lane's symbol insertion and the BIST unit's idle cycle in the last March element) and the naming of array bits that the sign-off's RTL check pairs by name bring the frozen RTL to 40,636. Synthesis names each cell with its unit's instance name as a prefix, so the counts are taken per prefix. The 13 macros are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - First estimate
     - Cells, release 1.0
     - Cells, release 1.1
     - Flip-flops
   * - Input FIFO
     - u_input_fifo
     - 600
     - 1,038
     - 582
     - 261
   * - Polyphase FIR
     - u_pfb_fir
     - 6,500 (8 taps)
     - 5,052
     - 5,010
     - 728
   * - FFT
     - u_fft64
     - 9,000
     - 11,661
     - 11,688
     - 2,928
   * - Bin dispatch
     - u_bin_dispatch
     - 4,000 (with the synthesis filter)
     - 340
     - 338
     - 227
   * - Synthesis filter
     - u_synthesis_filter
     -
     - 7,843
     - 2,645
     - 7,773
   * - GFSK lane
     - u_gfsk_lane
     - 4,500
     - 4,097
     - 3,892
     - 711
   * - O-QPSK lane
     - u_oqpsk_lane
     - 4,500
     - 4,795
     - 4,699
     - 788
   * - Capture framer
     - u_capture_framer
     - 1,500
     - 2,190
     - 2,202
     - 494
   * - Register ring
     - u_register_ring
     - 2,000
     - 2,115
     - 1,658
     - 584
   * - Memory BIST
     - u_mbist
     - 1,500
     - 244
     - 213
     - 51
   * - Clocks and resets
     - u_clock_reset
     - 200
     - 26
     - 24
     - 12
   * - Memory wrappers (13)
     - u_hist0 to u_cap1
     - 0
     - 120
     - 133
     - 120
   * - Top (glue and the wrappers' comparator logic)
     - none
     - 0
     - 1,115
     - 982
     - 0
   * - Total
     -
     - 34,300
     - 40,636
     - 9,549
     - 39,194

The design is 6,336 cells over the first estimate. The excess lies in three units:

* The synthesis filter and the dispatch together take 4,183 cells more than estimated. The filter holds 2,645 flip-flops against the 1,300 planned for both units: the bin buffer, which keeps a frame's bins until every channel has read them, takes 1,408, the interpolator's partial sums 608 and the sample 1 delay line 512.
* The FFT takes 2,661 more. Its flip-flops are close to the estimate (2,928 against 2,800), so the excess is in the butterflies and the twiddle multipliers.
* The capture framer takes 690 more.

The input FIFO adds 438. The FIR at six taps is 1,448 under its estimate for eight. The BIST unit, the wrappers and the top together come to 1,479 against the 1,500 planned for the BIST, because the comparators moved into the wrappers. The routed design of run closure-signoff held 52,556 cells, with the clock trees and the port, repair and hold buffers. Release 1.1 put clock gates in front of rarely loaded registers (section Clocks, resets and modes), which took 1,442 cells of enable logic out and brings the design to 39,194 cells after synthesis, in the last column. The routed design of run record-1.1 holds 51,139 cells.

Floorplan
---------

The 13 macros cover 1.160 mm\ :sup:`2` (eleven two-port macros of 702.83 by 136.97 um and two single-port macros of 784.48 by 64.36 um). The plan estimated standard cells at about 0.95 mm\ :sup:`2` after scan, clock tree and repair, and a core of 2560 by 1600 um at 52% utilization. The outline was fixed at RTL freeze from the routed design instead: its cells, taps and macros came to 2,193,923 um\ :sup:`2` in that first core (53.6%), so the core was grown to 52% of it, 430 rows of 3.78 um by 5413 sites of 0.48 um, which is 2598.24 by 1625.40 um at 1.60:1. The die adds a margin of 30.24 um for the core ring, a whole number of both track pitches, and is 2658.72 by 1685.88 um.

Four macro rows run west to east and leave three logic bands. From north to south they are row N1 on the north core edge, band N, row N2, band C, row S2, band S and row S1 on the south core edge. The rows start at y = 0 (S1), 446.04 (S2), 1043.28 (N2) and 1488.43 um (N1) in core coordinates, which gives bands of 309 um (S), 460 um (C) and 308 um (N); band C holds the most logic and took three of the seven rows that the fixed outline added. Each macro has its pins on one edge, on Metal2, and faces the band that holds its unit.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - West slot (x 40.32 to 824.80)
     - Middle slot (x 913.92 to 1616.75)
     - East slot (x 1725.12 to 2427.95)
   * - N1
     - R0, pins south
     - hist0
     - hist1
     - cap0
   * - N2
     - MX, pins north
     - coef1 (MX) back to back on top of coef0 (R0, pins south into band C)
     - hist2
     - cap1
   * - S2
     - R0, pins south
     - gctx0
     - gctx1
     - octx0
   * - S1
     - MX, pins north
     - gctx2
     - octx1
     - octx2

Band N holds the FIR history and tap logic in the west and middle, the framer in the east with the stream pins on the east edge, and the ring node under the ring pins. Band C holds the FIFO at the west edge under the ADC pins, the taps of coef0 and the FIR adder tree, the FFT, dispatch and synthesis, the BIST controller and the clock root. Band S holds the GFSK lane in the west and middle and the O-QPSK lane in the middle and east. Samples flow west to east through bands N and C and drop into band S at the lanes, and the lanes' entries, a few tens of bits per cycle, return to the framer through the row gaps. North and south pins sit in the gaps between the macros of rows N1 and S1.

Power
-----

The grid uses Metal1 rails, Metal5 straps running east-west over cells and macros, which also cross the macros' Metal4 supply pins, and TopMetal1 straps running north-south. Signals route on Metal1 to TopMetal1. TopMetal2 belongs to the chip, which feeds each supply net through six taps, three on the north edge and three on the south edge at x = W/6, W/2 and 5W/6. With the die 2658.72 um wide the taps lie at x = 443, 1329 and 2216 um, and the block takes them on its TopMetal1 straps nearest those points (VDD at 435.24, 1335.24 and 2235.24 um, VSS at 465.24, 1305.24 and 2205.24 um), at y = 10 and 1676.46 um. The worst drop is therefore on the east-west centre line. The specification's limit of 2% per rail at 1.25 times the heavier load is 1.6% at the workload's own power. Sign-off judges the receive workload, and a project script judges shift with half the scan flip-flops toggling.

Clock distribution
------------------

core_clk enters on the north edge at x = 869 um, in the gap between hist0 and hist1. A sg13g2_buf_16 10 um inside the pin is the root, so that the chip's clock driver sees one cell input, and it drives the trunk south through band N and the row N2 gap to the multiplexer bank in band C. The bank stands midway between the core_clk pin and the scan clock pins (x = 869 um, y = 812 um) and holds the four group multiplexers and the ring multiplexer side by side. The scan clocks come up from their pins on the south edge together and unbuffered, so that their paths to the bank match. The adc multiplexer stands at the west edge beside the input FIFO, under the ADC pins, and takes scan_clk0 through a buffer at the bank. The ring multiplexer takes scan_clk3 through a buffer of its own.

Most of the design's registers sit behind its 99 clock gates. Each gate is placed at the centre of the registers that it clocks, so that its own tree spans only those registers, and the group tree brings the free-running clock to the gate. The placer leaves a gate near its multiplexer and its enable logic instead, up to 1.1 mm from its registers (the FFT's slot gate), and the gated tree behind it then crosses the die.

Below each multiplexer the tree builder makes the group's tree from the placed gates and registers. Its trunk leaves the bank through buffers up to 1 mm apart and reaches the bands through the row gaps, its branches end at the gates and at clusters of registers, and its leaves are sg13g2_buf_2 cells that each drive at most 8 clock pins over about 60 um. The sizes follow from the clock wire and the limits:

* A leaf carries 8 clock pins of 2.75 fF and about 9 fF of wire, about 31 fF, which a sg13g2_buf_2 drives with a clock slew under 150 ps at the slow corner and under 90 ps at the typical one, where the sign-off's limit is 150 ps. The kit's fanout limit of 8 holds on clock nets, so a leaf drives no more.
* A millimetre of clock wire is about 145 fF and 2.5 kohm at the platform's clock estimate, so a 1 mm stage of a sg13g2_buf_16 costs about 0.35 ns at the slow corner, 0.18 ns of it in the wire. Release 1.0 placed a buffer every 200 um at most, and its trees took about 0.17 ns a level, 0.85 ns a millimetre. The longest trunk runs about 1.7 mm from the bank to the east end of band N.
* The skew bound of 0.3 ns leaves each group edge about 2.0 ns apart with the 2.5 ns stagger: the late and the early arrival at one flip-flop differ by 5% of about 2 ns on each side, 0.2 ns, and 0.3 ns is left for the spread of the trees.
* No inverters are used, so that every branch switches on the same edge and the group edges are measured on one edge kind.

The builder balances the functional tree over all four groups by feeding each group multiplexer at its own depth. Below the multiplexers, where the scan clocks enter, the trees therefore differ in length, and the adc and ring trees are shorter still. Each shorter tree gets pads on its scan clock input, up to the mean of the longest group tree. The pads switch only in shift, so no functional tree is padded. The balance stage then measures the eight edges of a cycle, rising and falling, at the slow corner with derates. Where an edge falls below 1.8 ns, 1.6 ns and 0.2 ns for the amount by which these estimates have read above the routed design, it pads the scan clock input of the tree that holds the later edge's earliest flip-flop, and it measures every edge again after each pad, because a pad narrows the edge that follows. An edge still short after 8 pads stops the stage.

.. list-table:: Clock trees below the multiplexers (run record-1.1, slow corner; levels from the clock report, means in shift as the balance stage estimates them before its pads)
   :header-rows: 1

   * - Multiplexer
     - Group
     - Registers
     - Clock gates
     - Levels
     - Mean from the scan clock pin (ns)
     - Scan pads
   * - u_mux_g0
     - G0
     - 1,931 and 5 macros
     - 8
     - 6 to 8
     - 1.65
     - 4
   * - u_mux_adc
     - G0
     - 220
     - 16
     - 5
     - 1.48
     - 5
   * - u_mux_g1
     - G1
     - 2,055
     - 2
     - 7
     - 1.73
     - 3
   * - u_mux_g2
     - G2
     - 2,647
     - 48
     - 7 to 8
     - 1.85
     - 2
   * - u_mux_g3
     - G3
     - 2,361 and 8 macros
     - 25
     - 6 to 8
     - 2.04
     - 0
   * - u_mux_ring
     - G3
     - 335
     - 0
     - 3
     - 1.06
     - 10

The sign-off's clock latency is then about 1.9 ns for core_clk and 1.1 ns for adc_clk and ring_clk at the slow corner, against at most 2.5 ns, and the group edges lie 2.0 to 2.2 ns apart there. The measured figures of each run are in the run records (clock structure).

Layout stages
-------------

The layout is built from synthesis in the stages below. Each stage is a script that reads the database of the one before and writes its own, and runs again only when the content of its inputs changes. The revision ties, spare islands and decap cells that release 1.3 added as an ECO (section ECO of release 1.3) are placed by the flow itself, so every layout of the design carries them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - Floorplan
     - 2_floorplan
     - die and core, tracks, macros by row and slot, soft blockages in the row gaps, pins by edge
   * - Scan swap
     - 3_scan
     - every flip-flop replaced by its scan twin, SCE on scan_en
   * - Power grid
     - 4_pdn
     - rails, Metal5 and TopMetal1 straps, core ring, macro grids
   * - Placement
     - 5_place
     - port buffers, global placement, electrical and setup repair, legalization, revision tie pairs
   * - Scan stitch
     - 5_stitch
     - 16 chains by placement, chain and group lists
   * - Clock tree
     - 6_1_tree, 6_2_balance, 6_cts
     - trees below the multiplexers, group edges padded in shift, repair at slow and fast
   * - Routing
     - 7_route
     - global route, repair on the global routes, antennas, detailed route
   * - Timing ECO
     - 8_eco
     - repair on extracted wires, with only the changed nets routed again
   * - Spare islands
     - 9_1_spare
     - spare islands, decap and fill, global routes of the islands' tie nets
   * - Spare route
     - 9_2_route
     - detailed route of the new nets, extraction and timing of the final design

The revision ties are held untouched from the start of placement, because repair removes a tie cell whose loads a neighbouring tie can serve, and a bit would then lose its pair. Once the placement is legal, each bit's tie-high and tie-low cell are set side by side in one row where the placer put the tie that drives the bit, which lies among the ring node's slot data registers, and are fixed there.

The spare islands follow section Spare cells of the ECO of release 1.3: one island on each lattice square of about 120 um that holds standard cells, at the cell nearest the square's centre, and further islands at the farthest cells until every cell lies within 140 um of an island's centre plus that island's spread. They are placed after the timing ECO, on the sites that placement, the clock tree and repair left free, so that they take no room from the design and every repair buffer counts for reach. Decap and fill then take every free site before the detailed route of the islands' tie nets, so that the router sees the decap cells' Metal1. Routing and the timing ECO place no fill.

Release 1.5
-----------

Release 1.5 (revision 0x43525804) corrects seven faults that releases 1.1 to 1.4 share, and it is laid out anew from synthesis. The corrections change the ring node, the register file, the capture framer, the BIST unit, the FIR and both lanes, which is more than the spare cells of release 1.3 can carry in metal, so release 1.3's base layers are not kept. The sources hold release 1.4's RTL, model, cases and bench with the corrections, and the flow places the revision ties, spare islands and decap cells itself (section Layout stages). The registers and functions are those of revision 0x43525803.

.. list-table::
   :header-rows: 1

   * - Fault of releases 1.1 to 1.4
     - Correction
     - Specified in
   * - A frame for this node cut after one to five bytes, followed closely by whole frames, let a third header take the cut frame's slot, so a later write was carried out but answered 0x03.
     - A cut frame frees its slot in the cycle after the gap, and a request with no acknowledge 6 ring cycles after it rose is withdrawn.
     - Control units, sections Register ring node and Crossing
   * - A request that stood through a core reset was served after the release, although it had been answered 0x03.
     - The core side takes a request only from the third core edge after its release, once its synchronizer has carried req for two edges.
     - Control units, section Crossing
   * - A read that met a core reset assertion could return status 0x01 with data 0.
     - ack_refused and ack_data have no reset, and load only when an access is carried out.
     - Control units, section Register file
   * - After two entries left a full receiver back to back, the freed place was counted two cycles late.
     - The occupancy count covers the stream stage and falls at the edge that takes an entry's last word, and the stream reads the buffer ahead.
     - Interface specification, section Capture buffer; control units, capture framer
   * - BIST took the memories while the FIR and the lanes still had accesses pending, so samples from before the run came out wrong after it.
     - BIST waits ten cycles for the lanes' last accesses, and the FIR filters its last sample again once the FIFO leaves reset.
     - Interface specification, section BIST; control units, section Memory BIST; Polyphase FIR, section BIST
   * - The GFSK lane's offset estimate drifted to about -200 kHz on a quiet channel, so strong packets after quiet time were lost.
     - A quiet sample feeds zero frequency to the offset update.
     - GFSK lane, section Bit decision
   * - The O-QPSK lane kept the first timing phase that passed the preamble check, so a slow chip clock carried long frames past it.
     - The lane locks on the better of the two timing phases at the preamble, and tracks timing through sync and capture by moving the locked phase one sample after a net count of eight early or late votes.
     - O-QPSK lane, sections States and Timing

The ECO sections below record how releases 1.2 to 1.4 were made on release 1.1. Their scripts and patches stay in eco/, and they run with the Makefile of commit 1ebd308, which builds releases 1.1 to 1.4 and their sign-off; the current Makefile builds release 1.5 alone.

ECO of revision 0x43525802
--------------------------

Revision 0x43525802 adds the capture mask (interface specification, section Capture mask) as an ECO on the routed and repaired database of release 1.1. It also corrects the ring node, which in release 1.1 could still carry out an access that it had refused with status 0x03 near the end of a core reset. The release's RTL, constraints and flow stayed as they were, so make built the release's database and the ECO on it. The RTL, model, case and bench changes are patches in eco/, which make applies to a copy of the sources under build/.

The patched RTL is synthesized with the release's script and settings. It gives 39,864 cells, 670 more than release 1.1's 39,194. The two netlists are then compared sink by sink, where a sink is an input of a register, clock gate or macro, or an output port. Registers, gates, macros and ports keep their names, but synthesis renames and restructures the logic between them, even in units that the patch does not touch. A sink counts as changed when its fan-in cone differs in structure and holds logic of a patched unit (the capture framer or the register ring), and a solver finds values at which the two cones differ. A cone that differs in structure outside those units has the same function, because their RTL is unchanged. The equivalence check of the final netlist against the patched synthesis proves the result as a whole.

.. list-table:: Change list (patched synthesis against release 1.1's)
   :header-rows: 1

   * - Sinks
     - Count
   * - Same structure
     - 19,434
   * - Restructured outside the patched units, kept
     - 3,228
   * - Restructured inside them and proved equal, kept
     - 335
   * - Changed: framer queue, drop state, occupancy and marks; ring read data; the node's decode, status, ID and refusal
     - 254
   * - Inputs of the 114 new registers and clock gates
     - 228

The new logic is the cones of the changed and new sinks, copied from the patched netlist down to the registers, ports and macros, and to any net whose structure the layout already has. The old cells that fed only changed sinks are left dead and are removed.

Placement
~~~~~~~~~

Each new cell starts at the mean place of the cells it connects to. The placer then spreads the new cells among the start cells, which are held locked, at a density of 0.6 with routability on, and they are legalized with every start cell locked. The framer's new logic falls between its queue and its input registers, around x = 1.67 mm and y = 0.92 mm, and the register ring's beside the configuration registers, around x = 0.92 mm and y = 0.92 mm. The first trial started from the mean places alone, and legalization moved 352 cells more than 12 rows from them, up to 166 um. The framer's corner of the die then overflowed in global routing, and detailed routing left 93 violations there after 11 minutes.

Clock and chains
~~~~~~~~~~~~~~~~

The 112 new flip-flops are in group G3, like the rest of the framer and the register ring. The 56 mask bits sit behind two new clock gates, one for each register, which are opened by a write or during reset like the other configuration gates. Each new gate takes its clock from the group 3 leaf that feeds the nearest configuration gate of the register ring and has fewer than 8 pins. It drives its flip-flops through a sg13g2_buf_4 trunk and leaves of at most 8 pins, as the tree builder did for those gates. The flip-flops are grouped by halving their set along its longer side, and a leaf whose group spans more than 80 um (half perimeter) is a sg13g2_buf_4, which keeps the clock slew under the 150 ps limit; the others are sg13g2_buf_2. The 56 bits of the framer's masked-packet state take new leaves of their own, each hung on the branch of the nearest leaf of the framer gate's tree, where that branch has fewer than 8 pins. No old leaf takes a new flip-flop, because its old flip-flops, among them the stream's port registers, would see their arrival move with the load. A first version that filled old leaves with room put 37 new pins on 27 old clock nets and raised the skew at the port registers from 0.09 to 0.18 ns.

An old clock net that takes a new pin (a gate or a leaf buffer) is rerouted and carries a little more load on a driver that stays as it is. The frozen table lists the new sinks and buffers as exceptions of the clock tree, and the clock checks, the group edges and both modes' timing are measured again on the ECO design. The ECO stage reports each old clock net that gained a pin.

Every new flip-flop is a scan flip-flop, and every new gate has a test enable. These 114 shift enable pins take new buffers, one for each group of at most 8, each on the nearest shift enable net with fewer than 8 pins. Each chain takes 7 of the new flip-flops into its G3 run, each at the link where it adds the least wire, so the chains grow from 595 to 598 flip-flops to 602 to 605, within 1%.

Repair and route
~~~~~~~~~~~~~~~~

Timing is repaired on the global routes with the start cells locked and untouched, so that only buffers on their nets and sizes of new cells change. The margins are those of the release's repair stage, 0.4 ns for setup and 0.05 ns for hold. The nets whose pins changed lose their wires, global routing is redone for them incrementally, and detailed routing routes them. No start cell is moved or resized, so the frozen table keeps ports, pins, pin order, outline, placement and clock tree, with the removed cells, the new sinks, the new gates and the new clock buffers listed as exceptions.

.. list-table:: Cells added by the ECO (estimate)
   :header-rows: 1

   * - Kind
     - Cells
     - Basis
   * - Logic of the changed cones
     - 1,970
     - change list of the patched synthesis
   * - Flip-flops
     - 112
     - 32 and 24 mask bits, 56 masked-packet bits
   * - Clock gates
     - 2
     - one for each mask register
   * - Clock buffers
     - 16
     - a trunk and 4 and 3 leaves behind the new gates, and 7 leaves for the framer's new bits
   * - Shift enable buffers
     - 15
     - one for each 8 of the 114 test enable pins
   * - Repair buffers
     - 400
     - fanout, slew and hold buffers on the new cones' nets; a trial placement added 354, and the margin allows for changes of the patch's cones
   * - Total
     - 2,515
     - the sign-off goal for cells_added

The 1,970 cells of the changed cones are counted in the patched netlist, each cone whole from its sink back to registers, ports, macros and nets that the layout already has. Cones that share logic count it once. They replace the 1,369 cells of the old cones, which the patched netlist partly keeps in other forms, so these counts do not add up to the patched synthesis's total. The dead cones hold about 1,300 cells of the layout with its buffers. No start cell is moved, so the goal for cells_moved is 0.

ECO of release 1.3
------------------

Release 1.3 prepares the block for fixes in metal alone. It adds spare cells, moves the ID register's revision value onto tie cells, and fills the free sites with decoupling cells, as an ECO on the routed database of release 1.2. It changes no function and moves no cell of release 1.2. From release 1.3 on, the base layers are held, so a later fix can only rewire what this release places. The revision stays 0x43525802. Releases 1.1 and 1.2 were built as before, and this ECO built on release 1.2's routed database.

Spare cells
~~~~~~~~~~~

The mix follows what the design's own logic uses and what two typical fixes need. Release 1.2's layout holds, besides buffers and ties, mostly scan flip-flops with reset (9,661 sg13g2_sdfrbpq), inverters (4,719), AND-OR-invert gates (a22oi 4,384, a21oi 2,078), o21ai (3,321), NAND2 and NOR2 (2,844 and 2,820) and XNOR2 and XOR2 (3,565). Synthesis builds its multiplexers from a22oi gates, but a fix is easier to route with a real one, so the island has one sg13g2_mux2_1.

A new register bit with its write decode and read-back needs a flip-flop, a multiplexer that holds or loads it, a NAND2 that decodes the write from an existing address line and write strobe, and an a22oi, a NAND2 and an inverter that merge the bit into the read data. One gate added on a valid, such as a qualified stop, needs a NAND2 or NOR2 and an inverter, or a buffer where the net is long. An island therefore holds the cells below. It holds one whole register bit and one gate on a valid at once, and its second flip-flop serves a second bit with the multiplexer and a22oi of a neighbouring island.

.. list-table:: Spare island
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Use in a fix
   * - sg13g2_sdfrbpq_1
     - 2
     - 127.0
     - register bits, with scan and reset
   * - sg13g2_mux2_1
     - 1
     - 18.1
     - hold or load of a new bit
   * - sg13g2_nand2_1
     - 2
     - 14.5
     - write decode, read-back merge
   * - sg13g2_nor2_1
     - 2
     - 14.5
     - gating of a valid or an enable
   * - sg13g2_inv_1
     - 2
     - 10.9
     - polarity
   * - sg13g2_a22oi_1
     - 1
     - 10.8
     - read-back, multiplexing
   * - sg13g2_a21oi_1
     - 1
     - 9.1
     - AND-OR terms
   * - sg13g2_o21ai_1
     - 1
     - 9.1
     - OR-AND terms
   * - sg13g2_xnor2_1
     - 1
     - 14.5
     - compare, parity, inversion under control
   * - sg13g2_buf_2
     - 1
     - 9.1
     - drive on a long net, a new clock leaf
   * - sg13g2_tielo
     - 5
     - 36.3
     - hold the 36 inputs, at most 8 on each
   * - Total
     - 19
     - 273.9
     -

Every input of a spare is tied low by the island's own tie cells. A gate's output then sits at a fixed level, so it does not switch and draws only leakage. Each tie cell drives at most 8 inputs, the kit's fanout limit, and the fifth has 4 free for a fix that needs a constant. The spares' outputs are left open. The spare flip-flops have CLK, D, SCD and SCE tied low, so they are never clocked and sit in no clock tree and no chain, and RESET_B tied low, which holds Q at 0. They are not part of any group or chain count, and the chain check leaves them out by name. The frozen table lists them as new clock sinks, because the sign-off counts every cell with a clock pin.

The islands sit on a lattice of 22 by 14 squares over the core, each about 118 by 116 um. A square that holds standard cells of release 1.2 gets one island, centred on the cell of the square nearest its centre, and a square with none gets no island. On release 1.2's placement this gives 207 islands. Each island's cells are placed on free sites nearest that centre, largest first, with no start cell moved. In a dense spot such as the ring node the flip-flops, 16.8 um wide, find room only 30 to 70 um away, and a sparse square's island sits far from the cells at its edge (square 12,8 holds 7 cells, and its island leaves two of them 160 um away). The stage therefore measures each cell's reach as its distance to an island's centre plus that island's spread, and places a further island at the farthest cell until every cell of the design, the new cones included, lies within 140 um. On release 1.2's placement this adds 10 islands, 217 in all. The spare reach check holds 150 um for every kind: for each kind of spare, the largest distance from any standard cell of the core to the nearest spare of that kind.

The reach follows from what a metal change can route. A fix that takes a spare adds at most about twice the reach of new wire, 300 um, which is about 55 fF on Metal3 and 0.46 kOhm. That is under a fifth of the 0.3 pF that the X1 cells may drive. At the slow corner a sg13g2_nor2_1 with 65 fF of wire and load rises in about 0.7 ns with a 0.84 ns slew, so a fix at full reach costs about 1 ns with the slower edge at the next cell. A path with less slow-corner slack than that takes the island's buffer or a nearer island. Release 1.1's global routing used 17.9% of the routing resource, 25% on Metal2 and 27% on Metal3, and no region above 100%, so a 300 um route finds tracks on Metal2 to Metal5 across any band. A lattice of about 100 um would bring the reach to about 100 um for 308 islands, and one of about 150 um would leave cells at the south edge 196 to 212 um from their nearest island.

How a fix uses the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change removes the wires of the nets that it changes, reconnects pins on the existing cells, and routes those nets again. It never places, moves or removes a cell. A spare's input is taken off its tie net and put on the functional net, and a spare's output is connected to the loads that it must drive.

A new register bit in the register map takes an island beside the register file, which runs on core_clk in group G3 and lies in band C, at x 660 to 1045 um and y 718 to 1013 um. The ring node beside it runs on ring_clk, so a fix must take its clock and reset from the register file's own domain, never from the nearest leaf. Where the bit joins an existing register, its CLK moves from the tie net to that register's gated leaf, if the leaf has fewer than 8 pins, and the register's clock gate does the write enable. A bit of a new register takes one of the 16 free-running G3 leaves with room, which lie at x 580 to 1000 um and y 665 to 937 um, and a multiplexer that holds or loads it. Where no leaf with room lies within reach, the island's buffer becomes a new leaf on the branch above the nearest one. RESET_B moves from the tie net to a net of the G3 core reset (rst_g3_n) with fewer than 8 pins. The write decode is a NAND2 of the existing address decode and write strobe, active low, which drives the multiplexer's select with Q on input 1 and the write data bit on input 0. The read data bit is a NAND of inverted terms, so the a22oi forms the new term, inverted, from the bit and its read select, and a NAND2 and an inverter form its AND with the inverted term that drove one input of that NAND before, in its place. One island thus holds one whole bit, and a field of two bits takes the multiplexer and a22oi of a second island, or an a21oi in place of the a22oi. The xnor2 with one input tied low serves as a further inverter. For scan, SCE moves to the nearest scan enable net with fewer than 8 pins, and the flip-flop is stitched into its group's run of the nearest chain: the link from flip-flop A to flip-flop B of that group is broken, A's Q drives the spare's SCD, and the spare's Q drives B's SCD. That chain grows by one, within the 5% limit, and the order rule (a chain passes from a group only to the same or an earlier one) still holds. The crossings check, the shift simulation, the chain check and sign-off then run on the changed layout.

A gate added on an existing net, such as a valid qualified by a new stop condition, takes the nearest NOR2 or NAND2. The net's driver keeps the net, the gate's inputs take that net and the stop signal, and the loads that must see the qualified valid move to a new net from the gate's output. Where the polarity is wrong the island's inverter follows the gate.

Revision ties
~~~~~~~~~~~~~

The ID register's value comes from a wrapper, crx_revision_tie, with a sg13g2_tiehi and a sg13g2_tielo for each of its 32 bits. The bit's net is on the cell that gives 0x43525802, and the other cell's output is open. Synthesis keeps the cells as instantiated, and the layout places each pair side by side in one row near the ring node's read data registers, so that a metal change moves a bit by rerouting one short net from one cell to its neighbour. The values read through the ring are those of release 1.2.

The wrapper changes the ring node's read logic, which release 1.2 had folded with the constant value. The change list of release 1.2's ECO is made again for this patch, with the 64 tie cells taken as new cells, so that their values are not folded back into logic. It gives 64 changed sinks, the slot data registers of the ring node, whose cones hold about 360 new cells (359 in the first trial, 352 once the change list read release 1.2's own layout netlist) and replace 217 cells of the synthesized netlist, 262 of the layout with its buffers.

Decoupling
~~~~~~~~~~

Once the spares and ties are placed, every free site takes the kit's decap cells, sg13g2_decap_8 and sg13g2_decap_4, where four or more sites are free, and plain fill in the gaps of one to three sites. The decap cells are placed before the ECO's detailed route, so that the router sees their Metal1 and keeps its wires clear of it. Release 1.1's route stage placed plain fill only, and states that the decap cells break the Metal1 spacing rule M1.b. A trial that places them after routing on the same layout gives the marker lines, and the run record keeps them with the method chosen. If the decap cells cannot be made clean, plain fill stays and the record lists the markers.

The capacitance of each decap cell is taken from a simulation of the kit's cell netlist with its transistor models, and the record gives the total.

Estimate
~~~~~~~~

.. list-table:: Cells added by the ECO of release 1.3 (estimate)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Leakage (nW, typical)
   * - Spare islands, 217 of 19 cells
     - 4,123
     - 59,436
     - 648
   * - Revision ties
     - 64
     - 464
     - 4
   * - Logic of the changed cones
     - 359
     - 3,500
     - 35
   * - Ties and repair buffers of the new cones
     - 100
     - 900
     - 15
   * - Total
     - 4,646
     - 64,300
     - 702

The 217 old cone cells go, so the standard cells grow by about 61,900 um2, and utilization (cells and macros over the core, fill and decap left out) from 51.5% to about 53.0%. The added leakage is under 0.001 mW, against release 1.2's 0.014 mW of leakage. The decap cells are not in this table, because the sign-off counts them with fill. Their leakage is the kit's Liberty figure, 0.79 nW for each sg13g2_decap_8, so about 140,000 of them add about 0.11 mW. The goal for cells_added is 4,646, the goal for cells_moved is 0, and release 1.1's goals for power, clock power and latency stay.

The ECO's sign-off configuration keeps ports, pins, pin order, outline, placement and clock tree against release 1.2's routed database. The base layers change in this release, so they are not kept. Its exceptions are the removed cells of the old cones, listed by the ECO stage. A trial of a metal-only change on a copy of the result, with a frozen table that also keeps the base layers, proves the method before a release relies on it.

ECO of release 1.4
------------------

Release 1.4 adds stop on loss (CONTROL bit 2, revision 0x43525803) as a change in metal alone on the routed database of release 1.3. It rewires spare cells and one revision tie of release 1.3, and it adds, moves, resizes or removes no cell. Releases 1.1 to 1.3 were built as before.

Patched RTL
~~~~~~~~~~~

The patch eco/stop_rtl.patch is applied after the patches of releases 1.2 and 1.3. The register file gains the flip-flop cfg_stop_on_loss, loaded from write data bit 2 by a CONTROL write and cleared by the core reset, and reads it back as CONTROL bit 2. It drives capture_stop, the AND of that bit and STATUS.loss, straight from the two flip-flops. The capture framer ORs capture_stop into the disable that a START meets, so a stopped START takes exactly the path of a START of a disabled channel. The ring node's ID parameter becomes 0x43525803. Both units are in group G3 on core_clk, so the change adds no crossing.

Change list and spare kinds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched synthesis against release 1.3's gives one new register and 266 changed sinks: the framer's keep, drop and discard cones (the queue, occupancy, drop and discard state and the loss marks), the read data register of bit 2, and the two slot data registers of the ring node that take ID bit 0. The framer's cones change only where the disable of each lane's START enters them. In release 1.3's layout the disable of lane 0 enters an o21ai that keeps a START of an enabled channel, as the OR of two halves of the mask multiplexer on its inputs A1 and A2, and the enable of lane 1 enters one input of another o21ai. The change therefore ORs the stop into one input of the first gate and ANDs its complement into the second, and leaves the rest of the cones as they are.

The script eco/metal_changes.py decides the changed sinks of the framer and the register ring with a SAT solver, because random states miss rare conditions: a first count over random states gave 257 and missed the revision bit, which reaches the read data only on a read of ID. It finds each net that the change reads by its function over named registers, not by its name. It then makes the change on release 1.3's layout netlist in memory, and proves the 2,402 sinks of the two units and the new register's D input equal to the patched synthesis. The proof covers next-state functions only. The new flip-flop's clock, reset and scan pins, which the layout stage connects, are covered by the sign-off's equivalence and crossing checks, the chain check and the shift simulation. The mask registers reset to ones, so synthesis keeps them inverted, and the functions are written in the stored polarity.

.. list-table:: Spare cells of the change
   :header-rows: 1

   * - Role
     - Kind
     - Function
   * - stop_on_loss
     - sdfrbpq
     - CONTROL.stop_on_loss
   * - stop_on_loss_load
     - mux2
     - holds the bit, or loads write data bit 2 on a CONTROL write (the existing write decode net)
   * - capture_stop
     - nand2
     - NOT (stop_on_loss AND STATUS.loss), for both lanes
   * - control_index
     - nand2
     - NOT (index = 1), from the existing decodes of index bits 1:0 and 3:2
   * - control_read
     - mux2
     - read data bit 2: the bit when CONTROL is read, the old read data otherwise
   * - lane0_enabled, lane0_stop
     - inv, nand2
     - the lower half of lane 0's disable ORed with the stop, into the keep gate's A1
   * - lane1_stop, lane1_enabled
     - nand2, inv
     - lane 1's enable ANDed with NOT stop, into the keep gate's A2

Nine spares of four kinds do the change, against the 14 of an island. The CONTROL read data bit 2 was constant 0 before, so the multiplexer selects the bit on a CONTROL read and the old term otherwise, with no OR gate.

Islands, reach and slack
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare is the nearest free one of its kind to the mean of the old cells it connects to, among the islands of the lattice and the ten that release 1.3 added for reach (named with a letter after the square). The gates on the path into a moved pin are found back from the pin through new nets of one load, so that the shared stop net and the flip-flop's output, which arrive early, count as side inputs. Where the detours of a path's gates would eat its slack, the stage takes the next nearest spare: it allows 0.12 ns for each new gate on the path and 0.5 ps for each um of detour at the slow corner, and keeps 0.05 ns. The register file's cells take island (6, 7) beside the register file (around x 800, y 900 um) and the read multiplexer island (7, 7), 60 um further east. Lane 0's gates take the added island (13, 7)c, 4 and 27 um from their targets, and lane 1's take island (13, 7), 49 and 66 um away, all within the 150 um reach.

Before the change the moved pins have 0.491 ns (lane 0), 0.587 ns (lane 1) and 3.24 ns (read data) of setup slack at the slow corner on placement estimates. On the global routes the new nets keep at least 0.465 ns of setup slack at the slow corner and 0.127 ns of hold slack at the fast corner. A first trial, whose search missed the added islands, took lane 0's gates 78 and 80 um from their targets, and the sign-off then gave that path 0.145 ns. The longest new net is the stop from the register file to the framer, about 900 um, driven by the nand2 with 1.33 ns of setup slack. Its load, about 0.17 pF extracted, and its slew, about 1.6 ns, stay inside the cell's limits of 0.3 pF and 2.5 ns, so it takes no buffer. The sign-off's electrical check holds every new net to those limits.

Clock, reset, scan and chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new flip-flop takes its clock from the nearest leaf with fewer than 8 pins of the free-running G3 tree that clocks CONTROL.rx_enable, found by tracing each leaf through its buffers to the same net. RESET_B joins the nearest net of rx_enable's own reset tree (rst_g3_n) with fewer than 8 pins, and SCE the nearest net of the shift enable tree with fewer than 8 pins. The flip-flop joins a group 3 run of a chain at the link where it adds the least wire: the link from flip-flop A to flip-flop B is broken, A's Q drives the spare's SCD, and the spare's Q drives B's SCD. That chain grows by one, so the chains stay at 602 to 605, and the order rule holds. The frozen check counts the flip-flop as a new sink of the clock tree, so its name alone is excepted from clock_tree.

Revision
~~~~~~~~

Bit 0 of the ID moves from its tie-low cell to the tie-high cell beside it. The bit's net leaves u_low's output for u_high's, and u_low's output is left open, as the trial of release 1.3 did.

Estimate
~~~~~~~~

The rerouted nets are the nine new nets, the three whose loads move to them, the five old nets that gain a spare input (the write decode, the two index decodes, access_data[2] and STATUS.loss), the revision bit, the clock leaf, reset and shift enable nets, the old net of the chain link, and the tie nets whose spare inputs leave them, up to 13 in three islands and 5 more for a fourth. That is at most 40, and the goal for nets_rerouted is 40. The goals for cells added, removed, resized and moved are 0, and release 1.1's goals for power, clock power and latency stay.

Timing budget
-------------

At the slow corner the core period of 7.142 ns, less 0.214 ns of setup uncertainty and 5% OCV on cells and nets, leaves about 6.5 ns per stage. SRAM read data arrives 5.25 to 5.4 ns after the clock, which leaves about 1.2 ns for the wire, the setup time and any skew, so the read registers sit at the pins. A 6 by 12 bit FIR product takes one stage and its adder tree two or three. Each FFT twiddle multiplier takes two stages. A buffered wire across a band or a row gap takes one stage with no logic. Placement must reach a slow-corner WNS no worse than 5% of the period (-0.36 ns) with scan flip-flops, clock gates, OCV and uncertainty in. Shift timing has 20 ns, and its hold across group boundaries follows from the ordering rule.

Test
----

The 16 chains run from scan_in[k] through G3, G2, G1 and G0 to scan_out[k], each holding an equal share of every group, with lengths within 5%, ordered by placement inside each group. scan_out is gated with scan_mode and is constant in func. March C- runs on every macro through its BIST ports at core_clk, with start, done and per-macro fail flags in the ring's register map.

Unit specifications
-------------------

.. include:: units/input_fifo.rst
.. include:: units/fir.rst
.. include:: units/fft.rst
.. include:: units/dispatch.rst
.. include:: units/synthesis.rst
.. include:: units/gfsk_lane.rst
.. include:: units/oqpsk_lane.rst
.. include:: units/control.rst
