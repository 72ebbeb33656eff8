Project checks
==============

Three short simulations of the whole block cover targets that the sign-off command does not measure. Each one runs gatehouse_crx in the four-state simulator with the kit's functional SRAM models and the kit's cell models for the clock gate and clock multiplexer cells, without timing. It prints a FIGURE line and PASS or FAIL, and exits non-zero on a failure or when it cannot run. ``make checks`` runs all three, and ``make check-reset``, ``make check-latency`` and ``make check-context`` run one each. Logs are written to build/checks.

The benches in tests/checks share a harness that drives the ports only. It runs the three clocks at their functional frequencies, loads all 64 coefficient words over the ring (eight taps of 511 each), sets the BLE and 802.15.4 error limits to 15 and 12 with 8 capture bits, so that noise is matched often and the framer and stream stay busy, and then sets rx_enable. The ADC gets four tones on BLE and 802.15.4 channel centres with uniform noise. cap_ready is high in three cycles of four at random.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 18 12

   * - Check
     - Limit
     - Method
     - Result
     - Design
   * - Known control outputs after reset (reset_known_tb)
     - no unknown value
     - All three resets, then the core, ADC and ring resets one at a time in traffic, each asserted and released with the clocks running, the ring reset in the middle of a frame and followed by a frame in its first cycle. ring_out_valid and ring_out are sampled in every ring_clk cycle, and cap_valid, cap_last, scan_out (functional mode) and cap_data while cap_valid is 1 in every core_clk cycle, from the first reset to the end.
     - 0 unknown samples in 21,977 core cycles, 206 stream words
     - RTL, and the synthesized netlist before scan insertion
   * - Latency in slots (slot_latency_tb)
     - BLE at most 96 and as stated (92), 802.15.4 as stated per channel
     - Slots are counted at the FIR's pop. The slot that pops branch 0 of each frame is matched, frame by frame, with bin 0 (BLE channel 19) at the GFSK lane's input and with sample 0 and sample 1 of each channel at the O-QPSK lane's input. The frame start carried with each sample must equal the slot count of that pop. Four coefficient commits and a pause of rx_enable fall inside the run.
     - BLE 92 in 64 frames. 802.15.4 sample 0 156 + i and sample 1 172 + i for channel i, in 63 frames each
     - RTL
   * - Context write-back (context_writeback_tb)
     - 8 cycles, no read of a context with a write-back pending
     - The read and write ports of each lane's context are sampled in every core cycle. The distance from each read to the write-back of the same address is measured, and a read of an address whose write-back has not yet happened, in the same cycle included, is counted. At least 2,000 reads per lane are required.
     - GFSK 4 cycles over 4,736 reads, O-QPSK 5 cycles over 3,769 reads, no read met a pending write
     - RTL

The latency and context checks observe internal signals (the FIR's sample_pop and slot_count, the lanes' inputs and context ports) by hierarchical name, so they run on the RTL only. The reset check uses the ports alone and takes a netlist in place of the RTL file list (``make check-reset CHECK_DESIGN_FILES=NETLIST``). Its scan_out is checked in functional mode, where it is held at zero.

Each check was seen to fail on a copy of the RTL with one fault: cap_last without a reset value (12,770 unknown samples, until the first entry reached the stream), one more slot stage before the bin dispatch (BLE 93 slots, 802.15.4 157 and 173 for channel 0, wrong frame starts), and the GFSK write-back delayed by six more cycles (10 cycles, 4,730 write-backs late).

The coefficients are a flat window rather than the prototype filter, so the stream carries entries matched in noise, not real packets. The figures above hold for the RTL of the design file list as run here and must be taken again on the final netlist, where only the reset check can run.

The reset check was run on a copy of the final netlist that ``make views`` writes from the routed database (52,494 cells and macros, SHA-256 beginning e67e410083af424f), with ``make check-reset CHECK_DESIGN_FILES=NETLIST CHECK_BUILD=build/netsim/reset``. It passed with 0 unknown samples in 21,977 core cycles and 232 stream words, in 7 s. It failed on a copy of that netlist in which the input of cap_last's output buffer was left undriven (21,977 unknown samples).

Static IR drop in shift
-----------------------

The specification's limit of 2% of the supply per rail holds at 1.25 times the heavier of two loads, full-band receive or shift with half the scan flip-flops toggling. The sign-off command judges the receive workload. ``make check-ir-shift`` judges shift with ``scripts/ir_shift.tcl``, which runs in the layout tool and keeps to OpenROAD's commands. It reads the routed layout (final.def), the typical-corner Liberty files of the cells and SRAMs (1.20 V, 25 C), the typical parasitics of the hand-off views and the shift constraints with propagated clocks. The activity of shift is then set, power is computed, every instance's power is set to 1.25 times its own, and the static drop of VDD and VSS is solved over the grid with the kit's LEF resistances. Each net is fed by six voltage sources at the feed points of the ``[power]`` table in the sign-off configuration, three on the north edge and three on the south edge. The figure judged is the worst drop at a cell's supply pin. The script prints PASS or FAIL for each net and exits non-zero on a failure, or when an input, a scan group or a feed point is missing. Logs and the pin voltages are written to build/ir.

The shift activity rests on these assumptions:

* Every scan flip-flop is clocked by the scan clock of its group at 20 ns. The script counts the flip-flops of each group and stops unless every scan flip-flop is in exactly one group.
* Every scan flip-flop output and scan_in make 0.5 transitions per cycle, so half of the flip-flops toggle in each cycle. The chain nets and the functional logic behind the flip-flops take the activity that propagates from them.
* scan_en, scan_mode and the three resets are held high, and every other input and the functional clocks are held at an unknown level. The power analysis does not apply set_case_analysis, so these levels are given to it directly. Without them scan_en counted as high half of the time, and shift came out 8% lower.
* The memory, write and read enables of the 13 SRAMs are low. The BIST port select is left to propagate from its flip-flop.

