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
     - reads 0x43525804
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
