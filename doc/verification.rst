Verification
============

The top-level testbench (tb/gatehouse_crx_tb.sv, module gatehouse_crx_tb) checks Gatehouse-CRX at its ports only. It was written from the Gatehouse-CRX interface specification and the Gatehouse-CRX specification, without reference to the units' RTL. Its stimulus and every expected capture entry come from the reference model in model/, which chains the units' bit-exact models in the order of the data path. The bench runs in Verilator (--binary --timing) and in the team's simulator.

Testbench
---------

The bench drives core_clk at the period given by +period_ns (7.142 ns), adc_clk at 7.8125 ns and ring_clk at 40 ns, each with its own phase, and holds the scan inputs at 0 except in the shift_mode run. The three resets are asserted at time zero and released one after another. Every run then follows the same start-up:

1. Read ID and check the reset values of STATUS and SAMPLE_COUNT.
2. Run BIST, which leaves every memory at zero, so that the design and the model start from the same state whatever the macros held at power-up.
3. Load the 64 coefficient words over the ring, 257 frames back to back, and check every status.
4. Write BLE_ACCESS_ADDRESS, BLE_CONFIG and OQPSK_CONFIG, set rx_enable and clear STATUS.gap.

The ADC stimulus is played in segments. Before each segment the bench stops adc_clk, waits for the FIFO to drain and reads SAMPLE_COUNT. It then restarts adc_clk with enough zero samples that the segment's first sample is taken in the slot that the model planned for it. Between segments the ADC sends zeros. A packet therefore reaches the FIR at a known branch, and its timestamps and payload can be compared bit for bit.

The ring host sends frames on ring_in and collects them from ring_out. Every frame must come back exactly 16 ring_clk cycles after it was sent (counted between the edges that sample ring_in and ring_out), with the done bit set, the command, hop count and address unchanged and, for a write, the data unchanged. A returned frame of fewer than eight bytes fails the run, except across a ring reset.

The capture monitor takes words on core_clk edges with cap_valid and cap_ready both high. It checks that a word that is not taken holds its value, that the two words of an entry come in order with cap_last low and then high, and that cap_valid is low during a core reset. cap_ready follows a pseudo-random pattern that is high three cycles in four, or is held low where a run says so. Each entry is compared with the next expected entry of its channel, with the gap and loss marks masked. The order across channels is free. The marks are checked separately: the first entry received from a segment that follows a FIFO reset must carry the gap mark, the first entry of a segment that follows a drop must carry the loss mark, and every other entry carries neither.

In a segment whose plan flags have bit 8 set, the monitor also joins each packet's payload from its DATA and END entries and compares it, at the END, with the bits sent on that channel in that segment. Every packet sent there must be captured once with all its bits. These segments therefore do not rest on the reference model alone, where the model and the design could share a fault of the lane arithmetic.

A run passes when it ends with every expected entry received, no entry left unexpected and no error, and prints BENCH PASS as its last line. It prints BENCH FAIL otherwise, and a watchdog ends it with BENCH FAIL after 4 ms of simulated time.

Memory model
------------

The eleven two-port macros run on the bench's own model of RM_IHPSG13_2P_256x32_c2_bm_bist (tb/sram_2p256x32_model.sv), which the sign-off configuration names as the macro's model. The coefficient macros keep the kit's functional model. The model behaves as the kit's functional model, with both ports, their BIST inputs and the bit masks, and it can give one macro a stuck cell. The bench plants that fault through the variables of package sram_fault in the model's file.

.. list-table::
   :header-rows: 1

   * - Variable
     - Content
   * - wrapper
     - instance name of the SRAM wrapper whose macro is faulty (u_cap1), empty for none
   * - address
     - word of the stuck cell
   * - data_bit
     - bit of the stuck cell
   * - value
     - level at which the cell is stuck

A read of that word returns the stuck level in that bit, on either port and also when the word is written in the same cycle. Writes store their data unchanged, so the macro is sound again as soon as wrapper is cleared. The model compares wrapper with the end of the name of the scope above it. In the RTL that scope is u_cap1, and in the flattened netlists of the gate-level check it is u_u_cap1, so one setting serves the RTL and both netlists. The bench reaches no signal inside the design to do this.

tests/unit/sram/run.sh checks the model against the kit's. It builds the kit's wrapper, renamed in a copy under build/sram_model, beside two instances of the model, in Verilator with FUNCTIONAL defined, and drives all three with the same random traffic on every input. Each clock pin pulses or not at random, each port switches between its functional and BIST inputs at random, and seven addresses in ten fall in words 0 to 7 so that reads meet recent writes. After every word has been written once, both outputs of both models must equal the kit's in each of 40,000 cycles. Two writes to one word at one edge are left out, because the order in which they land is not defined. In 8,000 more cycles one instance gets a stuck cell (word 5, bit 17, at one). Its outputs may then differ from the kit's only in that bit, which must read 1, and must differ at least once, while the other instance must still agree with the kit in every cycle.

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles compared
     - Reads on port A, port B
     - Reads through BIST inputs
     - Cycles that show the stuck cell
     - Result
   * - 1
     - 48,000
     - 13,734, 13,854
     - 13,475
     - 673
     - pass
   * - 2
     - 48,000
     - 13,637, 13,665
     - 13,413
     - 667
     - pass
   * - 3
     - 48,000
     - 13,581, 13,705
     - 13,248
     - 715
     - pass
   * - 4
     - 48,000
     - 13,642, 13,733
     - 13,419
     - 764
     - pass

