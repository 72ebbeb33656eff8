Scan test
=========

Every flip-flop of gatehouse_crx is a scan flip-flop with an asynchronous reset (sg13g2_sdfrbpq_1 or sg13g2_sdfrbpq_2), and each one sits on exactly one of 16 scan chains. Chain k runs from scan_in[k] to scan_out[k]. In shift, with scan_mode and scan_en both high, each flip-flop takes its SCD input in place of D, every domain is clocked from a scan clock, the synchronized resets are held inactive and every clock gate is open. The tester's clock, its four staggered pins and the reasons for the stagger are given in the Gatehouse-CRX specification, section Clocks, resets and modes.

Groups
------

A flip-flop belongs to the group of the scan clock that reaches it in shift. Its clock pin is traced back through buffers, inverters and clock gates (through the gate's CLK pin) to a clock multiplexer, and the multiplexer's test input (A1) names the scan clock. A flip-flop behind a clock gate therefore takes the group of the gate's clock, and a synchronizer takes the group of its multiplexer.

.. list-table::
   :header-rows: 1

   * - Group
     - Scan clock
     - Rising edge in the 20 ns cycle
     - Multiplexers
     - Units
     - Flip-flops
   * - G0
     - scan_clk0
     - 0 ns
     - u_mux_g0, u_mux_adc
     - input FIFO, FIR, first radix-2\ :sup:`2` stage of the FFT
     - 2151
   * - G1
     - scan_clk1
     - 2.5 ns
     - u_mux_g1
     - rest of the FFT, bin dispatch
     - 2055
   * - G2
     - scan_clk2
     - 5.0 ns
     - u_mux_g2
     - synthesis filter
     - 2647
   * - G3
     - scan_clk3
     - 7.5 ns
     - u_mux_g3, u_mux_ring
     - GFSK and O-QPSK lanes, capture framer, register ring, memory BIST
     - 2696

The comparator flip-flops of each SRAM wrapper and each reset synchronizer sit in the group of the clock that they take. The counts are those of the placed database that was last stitched. Each group holds between 21% and 28% of the 9549 flip-flops (TAPS 6).

Chains
------

A chain link may go from one group to the same group or to an earlier-clocked one, never to a later-clocked one. A flip-flop clocked 2.5 ns after its predecessor would take the bit that the predecessor has just captured, and the chain would lose a bit. Static timing times such a link as an ordinary path and does not show the fault. The chains follow these rules:

* There are 16 chains, and chain k runs from scan_in[k] to scan_out[k].
* Every chain starts in G3 and runs through G2 and G1 to G0, so each group boundary gains the group spacing, at least 1.6 ns, as hold margin and no lockup latch is needed.
* Each chain holds an equal share of every group. A group of N flip-flops gives each chain N/16 of them, rounded down or up, so the chain lengths differ by at most four.
* The spread of the chain lengths, and of each group's shares, is at most 5%, taken as (longest - shortest) / longest.
* Inside a group the flip-flops follow their placement, so a chain takes a short path through the group's region.
* No chain ends on the first stage of a synchronizer (stage[0] of a crx_sync, first of a crx_reset_sync). A first stage can go metastable in functional operation, and the crossing check fails one whose output leaves through scan_out.
* scan_out[k] is the AND of the last flip-flop's Q and scan_mode (sg13g2_and2_2), so it is constant low in func.
* SCE of every scan flip-flop comes from scan_en, through the buffer tree that the layout flow builds, with an even number of inversions.

Stitching
---------

The scan flip-flops are swapped in after the floorplan and stitched once the design is placed, so that the order can follow placement. The stitch script (flow/scan_stitch.tcl) runs on the placed database and works as follows.

1. It finds the scan flip-flops by their masters (every cell with SCD and SCE pins) and groups them by tracing each clock net back to the multiplexers. A clock that reaches no group multiplexer stops the script.
2. It checks that every SCE pin is driven from scan_en and connects any that is not.
3. It sorts each group along a Hilbert curve laid over the die, and cuts the sorted list into 16 runs of equal count. Each run is then a compact region of the group, in curve order.
4. It joins the runs group by group, from G3 to G0. The G3 runs start next to the scan_in pins, and each later run goes to the chain whose end lies nearest to one of the run's two ends, taken in that direction.
5. A chain that would end on a synchronizer's first stage trades its last flip-flop for the nearest earlier one that is not a first stage.
6. It connects each SCD pin to the previous flip-flop's Q, or to scan_in for the head, and replaces the constant driver of each scan_out with the AND gate, placed at the pin and legalized.
7. It writes the database, its DEF and netlist, the chain list and the group list.

Chain and group lists
---------------------

Both lists are plain text, written beside the stitched database. Fields are separated by single spaces, and lines that begin with # are comments.

The chain list (scan_chains.txt) has one line per scan flip-flop, sorted by chain and by position. Position 0 is fed from scan_in[chain], and the last position drives scan_out[chain] through the AND gate. Instance names are written as in the DEF, with brackets escaped.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - chain
     - chain number, 0 to 15
   * - position
     - place on the chain, 0 at scan_in
   * - group
     - G0 to G3
   * - instance
     - the flip-flop's instance name

The group list (scan_groups.txt) has one line per group.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - group
     - G0 to G3
   * - scan_clock
     - the scan clock pin of the group
   * - flip_flops
     - scan flip-flops in the group
   * - per_chain
     - the fewest and most of them on one chain
   * - multiplexers
     - the clock multiplexers of the group, separated by commas

Chain check
-----------

scripts/check_chains.py reads the chain list, the stitched DEF and the Liberty files of the cells and macros. It traces the groups itself, from the clock multiplexers' test inputs, and follows every link through the netlist, so it checks both that the list agrees with the layout and that the layout keeps the rules. It exits with 1 when any check fails, and also when it cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - count
     - chains 0 to 15 are listed with positions from 0 upward
   * - membership
     - every scan flip-flop of the layout is on exactly one chain, and every listed instance is one
   * - groups
     - every clock reaches a scan clock through a multiplexer, and the listed group is the traced one
   * - links
     - scan_in feeds the head, each Q feeds the next SCD, and scan_out is the AND of the tail and scan_mode, through buffers and an even number of inverters
   * - enable
     - every SCE comes from scan_en
   * - order
     - every chain starts in G3 and ends in G0, holds every group, and never links to a later-clocked group
   * - lengths
     - chain lengths spread by at most 5%
   * - shares
     - each group's shares spread by at most 5%
   * - tails
     - no chain ends on a synchronizer's first stage

The check also prints each chain's length, its share of every group and its link wire length.

Shift simulation
----------------

The testbench (tests/scan/scan_shift_tb.sv) drives the netlist's ports as the tester does. scan_mode and scan_en are high, the functional clocks are low and the three reset ports are inactive. Each cycle of 20 ns is timed as below.

.. list-table::
   :header-rows: 1

   * - Time in the cycle
     - Event
   * - 0, 2.5, 5.0 and 7.5 ns
     - scan_clk0, scan_clk1, scan_clk2 and scan_clk3 rise
   * - 9 ns
     - scan_in changes
   * - 10, 12.5, 15.0 and 17.5 ns
     - scan_clk0 to scan_clk3 fall
   * - 19 ns
     - scan_out is strobed

The testbench reads the chain lengths from the chain list. It shifts a random pattern of twice the longest chain into all 16 chains at once, and from cycle L - 1 on it expects scan_out[k] to show the bit sent L cycles earlier on scan_in[k], where L is the listed length of chain k. An unknown value is a mismatch. A broken chain fails the compare, and so does a link into a later-clocked group, because the bit races through that flip-flop and the chain shows one bit fewer than listed. After the shift, scan_mode is lowered and scan_out must read zero.

The testbench runs in the simulator with the kit's cell and SRAM models, without timing, and in Verilator with cell models made from the slow Liberty by Yosys (read_liberty). The Liberty gives no function for the clock gate, so Verilator takes the gate's model from tests/unit/control. ``make stitch``, ``make check-chains`` and ``make check-shift`` run the three steps (tools/scan.mk).

Results
-------

These figures come from the first stitched placed database, at TAPS 8 with 9707 flip-flops, and its shift simulation ran on the netlist written by the stitch. The final netlist at TAPS 6 is covered in the next section.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - chains
     - 16
   * - chain lengths
     - 605 to 608, spread 0.5%
   * - shares of G3, G2, G1 and G0
     - 168 to 169, 165 to 166, 128 to 129 and 144 to 145
   * - chain links
     - 276 mm of Manhattan distance in all, ports included
   * - chain check
     - all nine checks pass
   * - chain check on wrong inputs
     - fails on a list with two flip-flops of chain 5 swapped across the G2 to G1 boundary, on a layout wired in that order with a matching list, and on a list that ends a chain on a synchronizer's first stage
   * - shift simulation
     - passes in both simulators, 1216 cycles with 609 to 612 bits compared a chain
   * - shift simulation on the wrongly wired layout
     - fails in both simulators on chain 5 alone, which shows one flip-flop fewer than listed

BIST and shift on the final netlist
-----------------------------------

The shift simulation and a BIST simulation run again on the final netlist, which ``make views`` writes from the routed database (build/gatehouse_crx/views/gatehouse_crx.v). That netlist holds the clock trees and the hold and port buffers, so both simulations cover what the layout added to the chains and to the BIST paths. Both run from unknown values, without timing, with the kit's cell and SRAM models.

The shift simulation is the one described above, given the final netlist and the chain list of the stitch that it was built from: ``make check-shift SCAN_NETLIST=build/gatehouse_crx/views/gatehouse_crx.v SHIFT_DIR=build/netsim``. SCAN_CHAINS names another chain list, and SHIFT_DIR takes the logs and the Verilator build.

The BIST testbench (tests/bist/bist_netlist_tb.sv) uses the ports alone, through the ring host and ADC source of the project checks. It asserts the three resets with the clocks running and releases them. It reads ID and STATUS, writes CONTROL with bist_start set, reads STATUS back to back until bist_done is set, and then reads BIST_FAIL and CONTROL. Every frame must come back executed with status 0x01. The run passes when all of the following hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ID
     - reads 0x43525801
   * - STATUS before the run
     - bist_busy, bist_done and bist_fail are 0
   * - run
     - bist_busy is seen during the run, and bist_done is set at least 2,825 and at most 3,325 core cycles after the start frame is sent, because the start's crossing and the status reads add about 300 cycles
   * - STATUS after the run
     - bist_busy is 0 and bist_fail is the OR of BIST_FAIL
   * - BIST_FAIL
     - reads 0
   * - CONTROL
     - reads 0, so rx_enable was cleared

``make check-bist`` (tools/bist.mk) runs the testbench three times. Run 1 takes the kit's models and must pass. Run 2 takes a copy of the two-port core model in which one cell of octx2 is stuck at one (address 200, bit 21), written into build/netsim by tests/unit/control/inject_fault.py. The testbench must fail in run 2 with exactly one error, a BIST_FAIL that names octx2 alone (bit 10), and the target takes that failure as the proof that the check can fail. Run 3 gives every macro a stuck cell (address 37, bit 5 in the two-port macros and bit 60 in the coefficient macros) and must fail with a BIST_FAIL that names all 13, so that every wrapper's comparator gate is seen to open on the netlist. With the comparator gate of cap1 tied closed in a copy of the final netlist, run 3 reported 12 macros and the target failed. Each log begins with the number and purpose of its run. BIST_NETLIST names the netlist, the final one by default, and BIST_FAULT_MACRO, BIST_FAULT_KIND, BIST_FAULT_ADDRESS and BIST_FAULT_BIT place the stuck cell.

The results below were taken on a copy of the final netlist (52,494 cells and macros, 9,549 scan flip-flops, SHA-256 beginning e67e410083af424f) and of its chain list. Its 16 chains hold 595 to 598 flip-flops, and its groups G0 to G3 hold 2151, 2055, 2647 and 2696.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - shift, the simulator
     - passes, 1196 cycles with 599 to 602 bits compared a chain and none wrong
     - 4 s
   * - shift, Verilator
     - passes with the same figures
     - 77 s, most of it the build
   * - shift with chain 5 listed one flip-flop short
     - fails on chain 5 alone
     - 4 s
   * - BIST run 1
     - passes, BIST_FAIL 0x0000, bist_done seen 2,800 core cycles after the start frame (19 status reads)
     - 2 s
   * - BIST run 2, octx2 stuck at one
     - fails as required, BIST_FAIL 0x0400 and no other error
     - 2 s
   * - BIST run 2, coef0 stuck at one (one-port, address 63, bit 60)
     - fails as required, BIST_FAIL 0x0008 and no other error
     - 2 s
   * - BIST run 2 with the stuck cell placed in a model that octx2 does not use
     - passes, so the target fails
     - 2 s

The top-level testbench covers the same fault in its bist run, on the RTL and on netlists. After a clean BIST at start-up and a second one while entries are held, that run gives cap1 a cell stuck at one (address 200, bit 21) through the testbench's own model of the two-port macro and runs BIST a third time. It passes only when STATUS shows bist_done and bist_fail and BIST_FAIL reads 0x00001000, cap1 alone, so a comparator gate of cap1 that never opens fails it. In the sign-off command's gate-level check (``--only gatesim -j 4 --out build/tbfault/gatesim``) the run passed on the netlist build/gatehouse_crx/1_synth.v and on the final netlist, from three random starts and from all ones. The model and the way the fault is planted are described in Verification, section Memory model.

Capture mask checks
-------------------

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

Results
~~~~~~~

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