The receive workload is estimated in the same way for comparison, with the functional constraints and the pin activity that the sign-off command records from its workload run on the final netlist (``IR_ACTIVITY``, by default in the sign-off command's output folder). Where that file is absent, the comparison is left out and shift is still judged.

The run below is of the routed layout of commit 70714f2, with 9,549 scan flip-flops in groups of 2,151, 2,055, 2,647 and 2,696. It took about 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 12

   * - Net
     - Shift, own power
     - Shift, 1.25 times
     - Limit
     - Result
   * - VDD
     - 8.25 mV (0.687%)
     - 10.31 mV (0.859%)
     - 24.0 mV (2%)
     - PASS
   * - VSS
     - 8.89 mV (0.741%)
     - 11.11 mV (0.926%)
     - 24.0 mV (2%)
     - PASS

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20

   * - Load
     - Power
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - Shift, half the scan flip-flops toggling
     - 82.1 mW
     - 10.31 mV
     - 11.11 mV
   * - Receive workload
     - 105.0 mW
     - 10.54 mV
     - 10.40 mV

The receive workload draws 1.28 times the power of shift and sets the worst VDD drop. Shift sets the worst VSS drop, 0.93% of the supply. Both loads use less than half of the limit on either rail.

The check was seen to fail on bad inputs. With the limit set to 0.5% (``IR_LIMIT_PCT=0.5``) both nets fail and make stops. With a copy of the configuration whose ``sources`` entries were removed, the script stops because no feed points are given for VDD. A missing layout file also stops it.

The scaled run is compared with the run at the load's own power, and the script stops unless every drop has grown by 1.25 times, within 1%. In OpenROAD 26Q2, set_pdnsim_inst_power is added to the computed power instead of replacing it, so the drops grow by 2.25 times there and the script stops. Its runs at the loads' own power still serve as a cross-check. They give 93.5 mW for shift and 121.0 mW for the receive workload, with drops of 6.23 mV and 6.30 mV on VDD and 7.05 mV and 6.29 mV on VSS. They show the same order of the loads on each rail, at lower drops than the layout tool's.

Group edge spacing
------------------

``make check-spacing`` runs ``scripts/group_spacing.tcl`` in the layout tool on the routed database with the hand-off parasitics, once for each of the slow, typical and fast corners, under the shift constraints with propagated clocks and their derates. It takes the latest and the earliest clock arrival, rising and falling, at the flip-flops of each scan group, and the eight edges of a tester cycle in time order: the rising edges of G0 to G3, their falling edges and the next rising edge of G0. Each spacing, from the latest flip-flop of one edge to the earliest of the next, must be at least 1.6 ns, the specification's 1.5 ns and a margin of 0.1 ns for the chip's skew between the four scan clock pins. A flip-flop on no single scan clock, or a group without flip-flops, fails the check. It failed on ``tests/cases/group_spacing/stagger_1p6ns.sdc``, which cuts the tester's step to 1.6 ns. ``scripts/group_arrivals.tcl`` writes every flip-flop's arrival for the histograms of the run records.

Hand-off views
--------------

``make check-views`` reads the views back in the tools that the chip would use. The timing models of each mode at the slow and fast corners are timed in sta against the constraints views and compared, port by port, with the routed design's own timing of the same ports. The LEF is read in the layout tool and held to the routed database's pins, edges, layers and supply taps, and to the GDS in KLayout. The LVS netlist is read by netgen with the kit's cell netlists. The run record of the views gives the figures and the bad inputs on which each part was seen to fail.

Release 1.4
-----------

The checks of this section belong to release 1.4's metal ECO and run with the Makefile of commit 1ebd308. Release 1.5 is laid out from synthesis, so none of them applies to it; its spare flip-flops are all free, and the chain, spacing, IR and layout checks and the power view leave them out as release 1.3's did.

Release 1.4's metal change is checked before any layout is touched. ``eco/metal_changes.py`` decides the changed sinks of the capture framer and the register ring with the solver z3, finds the nets that the change reads by their function, makes the change on release 1.3's layout netlist in memory and proves the 2,402 sinks of those two units and the new register's D input equal to the patched synthesis; it stops otherwise. With the revision tie's move left out of the edit it stopped on the two slot data registers of the ring node that read ID bit 0.

The chain, layout, group spacing and shift IR checks and the power view of release 1.4 take the spare flip-flops in use from the ECO stage's report (``SPARE_TAKEN``, and ``--taken`` for the chain check and the spare reach check) and treat them as ordinary flip-flops; the other spares are left out as in release 1.3. Without that list the chain check fails on release 1.4 ("spare_x06_y07_sdfrbpq_1 is not a scan flip-flop of the layout"), and the reach check fails on a name of a spare that is not in the layout. The reach check counts spares in use as design cells, so it measures the reach of the spares still free.

``make metal-mutants`` applies each of the seven patches in eco/stop_mutants to a copy of the patched RTL and runs the sign-off command's design and bench checks with the stop run (which also runs the mask case) and the config run alone. It requires both runs to pass with no mutant and to fail with each one; every mutant was caught, four by the stop run and three by the config run. ``make metal-paths`` reports the worst setup path at slow and the worst hold path at fast through each new net, in both modes, on the sign-off command's own extraction, with the flow platform's Liberty files that the sign-off command reads; it reports and judges nothing.