The unit bench was seen to fail on two altered copies of the model: with port B clocked from B_CLK alone, and with a read that is written in the same cycle returning the old word.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review finding
   * - +test=workload
     - All 16 802.15.4 channels receive a packet at once, then all 40 BLE channels, 270 entries in all. SAMPLE_COUNT is read at the start and end of a window of about 125,000 core cycles and the bench prints FIGURE samples_per_140_cycles, which must reach the specification's 127.9.
     - R5, C2
   * - +test=ble +then=gfsk_quiet
     - Ten BLE packets on eight channels, including RF channels 0 and 39 and bin 0, two packets in turn on channel 19 and one packet with an access-address error. Payload, timestamps and error counts are compared. The gfsk_quiet case follows (section Quiet channels).
     - R5
   * - +test=oqpsk +then=oqpsk_drift
     - Six 802.15.4 packets, including channels 11 and 26, at staggered starts. Each START timestamp rests on the 802.15.4 path's own latency. Two BLE packets on RF channels 17 and 25 are placed so that four of their entries reach the framer in the same core cycle as an entry of 802.15.4 channel 18 or 25, and both entries of each pair must be kept. The oqpsk_drift case follows (section Slow transmitters).
     - R5, C2
   * - +test=core_reset
     - Entries held behind cap_ready are lost with a core reset in mid-traffic. The reset falls in a burst of five frames sent back to back, in cycle 2 of the first, so that its crossing starts with the core in reset. The read, a write, a coefficient commit and a STATUS read complete with status 0x03, and ID reads normally. A read whose header is in the first ring cycle after the reset ends completes with 0x01 or 0x03. cap_valid stays low after the reset, every register is back at its reset value, the coefficients survive, and the first entry after rx_enable is set again carries the gap mark. After the last entry the run places 45 more core resets against single crossings (section Crossings and the full receiver).
     - R4
   * - +test=adc_reset
     - An ADC reset falls while the stream drains and samples flow. STATUS.fifo_in_reset is set and SAMPLE_COUNT holds. After the reset ends, one adc_clk cycle leaves the FIFO in reset and no sample is taken. The held entries all arrive, STATUS.gap is set and the next packet's first entry carries the gap mark.
     - R4, S1
   * - +test=ring_reset
     - Seven ring resets fall during packet reception, each while a write crosses into the core domain, 8 ns apart from 15 ns before the edge that starts the crossing (cycle 8) to 33 ns after it. ring_out stays at zero during each reset. Each cut write is done whole or not at all, a frame sent in the first ring cycle after each reset is ignored, and the configuration and CONTROL keep their values. The packets' entries are unaffected.
     - R4
   * - +test=backpressure +then=room
     - Forty BLE packets of 256 captured bits with cap_ready held low. STATUS.loss is set, exactly 258 entries are held, every packet arrives as an unbroken prefix of itself, and the first entry stored after the drop carries the loss mark. The room case follows in the same run and frees places in a full receiver for 2 to 6 cycles of cap_ready (section Crossings and the full receiver).
     - S2
   * - +test=config
     - Reset values, status 0x02 for unmapped addresses and read-only registers, frames for later nodes and finished frames passed on, unlisted bits, read-back of every writable register, the wrap of COEF_INDEX and 40 writes and 12 reads for this node cut short, each followed by whole frames (section Crossings and the full receiver). Packets are then received with another access address, no access-address errors allowed, 40 BLE and 20 802.15.4 captured bits, and a packet with the default address must not be captured.
     - none
   * - +test=bist +then=bist_traffic
     - BIST started while entries are held: a coefficient commit is refused with 0x04, the run waits while cap_ready is low, and after the drain bist_busy is still set 2,275 cycles later and bist_done 2,775 cycles later with no failure. rx_enable is cleared and no sample is taken until the coefficients are reloaded and rx_enable is set, after which the gap is marked and packets are received again. Once the last packet has drained, BIST runs a third time with a cell of cap1 stuck at one (address 200, bit 21). STATUS must then show bist_done and bist_fail, and BIST_FAIL must read 0x00001000, which names cap1 alone. The bist_traffic case follows (section BIST amid traffic).
     - R6, S3
   * - +test=shift_mode
     - Four 802.15.4 and two BLE packets. In the middle of the second SFD symbol of channel 46 the bench raises scan_mode with scan_en low and every test clock low, stops adc_clk after the ADC port has taken its sample, and lets core_clk run for 400 cycles. No group may advance in that time, so every entry, the error counts of the START entries included, must match the model as if there had been no pause. With the receiver idle, core_rst_n is then pulsed low in shift. After two edges of each test clock and the fall of scan_mode every register keeps its value, and SAMPLE_COUNT has moved by the two samples that the ADC port took on scan_clk0. After one edge every group is still in reset when scan_mode falls: cap_valid stays low, every register returns to its reset value, and the next segment carries the gap mark.
     - none
   * - +test=chip_errors
     - Three 802.15.4 packets with chip errors, at OQPSK_CONFIG's default limit of 6 errors. Channel 43 has 6 errors in every preamble symbol and must be captured, channel 52 has 7 and must not be. In the first PSDU octet of channel 48 symbol 0 arrives 8 errors from symbol 0 and 8 from symbol 12, and symbol 4 arrives 8 errors from symbol 4 and 9 from symbol 1. The tie goes to the lower symbol and the other decision to the nearer one, so the packet must be captured as sent.
     - none

Reference model and cases
-------------------------

model/stimulus.py makes the packets and the ADC samples. BLE packets are GFSK at 1 Mb/s (BT 0.5, 250 kHz deviation) with preamble, access address and random payload. 802.15.4 packets are O-QPSK at 2 Mchip/s with half-sine chips, eight preamble symbols, the SFD, the PHR and a random PSDU. Each packet is mixed to its channel's offset from 2440 MHz, and the sum is given noise of 0.4 LSB, rounded and clipped to the 6-bit ADC at 128 MS/s. The coefficients are a 384-tap windowed sinc (64 branches of 6 taps, Kaiser window, beta 5.65) with its first zero at 2 MHz, scaled to a peak of 2047 and laid out as h[b][t] = p[64(5 - t) + b].

A packet can be given a carrier offset. An 802.15.4 packet can also come from a chip clock that is off by a number of ppm, and its half-sine chips are then laid out on that clock's time axis.

An 802.15.4 packet can be given chip errors by inverting some of its transmitted chips. An inverted chip k gives discriminator errors at chips k and k + 1, and an inverted last chip gives one error in its own symbol and one at chip 0 of the next. The chip_errors case is checked against the model when it is written: it is run again with limits of 5 and 7 errors, and make_cases.py stops unless channel 43 is captured at 6 and not at 5, channel 52 at 7 and not at 6, and channel 48 with its sent payload.

model/crx_model.py runs the FIR, FFT, dispatch, synthesis and lane models one frame at a time from slot 0 and collects the lanes' entries. model/make_cases.py places each run's segments, runs the model over the whole slot timeline (the zeros between segments included) and writes the files below into tests/cases/bench. It is run from the repository root:

::

   python3 model/make_cases.py

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - coefficients.memh
     - 64 coefficient words of 96 bits
   * - NAME_adc.memh
     - the run's ADC samples, one 12-bit {I, Q} word a line
   * - NAME_plan.memh
     - segment count, access address, BLE_CONFIG, OQPSK_CONFIG and the sample of the first segment at which the shift_mode run enters shift (0 in the other runs), then for each segment its first slot, offset, length and marks
   * - NAME_expect.memh
     - entry count, then each entry with its segment number in bits 71 to 64
   * - NAME_truth.memh
     - only for a case with segments checked against the sent bits: the packet count, then for each packet its segment, channel and bit count (bits 31 to 24, 23 to 16 and 15 to 0), its first sample in the segment, and its bits, 32 to a word with the first bit in bit 0

The model checks that no entry arises outside a segment. In the workload the 802.15.4 packets come before the BLE packets, because every 802.15.4 channel overlaps two BLE channels. The model then captures the payload of all 56 packets, and make_cases.py prints such a count for every segment.

