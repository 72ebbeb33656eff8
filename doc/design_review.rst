Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan and the requirements added cases S1 to S3. The later changes to the architecture (clock gates on the channelizer, the FFT's group split, the synthesis filter's interpolator, the FIFO reset handshake and the BIST comparators) were reviewed in the same way and gave C1 to C4. The tester's stagger of 2.5 ns in place of 2.0 ns was reviewed in the same way and gave C5 to C8. The clock distribution of release 1.1 and the clock gates on rarely loaded registers were read by one reviewer against the requirements and the plan, with a four-state simulation of the old and new RTL side by side, and gave C9 to C13. The capture mask of revision 0x43525802 (the interface specification) and the plan's ECO section were read by one reviewer against the requirements, with no RTL, scripts or runs, and gave M1 to M7. The plan's section ECO of release 1.3 (spare cells, revision ties and decoupling) was read by one reviewer against the requirements, with release 1.2's layout and a first trial layout of the ECO at hand, and gave P1 to P6. The plan's section ECO of release 1.4 (stop on loss in metal alone) was read by one reviewer against the requirements and the interface specification, with the change list, the scripts and the first trial layout and partial sign-off at hand, and gave L1 to L10. Every finding changed the plan or the specification, and each is covered by the test or run named below. The specification changes of the repair release (revision 0x43525804: the ring node's slots, withdrawal and core-side reset rules, the capture framer's occupancy and read ahead, the BIST start, the GFSK lane's quiet samples and the O-QPSK lane's timing) were read by one reviewer against the requirements and the specification, with no RTL, runs or tests, and gave Q1 to Q5. Q1, Q2, Q3 and Q5 changed the specification, and Q4 is left as it is, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In shift, the IHP scan flip-flops still check their D pins and the clock gates their GATE pins, whatever SCE holds. Every functional path from an earlier-clocked group to a later one would then need at least 4 ns of hold padding at the slow corner, against 6.3 ns of functional setup.
     - serious
     - The shift constraints remove the checks at scan flip-flop D pins and clock-gate GATE pins, with the reason above the exception. SRAM enables are held low in shift, so the SRAM pin checks drop out.
     - Shift-mode sign-off timing, with the exception seen to match paths; the chain shift simulation shows that D is not captured in shift.
   * - R2
     - A delay-cell stagger on the die spreads from about 1.8 ns a step at the fast corner to 4.2 ns at the slow one. The G3 chain heads then clock 6 to 14 ns after the scan clock pin, and a tester driving scan_in within its 8 ns budget races the first G3 flip-flop.
     - serious
     - The tester drives four scan clock pins 2.0 ns apart, one per group, and scan ports are budgeted against the clock pin.
     - Shift-mode port timing against the pin in sign-off; the chain shift simulation with four staggered clocks.
   * - R3
     - Group edge spacing sized at the stagger taps gives only 1.25 ns between the latest G0 and the earliest G1 flip-flop once 0.15 ns of tree spread and OCV are counted.
     - serious
     - Spacing is defined and measured at the flip-flop clock pins, latest arrival in G(k) against earliest in G(k+1), at every corner.
     - The group edge spacing script on the routed design at each corner.
   * - R4
     - With each FIFO side reset by its own domain alone, a core reset at pointers 5 and 5 lets the write side add two samples first, and the core then replays five processed words. An ADC reset makes the write pointer jump from 0111 to 0000, so the core can read the false pointer 0101.
     - serious
     - One FIFO reset, asserted by either port reset on both sides and released on each side once both ports are out of reset. No slot is counted meanwhile, and the gap is marked in the next capture entry and in a sticky status bit.
     - Bench runs with each reset alone in mid-traffic and an access in the first cycle after it ends.
   * - R5
     - The 96-slot limit cannot hold for the O-QPSK lane, because every 802.15.4 channel needs an odd bin, and odd bins leave the bit-reversed FFT in positions 32 to 63, at least 122 slots after the frame starts.
     - serious
     - A frame's first bin at the lanes is the first FFT output, bin 0 at 2440 MHz, which reaches the GFSK lane after 92 slots. The 802.15.4 path has a fixed latency of its own, stated per channel, and that lane's timestamps use it.
     - The latency measurement for both paths; bench timestamp checks on both lanes.
   * - R6
     - The datasheet forbids an access in the cycle before or after BIST_EN changes, but the FIR and the lanes keep their enables high when BIST starts in mid-traffic. Neither the Liberty nor the kit's model shows it.
     - minor
     - The BIST unit holds every functional and BIST enable low for one cycle on each side of the BIST_EN change.
     - Bench run that starts BIST in mid-traffic.
   * - R7
     - With only core_clk multiplexers per group, the FIFO write side would run on core_clk in shift, and synchronizers had no group, so a chain could link a G0 synchronizer into the G2 part of a chain.
     - minor
     - adc_clk and ring_clk get multiplexers of their own, with scan_clk0 and scan_clk3. Each synchronizer takes its multiplexer's group, and no chain ends on a synchronizer's first stage.
     - The chain ordering script; sign-off crossings in both modes.
   * - R8
     - The synthesis filter must hold about 40 bins for up to a frame, plus early bins of the next frame, so 1.5k to 2.2k flip-flops go into its bin buffer, past the 1.3k first planned, which unbalances the scan groups.
     - minor
     - The bin buffer is sized from the output order and the filter length, and the groups are rebalanced once counted.
     - Cell and flip-flop counts by unit at the first synthesis.
   * - R9
     - The west row slot was given as x 40 to 824, but the 64x64 macro is 784.48 um wide.
     - minor
     - The slot is x 40 to 825.
     - The floorplan check script (each macro inside its slot, no overlap).
   * - R10
     - The unit table added up to 34.3k cells, and G0 held only 12.5% of the flip-flops against the 20% to 30% planned.
     - minor
     - The total is stated as 34,300, and the first FFT stage joins G0.
     - First synthesis counts; group balance in the chain script.
   * - S1
     - An ADC reset alone, falling close to a core_clk edge, clears the FIFO's core side asynchronously, so the empty flag and the slot change inside the setup window of core registers that are not in reset. The FIR branch counter may take that slot while the FFT misses it, and every later frame is misaligned until a core reset. Static timing does not time the path from the reset pin through Q, and zero-delay simulation shows all counters agreeing.
     - serious
     - The ADC reset reaches the core side through a synchronizer, stops slots and clears the read side synchronously. The write-pointer synchronizer is two stages longer than the reset's, so the asynchronous clearing of the write pointer is never acted on.
     - Bench run with an ADC reset alone in mid-traffic; FIFO unit bench with random clock phases.
   * - S2
     - Nothing defined a full capture buffer. With all 56 channels busy and cap_ready held low, payload arrives at about 44 Mb/s and 16,384 bits fill within 372 us, while one BLE packet can last 2.1 ms. The framer could overwrite, drop or cut a record, and a user could join bits from both sides of a loss into one packet that looks valid.
     - serious
     - Nothing stored is overwritten. While the buffer is full new entries are dropped whole, the rest of a packet that lost an entry is dropped too, and the next stored entry carries a loss flag beside a sticky status bit.
     - Bench run with cap_ready held low until the buffer fills.
   * - S3
     - BIST started in mid-traffic destroys live data without a defined outcome. March C- leaves every memory at zero, so records still waiting in the capture buffer would be sent as zeros, the coefficients are lost with no status saying so, and about 2,340 samples arrive during the test with no gap mark.
     - serious
     - At BIST start the input FIFO is held in reset and the capture buffer drains to the stream before testing begins. BIST clears rx_enable, so the FIFO stays in reset until software has reloaded the coefficients and enabled reception again, and the gap is marked as for any FIFO reset.
     - Bench run that starts BIST in mid-traffic.

   * - C1
     - After the FFT's first stage pair was split, the register counts of the units still gave G1 19% and G2 37% of the flip-flops, outside the 20% to 30% that the stagger relies on.
     - minor
     - The dispatch moves to G1 and the GFSK lane with its context macros to G3, which gives 24%, 21%, 28% and 27%. The rule is stated in the specification again.
     - The chain check script's group shares on the stitched design.
   * - C2
     - The synthesis filter's two-tap interpolator is exact only at the ends of each bin's share of a channel. A tone 0.5 MHz off an odd channel's centre gets gains of 1.41 and 1 on alternate samples, which leaves an image 2 MHz away at -15 dB, where half-sine O-QPSK puts much of its power. The tone check tested channel centres only.
     - minor
     - None in the RTL. The specification states the image, and the O-QPSK lane's detection is judged through the whole channelizer model. A better interpolator is listed as open.
     - Bench runs with 802.15.4 packets through the whole channelizer.
   * - C3
     - The BIST comparator in each SRAM wrapper puts four gate levels (0.59 ns) between the read data pins and a flip-flop, so the read path at the slow corner has 0.42 ns of slack before wires, against 1.01 ns for a plain read register.
     - minor
     - The path failed after the outline was fixed (-0.076 ns at the slow corner, gctx1 read data to its comparator). The BIST unit was changed to idle where the last March element has no write, so no read comes between a read and its comparison, an assertion in each wrapper checks that rule (it fires on the old BIST sequence), and a two-cycle exception was written for the comparators. That exception named the read data pins, which start no timing path, so the timer dropped it (a warning in every stage log) and the sign-off timed the paths in one cycle. The finding was therefore closed by the layout, which met one cycle at every corner (+0.315 ns at slow in release 1.0, on exactly these paths), not by the exception. The exception is removed, and a layout stage now fails on a constraint that matches nothing. The BIST ordering and its assertion stay.
     - Sign-off slow-corner timing in one cycle; the layout stages' check of their logs for constraints that match nothing; the BIST unit bench and the BIST runs of the testbench and of the netlist with the assertion in.
   * - C4
     - The requirements name clock gates on the lanes and the framer, and the specification said nothing of the gates on the channelizer or of the gate that all of G1 sits behind.
     - minor
     - The specification states which units are gated and why. The gates on the channelizer save area and the fan-out of slot; the requirements' gates on the lanes and framer remain.
     - The clock tree and shift-mode timing in sign-off.
   * - C5
     - The integration notes still gave the tester 2.0 ns steps and a scan_in window of 6 to 14 ns. A tester set up from them changes scan_in 1.5 ns before the scan_clk3 pin's edge, where the block's budget counts from that edge, so a G3 chain head can take the new bit on the same edge.
     - serious
     - The integration notes give the 2.5 ns waveform, a scan_in window of 7.5 to 15.5 ns and the spacings of the new layout.
     - The chain shift simulation with the 2.5 ns waveform; shift-mode port timing in sign-off.
   * - C6
     - The plan's 0.31 to 0.38 ns between late and early arrival at one flip-flop does not follow from 5% derates on a 2.4 ns tree (0.24 ns), so its estimate for balanced trees at a 2.0 ns step was not supported.
     - minor
     - The plan gives the measured tree lengths and splits the difference into the derates and the rest, and rests the decision on the routed spacings of both syntheses and on a balance that was tried.
     - The group arrival records (runs).
   * - C7
     - The plan said that every group boundary on a chain gains 2.5 ns of hold margin, but the margin at the flip-flops is the group spacing, about 2.0 ns at the slow corner.
     - minor
     - The plan and the test chapter give the group spacing, at least 1.6 ns, as the margin.
     - Shift hold in sign-off; the chain check.
   * - C8
     - The step brings the rising edge of G3 and the falling edge of G0 to 2.5 ns apart, and the falling edge of G3 and the next rising edge of G0 too, and no rule measured either pair or any falling edge.
     - minor
     - The spacing rule covers the eight edges of a cycle in time order, both polarities, with the wrap from G3 to the next G0.
     - The project's group spacing check at each corner on the routed design.
   * - C9
     - The clock balance stage measured four edges, on rising arrivals only, from placement estimates with one routed offset a tree, and passed an edge at 1.65 ns. On the release 1.1 layout it read the G1 to G2 and G3 to G0 edges 0.14 to 0.20 ns above the routed design's spacing check (2.217 against 2.082 ns, 2.167 against 2.023 ns at slow), so an edge passed at 1.65 ns could end at 1.45 to 1.51 ns, under the specification's 1.5 ns.
     - minor
     - The stage measures all eight edges with rising and falling arrivals and keeps 0.2 ns over the 1.6 ns aim.
     - The balance stage's report and the project's group spacing check at each corner on the routed design.
   * - C10
     - The stage took the edge pairs once in order. A pad added for the G3 to G0 edge moves G0 later and narrows the G0 to G1 edge by as much, which was never measured again (1.70 ns becomes 1.60 ns while the report kept 1.70 ns), and after 8 pads the stage went on without an error. The plan also said that the pad goes on the earlier tree, which would narrow the edge.
     - minor
     - Every edge is measured again after each pad, an edge still short after 8 pads stops the stage, and the plan names the tree that holds the later edge's earliest flip-flop.
     - The balance stage's report; the project's group spacing check.
   * - C11
     - The lanes' frame start banks are read at the first input sample, but their new clock gates stayed closed during reset. In a four-state simulation of old and new RTL with the reset low from time 0 and no reset edge, every GFSK capture entry from cycle 1,478 to 420,028 had an unknown timestamp, and 27 O-QPSK entries did too. Silicon is not affected, because the reset is asynchronous.
     - minor
     - The bank gates are also open during reset, as the configuration, coefficient staging and BIST fail gates are. The same simulation then gave no difference over 375,000 cycles.
     - A four-state comparison of the old and new RTL with the reset low from time 0, run once for this review and not kept as a test; the sign-off's bench and gate-level runs from random starts.
   * - C12
     - A wrapper's comparator gate that never opens leaves that macro's BIST_FAIL bit at 0, so BIST passes a faulty memory. Mutant 103 (cap1's gate enable stuck at 0) survives the top bench, and the netlist BIST check gave a stuck cell to octx2 alone.
     - minor
     - The netlist BIST check gains a third run with a stuck cell in every macro, which must fail with a BIST_FAIL naming all 13. With cap1's gate tied closed in a copy of the final netlist, that run reported 12 macros and the check failed.
     - make check-bist on the final netlist; the BIST unit bench's every-macro run.
   * - C13
     - The written reason for the reset crossing into the input FIFO's words said the write side is idle whenever the read side's reset is released. After a 1 ns core reset the write grant can stay high for up to 15.6 ns past that release (23.4 ns with a metastable first stage), so a word's gate can clock as the reset is released, where removal is not timed.
     - minor
     - The reason now rests on what holds: a word clocked then is written again, from word 0, before the read side, which restarts at word 0, reaches it. The old RTL had the same window.
     - The input FIFO's unit bench with short core resets; the sign-off's crossing check with the reason.

   * - M1
     - The ECO adds pins to existing clock nets: each new gate's clock goes on a leaf of the configuration gates, some framer bits join the framer gate's leaves, and new leaves hang on existing branches. Such a net is rerouted with more load on a driver that may not change, so its old flip-flops' arrival moves, and the frozen table's exceptions named only removed cells, new sinks, gates and buffers. A branch that takes a new leaf could also pass the fanout limit of 8.
     - major
     - No old leaf takes a new flip-flop: new flip-flops get new leaves, hung on branches with fewer than 8 pins, and a new gate joins a leaf with fewer than 8. The ECO stage reports every old clock net that gained a pin (9 pins on 8 nets), the frozen table lists the new sinks and buffers as clock tree exceptions, and the plan says that clock checks, group edges and timing are measured again on the ECO design.
     - The sign-off's clocks, electrical, frozen and slack checks on the ECO design; the project's group spacing check on it.
   * - M2
     - 14 shift enable buffers of 8 pins fill up on the 112 flip-flops and leave the two new gates' test enable pins undriven by them; a buffer on a shift enable net that already has 8 pins breaks the fanout limit.
     - minor
     - The 114 test enable pins take 15 buffers, each on the nearest shift enable net with fewer than 8 pins.
     - The sign-off's electrical check on the ECO design; the chain shift simulation.
   * - M3
     - The goal for cells_added allowed 350 repair buffers, below the 354 that the trial placement added, so a repeat of the trial would fail a bound that may not be relaxed. The 1,964 cone cells could not be reconciled with the patched synthesis's total.
     - minor
     - The allowance is 400 and the goal 2,515 (with the ring node's correction, 1,970 cone cells). The plan says how the cone cells are counted and why the counts do not add up to the synthesis total.
     - The sign-off's goals check on the ECO design.
   * - M4
     - The specification gave the mask write's effect as the seventh core edge after ring edge 8, with at most one cycle later in silicon. With about 1.9 ns of core and 1.1 ns of ring clock latency at the slow corner, a core edge 0.1 ns before ring edge 8 at the ports already samples the new request, and the write lands a cycle early.
     - minor
     - The specification states that the count is exact in a simulation without delays and no coinciding edges, and that in silicon it can move by one cycle either way within about 2 ns of ring edge 8.
     - The patched bench's same-cycle run, which keeps its clock edges apart.
   * - M5
     - A mask write that directly follows a read could wait for the read's crossing, by an amount that the specification did not state, so the write's cycle could not be predicted from the ports.
     - minor
     - The specification states that an access that crosses holds the crossing for 7 or 8 ring cycles, so a write's crossing is never delayed and a read after a write starts its crossing up to 4 cycles late.
     - The patched bench's same-cycle run; the bench's config run.
   * - M6
     - Two STARTs judged in one cycle from the two lanes cannot both appear on the stream 5 edges later, as the timing rule read.
     - minor
     - The rule applies to a START judged alone, and the second of two entries judged in one cycle follows the first one's last word.
     - The patched bench's same-cycle run, which judges a START alone.
   * - M7
     - The rules for STATUS.loss and the loss mark fired whenever an entry was dropped, while the mask section called a masked packet dropped and said it set neither.
     - minor
     - A masked packet is discarded, and the loss rules name a drop for lack of room.
     - The patched bench's mask runs, which check that no loss mark and no STATUS.loss come from masked packets.
   * - P1
     - The islands do not reach every cell within the plan's figure. Square 12,8 holds only 7 cells, so its island sits at its lowest cell and leaves two cells 160 um away, and in the ring node's dense area the flip-flops of an island find room only 30 to 70 um from its centre. On the first trial layout the reach check failed for six kinds, mux2 at 167.5 um.
     - serious
     - The stage measures each cell's reach as its distance to an island's centre plus that island's spread, and places a further island at the farthest cell until every cell, the new cones included, lies within 140 um (10 more islands, 217 in all). The plan's figures for the lattice are corrected.
     - The spare reach check in `make signoff`, at 150 um for every kind, and its fault (the west islands removed) in runs/eco_spare.rst.
   * - P2
     - The worked register bit took the nearest G3 leaf and the ring's reset. The register file runs on core_clk, and the leaves with room beside it are mostly the ring node's ring_clk leaves or clock-gated leaves of other registers (coefficient word 0), so the new bit would form an unlisted crossing, or load only when another register is written. A ring reset would also clear a core setting.
     - serious
     - The plan takes the clock from the register's own gated leaf when the bit joins an existing register, or from one of the 16 free-running G3 leaves by the register file, and the reset from the G3 core reset, and places the register file in band C.
     - The crossings check and sign-off of any metal change that takes a spare flip-flop; no such change has been made yet.
   * - P3
     - The frozen check counts every cell with a clock pin as a clock sink, so the 434 spare flip-flops fail keep clock_tree as added sinks.
     - minor
     - The frozen table lists the spare flip-flops by name (spare_x*_sdfrbpq_*), with the reason.
     - Sign-off frozen of release 1.3.
   * - P4
     - The island table's rows add up to 19 cells, not 20, so the estimate was 208 cells too high, and the scan data pin is SCD, not SD.
     - minor
     - Table, estimate and goal corrected (4,646 cells added, with the islands of P1).
     - Sign-off goals, cells_added.
   * - P5
     - The read-back recipe put a NAND2 of the new inverted term in place of an input of the read data's NAND, whose inputs are themselves inverted terms. That gives the wrong polarity and breaks every existing read of that bit even with the new bit at 0. One island then has too few multiplexers and a22oi gates for the two-bit field that the plan claimed.
     - minor
     - The merge is an AND (NAND2 and inverter) of the new inverted term with the old one, the write decode drops its inverter by swapping the multiplexer's inputs, and one island holds one whole bit.
     - The equivalence check of a metal change against its patched RTL; no such change has been made yet.
   * - P6
     - A NOR2 at full reach, driving 300 um of wire and its loads (65 fF) at the slow corner, rises in 0.71 ns with a 0.84 ns slew, about 1 ns with the slower edge at the next cell, against the plan's claim of well under a nanosecond and release 1.2's 0.40 ns of setup slack.
     - minor
     - The plan states that a fix at full reach needs about 1 ns of slow-corner slack, and that a tighter path takes the island's buffer or a nearer island.
     - Sign-off timing of each metal change.
   * - L1
     - The spare search matched only the lattice's island names and skipped the ten islands that release 1.3 added for reach (spare_x13_y07c and others). Lane 0's gates took spares 78 and 80 um from their targets although island (13, 7)c lies 4 um away, and in the first trial's sign-off that path kept 0.145 ns of setup slack at slow, against 0.521 ns in release 1.3.
     - serious
     - The search takes every island, lettered ones included. Lane 0's gates now sit 4 and 27 um from their targets.
     - The connect stage's spare report and the sign-off's slack check of release 1.4 (runs/eco_metal.rst).
   * - L2
     - The bench patch did not exist, and make took it by wildcard, so the release 1.4 sign-off would have run release 1.3's bench, which expects ID 0x43525802 and CONTROL bit 2 to read 0, and no rule of stop on loss would have been tested.
     - serious
     - The bench patch adds the stop run with a case for each rule of the specification's section Stop on loss, and make names every patch of release 1.4, so that a missing one stops the build.
     - The bench check of release 1.4's sign-off, and the own mutants of the new logic (make metal-mutants).
   * - L3
     - The slack rule for a spare checked only the gate on the moved pin, not the inverter or NAND2 before it on the same path, so it counted about half of lane 0's detour.
     - minor
     - The gates on the path into a moved pin are found back through new nets of one load, and their detours are added against that path's slack.
     - The connect stage's spare choice; the sign-off's slack check.
   * - L4
     - The plan's 257 changed sinks came from random states, which missed nine sinks, among them the two that read ID bit 0. A solver gives 266.
     - minor
     - The change list of the two patched units is decided by the solver, and the plan quotes 266.
     - eco/metal_changes.py, which stops when the layout's change list differs from the synthesis's.
   * - L5
     - The proof covers the new flip-flop's D input only, while the plan claimed the whole register.
     - minor
     - The plan says that the proof covers next-state functions, and names the checks that cover the clock, reset and scan pins.
     - The sign-off's equivalence and crossings checks, the chain check and the shift simulation of release 1.4.
   * - L6
     - The estimate of rerouted nets left out the five old nets that gain a spare input and counted two nets that are not rerouted.
     - minor
     - The list is corrected and gives at most 40, the goal.
     - The sign-off's goals check, nets_rerouted.
   * - L7
     - The plan gave a buffer for the 900 um stop net as a fallback that the script does not have, and reported no slew or load for it.
     - minor
     - The fallback is struck. The plan gives the net's load and slew against the cell's limits, and the electrical check holds them.
     - The sign-off's electrical check of release 1.4.
   * - L8
     - The capture mask's register rows, its section and its meeting rows said revision 0x43525802 only, which read literally leaves revision 0x43525803 without a mask.
     - minor
     - They say from revision 0x43525802 on.
     - Interface specification; the mask run on revision 0x43525803.
   * - L9
     - The BIST row said that every START after the first BIST drop is discarded, but a START judged in the cycle after that drop still sees STATUS.loss at 0 and is dropped.
     - minor
     - The row and the meeting request state the one-cycle lag, as the first row of the table does.
     - The stop run's BIST case.
   * - L10
     - A clear of STATUS.loss while a packet dropped for lack of room is still arriving lets that packet's next entry set STATUS.loss again and stop capture with no new overflow, which the specification did not state.
     - minor
     - The section Stop on loss and the meeting requests state it, and say when software clears STATUS.loss.
     - The stop run's clear cases.
   * - Q1
     - The repair changes what the ports show and cannot be a metal change. BIST now takes the macros from the eleventh cycle after the CONTROL write and counts bist_done from there, the FIR filters its last sample again after a run, and the GFSK and O-QPSK lanes capture different packets, while the ring node grows from 333 to 335 flip-flops, the GFSK lane from 657 to 661 and the FIR gains two ports. The plan holds the base layers from release 1.3 on and has no section for this release. The interface specification still ends at revision 0x43525803 (release 1.4), gives that value as the ID's reset, and states the new rules with no revision, so they read as true of releases 1.1 to 1.4 too. A host that reads 0x43525803 cannot tell which BIST timing applies, and the integration notes' power-up still expects 0x43525801.
     - serious
     - The repair is release 1.5, revision 0x43525804, laid out anew from synthesis (Gatehouse-CRX specification, section Release 1.5). The interface specification's revision paragraph and ID row name it and say that its rules are those of revision 0x43525804, and the integration notes list where the earlier revisions differ and give the new ID at power-up.
     - Every bench run reads ID as 0x43525804, and so do the unit ring bench and the netlist BIST check.
   * - Q2
     - The interface allows a ring clock below 25 MHz, and a withdrawn access is said to have had no effect. With ring_clk at 5 MHz and nothing held, a CONTROL write of 0x00000002 is executed in core cycle X and ack rises at its end. BIST samples capture_empty from X + 11, switches in X + 13 and writes word 0 of every macro, coef0 and coef1 included, in X + 14. A core_rst_n assertion in X + 15, about 100 ns after ack rose and before the next ring_clk edge 200 ns after the last, clears ack before the node's synchronizer takes it, so the node withdraws the request and the frame returns status 0x03. The interface reads 0x03 as no effect except for a coefficient commit, and the integration notes reload no coefficients after a core reset alone, so branch 0 keeps a zero coefficient word. The window opens below about 10 MHz, because BIST writes 14 core cycles (100 ns) after ack.
     - minor
     - The interface specification's section Resets says that a CONTROL write with bist_start = 1 answered 0x03 may have started a run that the reset ended, and a core reset during a run leaves the coefficient memory undefined until it is reloaded.
     - None: the ring benches run the ring clock at 25 MHz, where the window does not open.
   * - Q3
     - The interface says that the data bytes of a cut read are replaced as in a whole frame, which gives the register's value when the status is 0x01, but it gives no status for a cut frame. A read of ID cut after five bytes is answered in its slot once the address is complete, so by the interface its bytes 3 and 4 leave as 0x43 and 0x52, and a read of CONTROL cut after six bytes is launched in cycle 4 and answered by cycle 12, so its data would be CONTROL's value. The control units give every frame cut short status 0x03 and data 0.
     - minor
     - The interface specification's section Frames says that a read cut before its last data byte carries 0 in the data bytes that it has, and one that lacks only the status byte carries the register's value.
     - ring_tb's cut frames, whose data bytes are now compared (cut reads of BLE_ACCESS_ADDRESS and COEF_DATA0 after 1 to 7 bytes).
   * - Q4
     - The quiet rule also catches packets, not only noise. A BLE packet whose bins stay within -32 to 31 (amplitude 24 to 30 at the lane, about half an LSB at the ADC by the gain of the lane's quiet case) is quiet in every sample, so the offset never follows its carrier. Worked through the lane specification's phase, decision, offset and timing-score arithmetic at the lane input (GFSK with BT 0.5 at two samples per bit, random phase and sampling instant, default access address, one error allowed, 128 bits, 80 packets a cell), with a script written for this review and not the model or the channelizer, the packets received with the right payload at amplitude 30 were 65 before and 0 after at +150 kHz and 61 before and 11 after at -150 kHz without noise. With the noise of the lane's quiet case (2.5) they were 14 before and 0 after at +150 kHz and 38 before and 0 after at -150 kHz. From amplitude 40 on the two agree within a few packets without noise, and the new rule gains with noise. The lane specification's reason, that such a sample says nothing of the carrier, does not hold for a weak packet, and its tables test strong packets only.
     - minor
     - None. Such a packet is about half an LSB at the ADC, far below the lane's detection table (amplitude 2^9 against noise 30 and 60), and a lower quiet bound would let idle-channel quantization pull the offset again. The README lists it as a known weakness.
     - None.
   * - Q5
     - The Memory BIST table of the control units gives 256 cycles to the last element (up, read 0), which idles in place of its write and so takes 512. Its rows then add up to 2,568 cycles, where the text gives bist_en high for 2,822 and done at edge 2,825, which the interface and integration notes repeat as 2,824 cycles after the first empty cycle (20.2 us). A checker built from the table expects done 256 cycles early.
     - minor
     - The table gives the last element 512 cycles, so its rows add up to 2,824, with bist_en high for 2,822.
     - mbist_tb's run length (done at edge 2,825).

The reviewers also checked and found sound the macro area (1.16 mm\ :sup:`2`) and the row stack (1600 um), the pin edges and orientations, the pin counts against the row gaps, the SRAM read path (about 1.2 ns left at the slow corner), the 92-slot BLE path, the context write-back against 16 and 64 cycles of recurrence, the throughput of the FIFO and the framer, the channel grids, the 1.6% IR figure and the uncertainty figures.

The reviewer of C9 to C13 also found sound every one of the 44 new gate enables against its register's old load condition, cycle for cycle over 420,000 core cycles with random core and ADC resets, about 26,000 ring accesses and about 1,000 BIST starts, the scan enable on every new gate, the enable timing (at least 1.56 ns of setup at slow and 0.26 ns of hold at fast), the power of the gated flip-flops (3.81 mW before, 0.57 mW after) and the clock plan's counts, latencies and group edges against the runs.

The reviewer of M1 to M7 also found sound the mapping of channels to mask bits, the same-cycle rule worked through the stated edges (a START judged in the cycle of the write is stored and appears from that write's edge plus 5), the outcomes for a masked START with the buffer full, during BIST, with a gap or loss mark waiting, from both lanes in one cycle and near each reset alone, the plan's count of new flip-flops, the chain lengths after the ECO (602 to 605), group G3's share of the flip-flops and the IR figure.

The reviewer of P1 to P6 also found sound the counts of release 1.2's cells by kind, the island's tie fanout (36 inputs on five tie cells), the utilization of about 53% and the decap leakage against the power goal, the decap cells placed ahead of the detailed route (the trial's router check ended with no violation), the spare flip-flops' tied pins against the constrained, crossings and structure checks, the 64 revision ties through synthesis, the clock leaves with room, and the chain length after a stitch (606 at most).

The reviewer of L1 to L10 also found sound the specification's cycle rules against the RTL patch (the loss set the cycle after a drop, a CONTROL write, a STATUS clear, BIST, core reset, both lanes in one cycle, a packet in progress as the stop begins or ends, mask and stop together), the mapping of every changed function onto spares with its polarity, the revision tie, the chain link hold (0.151 and 0.199 ns at the fast corner), the new flip-flop's recovery and removal, its clock leaf (free-running G3, no port register on it), the reset and shift enable nets within the fanout limit, the chain order and lengths (602 to 605), and the frozen check of the first trial.

The reviewer of Q1 to Q5 also found sound the two ring slots for every cut length from one to seven bytes and every spacing down to a header in every second cycle, back-to-back frames of reads and writes with a cut read of four to six bytes launched between them (a kept frame is launched by its cycle 8 and the engine is free by cycle 7 of the next frame), the output end's test of the six stages behind a header, the withdrawal at 6 ring cycles against a handshake of 4 (a launch by cycle 8 is withdrawn by cycle 14, before the deadline in cycle 15), core resets falling and rising around a crossing at 25 MHz (a request that stands through the reset is withdrawn, and one that starts 4 ring periods after the release is served, with core_up seen by about 2.5 ring periods), ack_refused and ack_data held through a reset that clears ack after the node's first stage, the occupancy count of 258 with the freed place under cap_ready high, single and back-to-back departures and slow second words (departures at least 3 cycles apart, the read in e + 1 before a write at the end of e + 3, and the holding register emptied at or before the edge that refills it), the BIST start with the last slot in X + 2, the lanes' last inputs in X + 3 and the O-QPSK lane's last context write in X + 11, before the hold in X + 12, the FIR's repeated read and its dropped write-back for a run with the FIFO stopped earlier, with a coefficient write in the first free cycle, and with a core reset after the run, the CONTROL writes at the end of a run, the write-back distances of 4 and 5 cycles, the BLE path of 92 slots, which the repeated read does not change, quiet channels with noise of 2.5 to 8 at the lane before packets of amplitude 40 and more, where the old and new arithmetic agree or the new one gains, and the O-QPSK lane's timing. Its choice compares two phases that decide the same chip, its votes fire beyond about 0.375 chip of error on both sides and move the locked phase the right way without a lost or repeated chip, the vote one stage later keeps the write-back at 5 cycles and the BIST wait at ten, and a frame that starts on the worst phase (a tie at a quarter chip) with a chip clock 40 ppm slow reaches the voting range long before the decisions fail. The drift table's figures (96 kHz for 40 ppm of 2.4 GHz, 0.34 chip over a 127-octet PSDU) agree with the arithmetic, and the table itself was not rerun.