make_cases.py also notes the slot in which the sample behind each entry reaches its lane (92 + p slots after the frame start for a BLE bin at FFT position p, and the synthesis filter's latency for an 802.15.4 sample). The O-QPSK lane takes one cycle more than the GFSK lane, so an 802.15.4 entry whose sample came one slot before a BLE entry's sample meets it at the framer in the same core cycle, unless a cycle without a slot falls between the two. The count of such pairs is printed for every segment. Only the oqpsk run has them (four), which leaves a margin for the slots the ADC rate skips.

Quiet channels
--------------

The gfsk_quiet case runs after the ble case, in the same run, because the sign-off command allows twelve runs. BLE_CONFIG captures 32 bits. Each packet has the default access address and an amplitude of 20 LSB, and only one is on the air at a time so that the ADC does not clip. Every channel carries nothing but the ADC noise until its packet starts. Both segments are checked against the sent bits.

.. list-table::
   :header-rows: 1

   * - Segment
     - Noise
     - Channel and carrier offset of each packet, in the order sent
   * - 0
     - 0.3 LSB rms, 50 us before the first packet
     - 3 at 0, 8 at +100 kHz, 13 at +150 kHz, 18 at -150 kHz
   * - 1
     - 1 LSB rms, 150 us before the first packet
     - 23 at +100 kHz, 28 at +120 kHz, 33 at +150 kHz

An idle channel's bins are a few LSB, where the lane's offset estimate of release 1.4 settles near -200 kHz, and with that estimate the packets of channels 3, 13, 23 and 28 are not captured at all. The run then fails with four lines such as "channel 3 packet sent at sample 6400 of segment 0 never captured". Each of the twenty seeds from 14 to 33 loses at least one packet with that estimate, and the case uses seed 31, which loses one at each offset from 0 to +150 kHz. The case adds about 1.06 ms of simulated time and about 2 s of wall time to the run.

Slow transmitters
-----------------

The oqpsk_drift case runs after the oqpsk case, in the same run. All 16 802.15.4 channels carry a frame at once from a transmitter whose chip clock runs 40 ppm slow, with its carrier 96 kHz low. Each frame has 2.5 LSB, a PHR and a 24-octet PSDU, the ADC adds 1 LSB of noise, and OQPSK_CONFIG allows 6 chip errors and captures all 200 bits, which are checked against the sent bits. The frames start 66 samples apart from sample 14, which puts a lane sample next to a chip edge on channels 43 and 53.

The lane of release 1.4 locks on such a sample and keeps it. It captures channel 53 with bit 6 wrong and misses channel 43, and the run fails with "channel 53 packet sent at sample 872 of segment 0 captured with bit 6 wrong" and "channel 43 packet sent at sample 212 of segment 0 never captured". With the same carrier and an exact chip clock that lane still misses channel 43 but captures channel 53 correctly. With the lane that tracks its timing every frame is captured with its bits, and its reference model moves the locked sample 7 times in the case.

A frame of the longest length (a 127-octet PSDU, 1,024 captured bits) lasts 4.3 ms. The case would then take about 4.4 ms of simulated time, and, at the 450 to 570 us of simulated time per second measured for these runs, 8 to 10 s of wall time against the 40 s that all runs share. The case therefore keeps a bad start phase and shortens the frames. The phase was chosen from a scan of 32 start offsets with 40-octet frames, and at that phase 16 and 24 octets were tried with seeds 1 and 2. 24 octets with seed 2 is the shortest at which the old lane also captures a frame with wrong bits, while at 16 octets it only loses frames. The case adds about 1.16 ms of simulated time and about 2 s of wall time.

BIST amid traffic
-----------------

The bist_traffic case runs after the bist case, in the same run, and goes through the steps of the stop case. BLE_CONFIG captures 32 bits.

Segments 0 to 2 carry 40 BLE packets of 1.5 LSB. The bench stops adc_clk so that the FIFO has taken exactly the 5,143 samples of segment 0, which ends inside a frame, and checks SAMPLE_COUNT. It then writes CONTROL = 0x2 to start BIST, waits for bist_done, reloads the 64 coefficient words, sets rx_enable and plays zeros until the FIFO runs. Segment 1 continues the same air after the samples missed meanwhile and stops the same way after 12,841 samples, and there rx_enable is cleared by a write of 0 before BIST is started. Segment 2 continues to the end. Twenty packets start so that their access addresses are decided in the first frames after the first run, and the other twenty likewise after the second. The reference model runs BIST between the last two samples taken. It clears the FIR history before the last sample, which then meets the reloaded coefficients, and clears each lane's contexts before its first input from a later slot. Every entry after each run must match the model.

Segments 3 to 5 are trials after a core reset, as in the stop case, with the same stimulus: a START of channel 9 and, a few cycles later, one of channel 33, while five other BLE packets are being captured. Trial 3 measures the judging cycle of the first. Trial 4 executes a CONTROL write of 0x3 in the cycle before the START of channel 9, which must then be stored, while the START of channel 33 is dropped. Trial 5 executes it 8 cycles before that START. A BLE bin reaches its lane in the cycle after its slot and its entry is judged six or seven cycles later (dispatch and GFSK lane documents), so the bin of channel 9 reaches the lane after the write, from the last slot that the FIFO can still give. Its START must be dropped, so neither START appears. In both trials STATUS.loss must read 1 and CONTROL 0 at the end. The model's capture judge takes a BIST start as setting bist_busy from the second cycle after the write.

With the BIST start of release 1.4 the run fails after the first BIST with "channel 1 entry 0180000100003d40 not expected", a START with one access-address error that the arithmetic does not give, and with entries missing, and then ends at its watchdog. A copy of the case with the trials alone fails trial 5 with "loss: register 0008 reads 00000029, expected 00000002 under mask 00000002": the START of channel 9 is lost without a drop. Trial 4 passes on that design as well. In such copies a lead of 9 cycles gave the same results as 8 on both designs, and leads of 5 to 7 cycles passed on both. The case adds about 1.05 ms of simulated time and about 2 s of wall time to the run.

Points the specification leaves open
------------------------------------

The bench settles these as follows.

.. list-table::
   :header-rows: 1

   * - Point
     - How the bench takes it
   * - How many samples the ADC port holds when adc_clk stops
     - One. The sample of the last edge before a stop is taken at the next edge, so the bench adds one to SAMPLE_COUNT when it places a segment. With none held, every packet would be one sample late and the runs fail.
   * - What a sample in the first adc_clk cycle after an ADC reset becomes
     - Not taken, because the FIFO is still in reset after one cycle (STATUS.fifo_in_reset reads 1).
   * - The lane contexts after a core reset
     - Zero, as the lane specifications state. The model clears them at a core reset and at BIST.
   * - What a core reset pulsed in shift leaves when scan_mode falls
     - The group resets are held inactive while scan_mode is high, and each group's synchronizer counts the edges of its own clock, which is its test clock in shift. A group with fewer than two test clock edges after the rise of core_rst_n is therefore in reset once scan_mode falls, and leaves it two core_clk edges later.

Results
-------

The figures below are from the bench check of the run mut_after named in section Mutants and coverage, which builds the bench in Verilator 5.046 and runs each run on one thread. Every run also passed in the simulator, with the kit's cell and SRAM models and -nospecify, and in the sign-off command's gate-level check (``--only gatesim -j 3 --out build/mut_gatesim``) on the synthesized netlist and the final netlist of the present layout, from three random starts and from all ones (22 of 22 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated time
     - Wall time (s)
   * - workload
     - pass, 127.993 samples per 140 cycles
     - 1.0 ms
     - 1.25
   * - ble
     - pass
     - 0.55 ms
     - 0.69
   * - oqpsk
     - pass
     - 0.94 ms
     - 1.04
   * - core_reset
     - pass
     - 0.69 ms
     - 0.85
   * - adc_reset
     - pass
     - 0.68 ms
     - 0.70
   * - ring_reset
     - pass
     - 0.68 ms
     - 0.67
   * - backpressure
     - pass
     - 1.0 ms
     - 1.02
   * - config
     - pass
     - 0.50 ms
     - 0.62
   * - bist
     - pass
     - 1.0 ms
     - 1.74
   * - shift_mode
     - pass
     - 1.0 ms
     - 1.31
   * - chip_errors
     - pass
     - 0.53 ms
     - 0.47

The eleven runs take 10.4 s together on a shared machine, against the 40 s that the sign-off command allows. With the stuck cell of cap1 added to the bist run, ``signoff run signoff/gatehouse_crx.toml --only design,bench -j 4 --out build/tbfault/bench`` passed every run, in 9.2 s of simulation together and 1.30 s for the bist run. ``--only gatesim -j 4 --out build/tbfault/gatesim`` then passed 22 of 22 items on the synthesized and final netlists, and every run passed in the simulator on the RTL with the bench's two-port model. With the fault placed in cap0 instead, as a change that was not kept, the bist run failed in Verilator and in the simulator on BIST_FAIL reading 0x00000800. In the core_reset run the read whose header is in the first ring cycle after the reset ends has its crossing start within 4 ring cycles of the rise of core_rst_n, where the interface specification, section Resets, allows either outcome, so the run accepts status 0x01 or 0x03 for it.

The checks were seen to fail on bad inputs: a payload bit flipped in one expected entry of the ble run, an expected entry removed from the oqpsk run, and, against a stand-in for the design, a dropped capture entry and a corrupted payload bit. Before the ADC port's held sample was accounted for, every segment reached the FIR one slot late, and the workload, oqpsk, adc_reset and config runs failed on timestamps and error counts. The shift_mode and chip_errors runs fail on the mutants listed in section Mutants and coverage. The first version of the pause in shift_mode stopped adc_clk before entering shift, and the clock's last edge then replaced a sample that the port had not yet taken, so the run failed on one payload bit of BLE channel 0 with no mutant on. The check in make_cases.py stopped as required when channel 43 was given two inverted chips a symbol instead of three.

Revision 0x43525802
-------------------

Revision 0x43525802 was verified by the same testbench with the patch eco/mask_bench.patch, which adds the mask run and mask checks to the config, core_reset and ring_reset runs, extends the reference model with the mask, and regenerates the cases (below). The Makefile of release 1.2 applied the patch, with the RTL patch and the checks' patch, to a copy of the sources under build/gatehouse_crx_mask/src, and the ECO's sign-off configuration ran the bench there. From release 1.5 on the sources hold the patches of releases 1.2 to 1.4, and this section and the next two describe the bench of the sources. In run record-1.2 its twelve runs passed on the patched RTL, on the patched synthesis and on the ECO's final netlist (gatesim 24 of 24 items), with 100% of lines and branches covered and mutants at 29 of 30 and 18 of 20; the survivors are 25, 97 and 101 (runs, ECO of revision 0x43525802). The mask run found the ring node's fault that the revision corrects.

Revision 0x43525802 is checked by the top-level testbench with one more run, +test=mask, and with additions to four of the existing runs. Every run reads ID as 0x43525802. With the mask at its reset value the workload run plays the stimulus and expects the stream of release 1.1, so it still shows that an all-ones mask changes nothing, and it measures the throughput as before.

The reference model (model/crx_model.py) holds the mask as the framer does. Each START is judged by the mask that stands when it reaches the framer, and a packet whose START finds its channel disabled is discarded up to its END. A discarded packet takes no buffer space and sets no loss mark. model/make_cases.py writes the mask that a run sets at start-up into plan words 5 and 6 (CHANNEL_MASK0, CHANNEL_MASK1), and the mask writes of the mask run as events from plan word 64 on. Each event gives its segment, its kind, a channel, an argument and the 56-bit mask. A write placed by sample must lie at least 16 frames (1024 slots) from every START of a channel whose bit it changes, and make_cases.py stops otherwise, so the model and the design agree however the ring crossing falls. The testbench reads the case files from the folder given by +cases=DIR/ (tests/cases/bench/ by default).

Mask run
~~~~~~~~

BLE_CONFIG allows 3 access-address errors and captures 64 bits (three entries a packet), and OQPSK_CONFIG captures 32 bits (two entries). The run has seven segments.

.. list-table::
   :header-rows: 1

   * - Segment
     - Stimulus and mask
     - Passes when
   * - 0, masked workload
     - A BLE packet on channel 0, all 16 802.15.4 channels, then all 40 BLE channels. BLE channels 0, 7, 13, 20, 26, 33 and 39 and 802.15.4 channels 41, 46, 50 and 55 are masked at start-up, so both registers and both lanes are used. The first START, on channel 0, is masked. cap_ready follows its usual pattern.
     - Every entry matches the model and no entry of a masked channel arrives, while channels 12 and 14 beside channel 13 pass. The gap mark goes on the first entry stored, since the masked START is discarded.
   * - 1, mid-packet change
     - Packets on channels 5 and 34 with channel 34 masked. 75 us after their start, with both packets half received, the mask is rewritten to mask channel 5 and enable channel 34. A second pair follows, with 802.15.4 packets on the masked channel 47 and the enabled channel 48 across it. Each discarded packet's START is the last entry of its lane before entries of the other lane arrive, so a framer that loses a lane's discard state while only the other lane is valid keeps part of the packet.
     - The first packet of channel 5 arrives whole and the first of channel 34 not at all. Of the second pair only channel 34 arrives.
   * - 2, masked packets at a full buffer
     - cap_ready is held low and 86 packets on the 36 enabled channels fill the buffer with exactly 258 entries. Packets on the masked channels 3, 17, 29 and 38 follow. Their START and later entries meet the full buffer.
     - STATUS.loss reads 0 before cap_ready is released, exactly 258 entries come out after the release, and a packet on channel 1 after that carries no loss mark.
   * - 3 to 6, a mask write meeting a START
     - Four trials with the same stimulus, which they share in mask_adc.memh, a packet on channel 12 and one on channel 13 10 us later. Trial 3 measures the cycle in which the START of channel 12 is judged. Trials 4, 5 and 6 write CHANNEL_MASK0 with channel 12 disabled so that the write is executed one cycle before, in, and one cycle after that cycle.
     - Channel 12 is discarded in trial 4 and kept whole in trials 5 and 6, as the rule for a write executed in the judging cycle states. Channel 13 is kept in all four.

STATUS.loss is also read before each trial and at the end of the run, and must be 0.

Each trial starts with a core reset, and the testbench lines the ring clock up with the core clock by stretching one low phase of ring_clk, so that its rising edges fall 2 ns after a core_clk edge (the trial's reference edge). The clocks, the frames and the ADC samples then repeat exactly from trial to trial, and a START is judged at the same edge, counted from the reference edge, in every trial. The trial uses the interface specification's timing in two places:

* A START that reaches an idle stream raises cap_valid at the fifth core edge after the edge that ends its judging cycle. The testbench samples cap_valid at each edge and so first sees it high one edge later, six edges after the judging edge. Trial 3 takes the judging edge from the first START of channel 12 with the mask at all ones.
* A mask write is executed at the seventh core edge after ring edge 8 of its frame, a count that is exact in a simulation without delays when no core edge coincides with ring edge 8. The testbench stretches ring_clk again so that ring edge 8 falls halfway between the seventh and sixth core edges before the wanted edge.

A trial fails when it cannot construct the meeting. At ring edge 8 the testbench checks the edge's time and the core edge on which the write is then executed. It checks that the START of channel 13, and the START of channel 12 wherever it is kept, are first seen at the edge that trial 3 measured. It checks trial by trial whether channel 12 was kept, against the model, because the four trials give alike entries that the monitor could otherwise match across trials.

Resets and read-back
~~~~~~~~~~~~~~~~~~~~

Each trial's core reset also carries a write to CHANNEL_MASK1 (channel 55 disabled) whose crossing starts at ring edge 8, 2 ns after core_rst_n rises, in the first core cycle after the reset. Either outcome is allowed there, and the testbench reads CHANNEL_MASK1 back to match it: the new value after status 0x01, the reset value after status 0x03. CHANNEL_MASK0 must read all ones after each core reset, where segment 2 and trial 4 left it with channels disabled.

.. list-table::
   :header-rows: 1

   * - Run
     - Added check
   * - config
     - CHANNEL_MASK0 and CHANNEL_MASK1 read 0xFFFFFFFF and 0x00FFFFFF after reset and read back two patterns and their inverses. Bits 31 to 24 of CHANNEL_MASK1 read 0 after a write of all ones. ID reads 0x43525802, and 0x3C is the first unmapped address (status 0x02 on read and write). The read of 0x34 now expects a mapped register.
   * - core_reset
     - Channels 4 and 37 are masked at start-up. After the core reset both mask registers read their reset values without being written, and the packets of channels 4 and 37 in the next segment are received.
   * - ring_reset
     - A mask with eight channels disabled (none with traffic in the run) is set at start-up and reads back unchanged after the seven ring resets.
   * - every run
     - ID reads 0x43525802 at start-up.

Results on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve runs first ran on the patched RTL without a correction of the ring node. Eleven passed, and the mask run failed with four errors, one in each trial: the write whose crossing starts in the first core cycle after the reset completed with status 0x03, yet CHANNEL_MASK1 then read the written value 0x007FFFFF. The interface specification allows either outcome there, but status 0x03 must leave no effect. The same happened when core_rst_n rose 30 ns after the crossing had started, where the access must complete with 0x03 and no effect. The ring node marked a refused access done with status 0x03 but left its slot ready, so the access was launched once the core was seen out of reset, and its acknowledge came too late to change the status. The fault lies in the ring node of release 1.1 and does not depend on the mask; release 1.1's bench starts only a read that close to the end of a core reset, and a refused read that is carried out later changes nothing that the bench can see.

Revision 0x43525802 corrects it: the ring node also clears the slot when it refuses the access, and the ECO's RTL patch carries that line. With it, the access completes with status 0x03 and no effect, and the twelve runs pass in 11.4 s together, on the patched RTL and in the ECO's own configuration (signoff/gatehouse_crx_mask.toml, ``--only design,bench``) on the patched copy that make builds. The figures below were taken with the correction, before the last rebase of the bench; the sign-off record of the ECO gives those of its own run.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Result
   * - Lines, all runs
     - 90%
     - 100% (1324 of 1324)
   * - Branches, all runs
     - 90%
     - 100% (495 of 495)
   * - Mutants drawn over all modules
     - 26 of 30
     - 29 of 30, one more proved equivalent (25)
   * - Mutants drawn in control logic
     - 14 of 20
     - 18 of 20 (survivors 97 and 101)

Mutant 101 sets the valid of the O-QPSK lane's entry to 1 where the framer updates the discard state of channel 32. The O-QPSK lane only emits channels 40 to 55, so no input reaches it. A framer that loses either lane's discard state on every channel fails the mask run in segments 0 and 1.

Each new check was seen to fail on a fault made in a copy of the RTL or of the expected entries:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - a discarded entry counted as a drop (STATUS.loss and the loss mark set)
     - mask run fails on loss marks in segment 0
   * - every entry judged by the mask, not only the START
     - mask run fails on the packets changed in segment 1, and ends at the watchdog
   * - the framer reads the mask one cycle late
     - mask run fails in trial 4, where channel 12 is kept
   * - CHANNEL_MASK0 without its reset
     - config run fails on the reset value, mask run on CHANNEL_MASK0 after each core reset
   * - bits 31 to 24 of CHANNEL_MASK1 read 0xA5
     - config run fails on the width and both read-backs
   * - the model's outcome of trial 5 inverted (the write taken as executed before the judging)
     - mask run fails in trial 5 on the kept packet and the gap mark

Release 1.3
-----------

Release 1.3 changes no function, so its patch, eco/spare_rtl.patch, changes no bench, model or case. Its Makefile applied it after release 1.2's three patches to a copy under build/gatehouse_crx_spare/src. It moves the ID value onto the tie cells of crx_revision_tie, and every run that reads ID still expects 0x43525802, so the bench sees a wrong tie at once. In trial spare-3 (runs, ECO of release 1.3) the twelve runs passed on the patched RTL and, from four start states each, on the patched synthesis and the ECO's final netlist (gatesim 24 of 24 items). Coverage was 100% of lines (1,325) and branches (497), and mutants 29 of 30 over all modules and 18 of 20 in control logic. The survivors are 25, 97 and 101, as in release 1.2, and no mutant was drawn in the tie wrapper. The run of trial spare-1, whose change list had reused a wrong net of release 1.2, failed gatesim in every run, on the value read from ID.

The spare flip-flops are in no clock tree, group or chain. The chain, layout, group edge and shift IR checks leave them out by name (spare_x*) and report how many they left out, and the chain and layout checks fail if a spare is found on a chain. The spare reach check (scripts/spare_reach.py) holds every kind of spare within the plan's 150 um of every standard cell, and fails on a copy of the layout without its western islands (runs, ECO of release 1.3).

Release 1.4
-----------

Revision 0x43525803 is verified by the same testbench with the patch eco/stop_bench.patch, written from the interface specification's section Stop on loss by an author who wrote none of the RTL. Its Makefile applied it after release 1.3's patches, the RTL patch eco/stop_rtl.patch and eco/stop_checks.patch (the unit and netlist checks' ID) to a copy under build/gatehouse_crx_metal/src. Every run read ID as 0x43525803 in release 1.4, and reads 0x43525804 from release 1.5 on, and the config run's width check now expects CONTROL bit 2 to read back, then clears it.

The reference model's capture judge gains stop_on_loss and STATUS.loss, with the loss set at the end of the cycle after a drop and a set winning over a clear. It now counts the 258 places of a held stream and the drops of a dropped packet's tail and of entries during BIST, and gives each stored entry its gap and loss marks. The twelve earlier case sets regenerate byte for byte. The new stop case is judged entry by entry against the model, marks included, and STATUS.loss is compared with the model before every event and CONTROL read back after every write.

.. list-table:: The stop case
   :header-rows: 1

   * - Segment or trial
     - What it shows
   * - segment 0
     - A held stream with stop_on_loss set overflows. An IEEE 802.15.4 packet whose START was stored keeps its END, which is stored after the release with the loss mark. STARTs judged after the release are discarded although there is room, and capture resumes after the loss is cleared.
   * - trial 0
     - Calibration: the judging cycles of an END and of three STARTs, measured on an idle stream after a core reset lined up on the ring clock.
   * - trials 1 and 2
     - A CONTROL write that sets stop_on_loss, executed one cycle before a START's judging cycle (discarded) and in it (stored).
   * - trial 3
     - A CONTROL write that clears stop_on_loss in a START's judging cycle: that START is discarded, the next is stored.
   * - trial 4
     - A STATUS clear in a START's judging cycle: discarded, then capture resumes.
   * - trials 5 and 6
     - A STATUS clear in the cycle in which a drop sets STATUS.loss (the bit stays set and STARTs are discarded), and one cycle later (cleared, STARTs stored).
   * - trials 7 and 8
     - A full buffer: a START is dropped, and the START of the next cycle, the cycle in which STATUS.loss is set, is stored, with stop_on_loss clear and then set.
   * - trial 9
     - The second START of trials 7 and 8 is judged exactly one cycle after the first.
   * - trial 10
     - BIST started three cycles before a START: the START is dropped and sets STATUS.loss, later STARTs are discarded, and CONTROL reads stop_on_loss after the run. After the coefficients are reloaded and the loss cleared, the first entry stored carries both marks.

Each trial starts from stop_on_loss = 1 and a core reset. A CONTROL write whose crossing starts in the first core cycle after that reset comes back refused with status 0x03 and reads back 0, and STATUS.loss then reads 0. Those resets fall with the ADC paused, so the core_reset run covers the reset in mid-traffic. In the patched bench it sets stop_on_loss with rx_enable before the traffic, and its first segment, whose BLE packets now capture 224 bits each, overflows the held buffer, so STATUS.loss reads 1 before the reset. The reset still falls in the burst of five frames, and it now ends 2 ns before the crossing of a CONTROL write of stop_on_loss alone starts, with a STATUS read whose header is at the first ring edge after the reset right behind it. The write may complete with status 0x03, CONTROL then reading 0, or with 0x01, CONTROL reading 0x4 (in the RTL it is refused every time). The STATUS read must complete with 0x01 and read 0x20, because its crossing starts 4 ring cycles and 2 ns after the release. CONTROL and STATUS are then checked at their reset values. The model's core_reset case was regenerated by its generator. A copy of the RTL whose stop_on_loss keeps its value through a core reset fails this run and passed the bench before this change.

The sign-off command allows at most twelve bench runs, so the stop case shares a run with the mask case: ``+test=stop +watchdog_us=12000 +then=mask``. When the first case has ended and passed its end checks, the bench pauses the ADC, asserts all three resets, clears the capture monitor, the stimulus and the trial state, loads the second case and releases the resets as at power-up. The error count carries over, so a failure in either case fails the run, and each case has its own watchdog.

Six faults planted by the bench's author in copies of the RTL fail the stop run: capture_stop tied to 0 in the framer, the stop applied to every entry kind, stop_on_loss reset to 1, written from bit 1, taken from the framer's one-cycle loss pulse, and not read back (the last four fail other runs as well). The same faults, with the stop taken without STATUS.loss, are the release's own mutants in eco/stop_mutants; ``make metal-mutants``, which ``make signoff`` runs, applies each to a copy of the patched RTL and requires the stop and config runs to fail, after checking that they pass unmutated.

After a trial's core reset the ADC has been stopped since before the reset, and the input FIFO's reset ends only on adc_clk edges, about eight of them after the clock resumes (interface specification, section Resets). A segment is placed by SAMPLE_COUNT and the sample held at the port, which hold only while the FIFO runs, so after each trial reset the bench plays zeros until STATUS.fifo_in_reset reads 0 and fails the run if it still reads 1 after 100 reads. The first version of this bench placed the segment while the FIFO was still in reset, so the segment's first sample was taken 9 slots early (slot 6135 for 6144) and decisions near a frame boundary fell in the other frame. That version let 200 core cycles of samples run after each reset, which hid the fault before its cause was known. With that wait removed, the first version failed from trial 0 on, and each of the 80 entries that it reported as differing is one that the reference model gives with the segment at slot 6135. The mask case's trials, written for release 1.2, had the same fault and passed because none of their decisions lie near a frame boundary. Release 1.4's bench waits for the FIFO in both cases. The benches of releases 1.2 and 1.3 are left as they were signed off.

These are not covered. A START judged in the other lane in the same cycle as a drop is not tried, and the first cycle in which a START can be discarded after a drop (the cycle after STATUS.loss is set) is not pinned; discarding is shown for STARTs judged well after the loss.

Crossings and the full receiver
-------------------------------

These checks hold the register ring and the capture buffer to the interface specification's sections Frames, Resets and Capture buffer. The sign-off command allows at most twelve bench runs, so they sit in the config and core_reset runs and in a case that follows the backpressure case.

Cut frames
~~~~~~~~~~

Before its start-up the config run sends 52 sequences with the core running and no reset. Each starts with a frame for this node cut by one or two idle cycles, which must come back with as many bytes. In 40 sequences it is a write (header 0x40) cut after 1, 2, 3, 4 or 5 bytes, and in 12 a read of BLE_ACCESS_ADDRESS cut after 4, 5 or 6 bytes. Whole frames follow: a read of COEF_DATA0, then a write of BLE_ACCESS_ADDRESS or a COEF_COMMIT, at once or, after a cut write, also after one idle cycle, then a read of that register or of COEF_INDEX, back to back. All three must complete with status 0x01, COEF_DATA0 must read the value written before the sequences, and the read back must show the write or one step of COEF_INDEX. A write or commit answered 0x03 must leave the register unchanged, and the bench reports that case on its own, so a refusal with an effect shows as such. The bytes that a cut frame carries back must have the done bit set and the address as sent, with the write data unchanged or, for a read, 0 in every data byte.

A read cut after its address has its crossing started at ring edge 4, before the cut is seen, and that crossing runs on while the next frame takes the same slot. Its result is dropped, so the whole frames behind it must still complete as above. The 12 cut reads add about 0.02 ms of simulated time to the config run.

Core resets at a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

After its last entry the core_reset run pulses core_rst_n against single accesses. Times are counted in ring cycles from the edge that starts the access's crossing, which is ring edge 4 for a read and 8 for a write, counting the edge that takes the header as 0.

- 17 reads of BLE_ACCESS_ADDRESS, with core_rst_n falling 2.0 to 3.6 cycles after the crossing starts, in steps of 0.1, and rising 4 cycles after it falls. Such a read meets the assertion, so it must complete with 0x01 and 0x8E89BED6 or with 0x03 and 0.
- 28 bursts of three frames back to back. The first is a write of 0x00005003 to BLE_ACCESS_ADDRESS, a write of 5 to COEF_INDEX, a COEF_COMMIT or a read of BLE_ACCESS_ADDRESS, and a COEF_COMMIT and a read of BLE_ACCESS_ADDRESS follow. core_rst_n falls 1.3, 0.7, 0.4 or 0.1 cycles before the first crossing starts, or 0.1, 0.4 or 0.8 after, and rises 6.2, 6.8 or 7.4 cycles after it starts.

The bench holds each access of a burst to the status that its crossing start allows. An access whose crossing starts while core_rst_n is low must end with 0x03. One that starts at most 5 cycles before the fall, and so may hold the crossing when it comes, or at most 4 cycles after the rise may end with either status, and any other must end with 0x01. After a write the read of the burst starts its crossing 4.6 to 5.8 cycles after the rise and must complete normally. BLE_ACCESS_ADDRESS and COEF_INDEX are read back after each burst. The reset returns both to their reset values, so an access answered 0x03 must not show there, and a commit answered 0x01 after the release must show as one step of COEF_INDEX. A first access answered 0x01 that met the assertion may have been carried out before the reset, which then cleared it, or after it, and both read-back values are accepted for it.

Freed places
~~~~~~~~~~~~

The room case runs after the backpressure case in the run ``+test=backpressure +then=room``. Its BLE packets capture 32 bits, so each gives a START and an END. Its four trials play the same samples, each after a core reset lined up on the ring clock as in the stop case: 129 packets on all 40 BLE channels, which fill a held receiver to exactly 258 entries and end, and then five sets of three packets, 4 us apart. The channels of a set (35, 3 and 27; 39, 7 and 31; 37, 5 and 29; 9, 33 and 1; 8, 32 and 0) sit at consecutive FFT positions, so their STARTs are judged in consecutive slots. make_cases.py checks this, the count of 258 and that no other entry is judged within two frames of a set.

The first three trials measure the judging cycle of every START of the sets. Each enables one channel of every set through the capture mask, so that its START reaches an idle stream and is presented five edges after the edge that ends the cycle in which it is judged (interface specification, section Capture buffer). In the last trial cap_ready is held low, and high for exactly 2, 3, 4, 5 and 6 core cycles near the five sets in turn. Each window is placed so that, with a word presented at every edge, its last entry to leave would have its last word taken at the edge that ends cycle e, where e + 2 is the judging cycle of the latest START of the set that is judged one cycle after another one. The stream may present no word for a cycle while it refills, and how many entries leave in a window is not specified, so the bench records the edges at which last words are taken and judges the 15 STARTs in order by the specification's rule: a place freed at the edge that ends cycle e can be taken by an entry judged in cycle e + 2 or later, and a START that finds no such place left is dropped. Every freed place must be taken again within its set, and STATUS.loss must read 1 before the stream is released. The bench then requires exactly 258 entries plus the stored STARTs, every START stored or dropped as judged, the loss mark on a stored START exactly when a START was dropped since the entry stored before it, the gap mark on the first entry alone, and every entry as the model gives it, each packet an unbroken prefix of itself.

In the repaired RTL the windows of 2 to 6 cycles let 1, 1, 2, 2 and 2 entries leave, and the stream presented no word for one cycle after the second departure of the last window. With e the cycle of the last departure of a window, the STARTs were judged as follows.

.. list-table::
   :header-rows: 1

   * - Cycles of cap_ready
     - Entries left
     - STARTs judged (cycle from e, result)
   * - 2
     - 1
     - 35 (e - 1, dropped), 3 (e + 1, dropped), 27 (e + 2, stored)
   * - 3
     - 1
     - 39 (e, dropped), 7 (e + 1, dropped), 31 (e + 2, stored)
   * - 4
     - 2
     - 37 (e, stored), 5 (e + 1, dropped), 29 (e + 2, stored)
   * - 5
     - 2
     - 9 (e, stored), 33 (e + 1, dropped), 1 (e + 2, stored)
   * - 6
     - 2
     - 8 (e + 1, stored in the place of the first departure), 32 (e + 3, stored), 0 (e + 4, dropped)

Results
~~~~~~~

``signoff run signoff/gatehouse_crx.toml --only lock,design,bench`` was run on the RTL of release 1.4 and, with ``--only design,bench``, on a copy that merges the repaired ring node, register file and capture framer. On release 1.4 the config, core_reset and backpressure runs fail and the other nine pass. On the repaired copy all twelve runs pass (17 of 17 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 RTL
     - Repaired RTL
   * - config
     - 64 errors. The first: cut after 1 bytes, 1 idle cycles, 0 before the write: frame 2 ended with status 03
     - pass
   * - core_reset
     - 55 errors, of which 17 are the reads: read with core reset 2.00 ring cycles after its crossing: status 01, data 00000000
     - pass
   * - backpressure +then=room
     - 6 errors. The first: START of channel 29 judged at edge 65138 stored 0, expected 1
     - pass

The checks add about 0.07 ms of simulated time to the config run, 0.12 ms to the core_reset run and 2.4 ms, four trials of about 0.55 ms each, to the run of the backpressure case. The twelve runs took 48 s together against 41 s before, on a loaded machine, so the sign-off command's note about 40 s stands. Coverage and mutants were not run with these checks.

Mutants and coverage
--------------------

The sign-off command's coverage and mutant checks run every run of the bench on the RTL, with the command's default seed. The figures below come from two runs of the command. The first, with nine runs in the bench, was ``signoff run signoff/gatehouse_crx.toml --only bench,mutants,coverage -j 3 --out build/mut_before``. The second, with the shift_mode and chip_errors runs added, was ``signoff run signoff/gatehouse_crx.toml --only lock,design,bench,mutants,coverage -j 3 --out build/mut_after``. Output folders are given relative to the repository, as make's own are; those runs wrote theirs to a scratch folder beside the build. The check counts a mutant that a proof shows to change no output as replaced, and one that it cannot decide within about a minute as a survivor.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - Nine runs
     - Eleven runs
     - Eleven runs, release 1.1 RTL
     - Stuck cell in cap1
   * - Lines, all runs
     - 90%
     - 100% (1281 of 1281)
     - 100% (1281 of 1281)
     - 100% (1300 of 1300)
     - 100% (1300 of 1300)
   * - Branches, all runs
     - 90%
     - 100% (474 of 474)
     - 100% (474 of 474)
     - 100% (483 of 483)
     - 100% (483 of 483)
   * - Mutants drawn over all modules
     - 26 of 30
     - 26 of 30, one more proved equivalent
     - 29 of 30, one more proved equivalent
     - 29 of 30, one more proved equivalent
     - 29 of 30, one more proved equivalent
   * - Mutants drawn in control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
     - 18 of 20
     - 19 of 20

The release 1.1 column is from the sign-off run record-1.1 (runs, sign-off), on the RTL with the clock gates of release 1.1. The draw then held the same survivors 25 and 97 and one new one, mutant 103, the enable of cap1's comparator gate stuck at 0. A gate that never opens leaves that macro's BIST_FAIL bit at 0, and the bench ran BIST only on fault-free memories, whose comparators never fail. The BIST unit bench's run with a stuck cell in every macro and the third run of the netlist BIST check caught it, but the mutant check runs the top-level bench alone and counted it as a survivor.

The bist run now ends with a BIST in which one cell of cap1 is stuck at one (section Memory model), and mutant 103 is caught by that run, which reads BIST_FAIL as 0 instead of 0x00001000. The last column comes from ``signoff run signoff/gatehouse_crx.toml --only mutants -j 4 --out build/tbfault/mutants`` and ``--only coverage -j 4 --out build/tbfault/coverage`` on the release 1.1 RTL, with the same draw. Mutants 25 and 97 still survive, for the reasons given below.

No coverage exclusion is used. The branches of the register ring below each need a crossing to meet a reset or a cut frame at a particular point, and one of them is not reached by any run:

.. list-table::
   :header-rows: 1

   * - Branch
     - What reaches it
     - Run
   * - crx_ring_node, the older of two ready slots is launched first
     - Nothing at the ports. Since revision 0x43525802 the node clears the slot of an access that it refuses during a core reset, so every access that keeps its slot is launched or refused by cycle 8 of its frame, before the next header takes the other slot, and two slots are never ready together.
     - none, not reached
   * - crx_ring_node, a crossing whose slot is released while it runs has its result dropped
     - A read cut after 4 to 6 bytes, whose crossing starts before the cut is seen
     - config, the cut reads
   * - crx_ring_node, status 0x03 at the deadline for a slot whose access did not finish
     - An access launched just before the core domain's reset is seen on the ring side
     - core_reset, the burst
   * - crx_ring_registers, a request that falls during its three confirmation cycles
     - A ring reset a few core cycles after the crossing of a write starts
     - ring_reset, the resets shortly after the edge that starts the crossing

Two hand-made faults in a copy of the RTL showed those checks failing: with the framer's room for a second entry in one cycle tied to 0 the oqpsk run failed on the loss mark and on missing entries of channel 47, and with the ring node's deadline status set to 0x01 the core_reset run failed on the first frame of the burst.

The mutant check's netlist once wrote the O-QPSK lane's symbol insertion (a part-select at a concatenated base) as a select that Verilator reads as zero, so the lane was first kept out of the draw. The lane now writes that insertion as a loop over nibbles, with the same function, and the check draws from it. With the nine runs five mutants survived. Each was answered from the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Result
   * - 16
     - The group G2 clock multiplexer's select stuck at the functional clock
     - The pause of the shift_mode run. With G2 on core_clk the synthesis filter runs on alone for 400 cycles. The START entry of channel 49 then reports 5 chip errors and a later frame, the payloads of channels 42 and 49 change, and the packets of channels 46 and 53 are lost.
     - caught by shift_mode
   * - 19
     - The first stage of the G3 reset synchronizer not reset
     - The reset with one test clock edge in the shift_mode run. The first stage of G3 holds 1 through the reset, so G3 leaves reset at that edge, and CONTROL, COEF_DATA0, OQPSK_CONFIG and STATUS keep their values when scan_mode falls.
     - caught by shift_mode
   * - 25
     - The FFT's span-8 stage sets its valid at its first valid input instead of at position 8
     - No test can catch it. The next stage sets its own valid at its position 4, which falls in the same slot either way, and valid feeds no data. The change was proved to leave every output of the FFT as it is, as described below.
     - proved equivalent, still counted as a survivor
   * - 30
     - The previous chip inverted in the chip 0 term of the O-QPSK lane's despreading
     - The draw unrolls the loop over symbols, and the change falls in the term of symbols 4 and 12 only. It moves their error count by one, which decides nothing in a packet received with few chip errors. Channel 48 of the chip_errors run has a symbol at a tie between 0 and 12, which the change decides as 12.
     - caught by chip_errors
   * - 97
     - Bit 82 of the O-QPSK lane's context (sfd_low) inverted where the count stage reads it
     - No test can catch it, as explained below. A proof was tried and gave no answer.
     - survivor

Every pass of an O-QPSK channel that decides no symbol in sync copies sfd_low from the context it read to the context it writes. With the bit inverted where it is read, each such pass inverts the stored bit. A symbol is decided in sync on every 32nd sample of the locked phase, so 63 passes of the channel lie between two decisions, and between the pass that finds the preamble and the first decision. That number is odd, so every decision sees the true value of sfd_low. Every decision in sync writes the bit anew, search never reads it, and the change from search to sync clears it. In sync and capture the stored bit therefore differs from the original exactly when the context's parity equals its locked phase, and no output changes.

Proofs that a mutant changes no output run with ``scripts/prove_mutant.sh HARNESS.f CHANGE.patch`` from the repository root. The harness (tests/mutants) instantiates the unit as the top does in functional mode, and the patch applies the mutant to a copy of the RTL in build/mutants. The script reads both versions with Yosys, models each clock gate as an enable on its flip-flops, builds a miter in which every flip-flop starts at zero, the reset state of the units, and takes the asynchronous resets at the clock edge. ABC then merges the registers that are equal in both versions and searches the rest for an invariant. It prints PASS for a proof, and FAIL with the frame of the difference or with no answer.

.. list-table::
   :header-rows: 1

   * - Harness
     - Change
     - Result
     - Time
   * - fft_one_clock (the FFT with its two clocks joined and its two resets joined, slot and every data input free)
     - span8_valid.patch, mutant 25
     - proved, 102 registers left after merging
     - 6 to 7 min
   * - fft_one_clock
     - span1_valid.patch, the same change in the span-1 stage, whose valid reaches out_valid
     - a difference at frame 80, as required
     - 7 min
   * - oqpsk_context_memory (the O-QPSK lane with 16 contexts held in flip-flops, all inputs free)
     - sfd_low_inverted.patch, mutant 97
     - no answer in 15 min of search
     - 17 min

The equivalence checker was tried first on mutant 25 and gave no answer in 10 minutes (see tools/README.rst). For mutant 97 the merging stops at the registers that follow sfd_low, because the relation between the two versions of the bit depends on the parity and locked phase of each stored context, and the search does not find it.

Release 1.5's draw
~~~~~~~~~~~~~~~~~~

In runs record-1.5b and release-1.5b the draw over release 1.5's RTL caught 29 of 30 mutants over all modules and 19 of 20 in control logic, and the bench covered 100% of lines and 99.81% of branches. The survivors are mutant 26, the span-8 change of mutant 25 above under its new number, and mutant 104, which leaves the FIR's slot enabled while the FIR reads its last sample's branch again after a BIST run. The FIFO gives its first sample after a run at least two cycles after it leaves reset, and the repeated read comes in the first of those cycles, or one cycle later when a coefficient write holds it back, so no slot meets a repeated read and the mutant changes no output; no proof was run. No mutant of the O-QPSK lane's sfd_low bit survives this draw. The reasoning for mutant 97 above rests on release 1.4's fixed timing phase, which a timing move of release 1.5 changes, and it was not worked again.

The one branch of the ring node that the bench does not reach is the launch of the older of two ready slots (section Mutants and coverage, table of branches). The config run's cut reads reach the release of a slot while its access is crossing.
