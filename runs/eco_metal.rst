Metal-only ECO of release 1.4 on release 1.3
============================================

Release 1.4 adds stop on loss (CONTROL bit 2, revision 0x43525803) by rewiring spare cells and one revision tie of release 1.3, in metal alone (plan, section ECO of release 1.4). make rebuilds releases 1.1 to 1.3 from the same commit, applies the patches of releases 1.2 and 1.3 and then eco/stop_rtl.patch, eco/stop_checks.patch and eco/stop_bench.patch to a copy of the sources, synthesizes it with the release's script, and runs three steps: eco/metal_changes.py (the change list, the nets it reads found by function, the edit proved on release 1.3's layout netlist), eco/metal_connect.tcl (spares chosen and rewired, the flip-flop's clock, reset, shift enable and chain link, the revision bit, incremental global route) and eco/metal_route.tcl (detailed route). Run record-1.4 gave the figures below; the trials before it ran in the working tree.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
     - Cause and fix
   * - metal-1
     - Spares searched among the lattice's islands; the slack rule on the gate of a moved pin alone. ``signoff run ... --only logic,layout,timing,decks``.
     - Every check run passed but power and IR, whose workload failed on release 1.3's bench ("ID after reset: register 0000 reads 43525803, expected 43525802"). Lane 0's gates took spares 78 and 80 um from their targets, and the reviewer read 0.145 ns of setup slack at slow on that path (review finding L1).
     - The search missed the ten islands with a letter suffix that release 1.3 added for reach, one of them 4 um from lane 0's gate. The search now takes every island, and the slack rule adds the detours of every gate on a moved pin's path (L3). The bench patch followed (L2).
   * - metal-2
     - As metal-1 with the fixes. The stage ran twice and gave the same DEF (sha256 8ce401d7...).
     - Lane 0's gates 4 and 27 um from their targets. With the first bench patch, which had 13 runs, the command failed design: "bench/runs: 13 runs (at most 12)". With the stop case sharing the mask case's run, every check passed but record, which needs the run with --record.
     - The stop case runs after the mask case in one run (``+test=stop +then=mask``).

The change
----------

The change list of the patched synthesis against release 1.3's holds one new register and 266 changed sinks (the solver's count; random states alone gave 257):

.. code-block:: text

   change list of the patched synthesis: 266 changed sinks, new register u_register_ring.u_registers.cfg_stop_on_loss
     u_capture_framer.dropping 64, muted 56, queue 128, occupancy 9, queue_count 2,
     queue_write 1, capture_loss 1, gap_pending 1, loss_pending 1
     u_register_ring.u_node.slot_data 2, u_register_ring.u_registers.ack_data 1
   edited layout netlist: the 2402 sinks of the framer and the register ring and the D input of the new
   register proved equal to the patched synthesis, the other sinks over 4 rounds of 4096 random states

.. list-table:: Spares in use
   :header-rows: 1

   * - Role
     - Kind
     - Spare
     - Distance to its target (um)
   * - stop_on_loss
     - sdfrbpq
     - spare_x06_y07_sdfrbpq_1
     - 4.3
   * - stop_on_loss_load
     - mux2
     - spare_x06_y07_mux2_0
     - 26.0
   * - capture_stop
     - nand2
     - spare_x06_y07_nand2_1
     - 21.5
   * - control_index
     - nand2
     - spare_x06_y07_nand2_0
     - 31.9
   * - control_read
     - mux2
     - spare_x07_y07_mux2_0
     - 58.8
   * - lane0_enabled
     - inv
     - spare_x13_y07c_inv_1
     - 26.5
   * - lane0_stop
     - nand2
     - spare_x13_y07c_nand2_0
     - 4.1
   * - lane1_stop
     - nand2
     - spare_x13_y07_nand2_1
     - 66.1
   * - lane1_enabled
     - inv
     - spare_x13_y07_inv_0
     - 49.3

Four islands give one flip-flop, two multiplexers, four NAND2 and two inverters; 433 flip-flops and 215 multiplexers stay free, and every kind is still within 129.0 um of every standard cell (spare reach check with the spares in use counted as design cells). The flip-flop takes its clock from clknet_leaf_35__1657_, a free-running leaf of the G3 core clock tree that also clocks STATUS.loss (4 pins now), its reset from net10187 of the G3 core reset tree (8 pins, the fanout limit) and its shift enable from net20452 (5 pins). It joins chain 12 between u_mbist.element[0] and u_register_ring.u_registers.cfg_channel_mask[20], where it adds no wire by Manhattan distance, so chain 12 holds 605 flip-flops and the chains stay at 602 to 605. Revision bit 0 moves from u_low to u_high of g_bit[0].

The sign-off's frozen check counts 37 nets rerouted (goal at most 40); the DEFs differ in 38 nets, one of which, the revision tie's open output, has no wire. The detailed router ended with no violation (5 and 6 in its first two passes), and check_antennas found none. The incremental global route warned that the pins of two nets had left their global routes (GRT-1345, the first being net3480, a repair net of release 1.3 that the change does not touch); they keep their detailed wires, and the sign-off's routing check finds no open or short (tools/logs/metal_eco.txt).

.. list-table:: Rerouted nets
   :header-rows: 1

   * - Nets
     - Count
     - Wire before and after (um)
   * - New nets of the change (metal_*); the stop net from the register file to the framer is 940 um
     - 9
     - 0, 1,383
   * - Old nets whose loads moved to new nets (eco_mask_net_406, _715, _1872)
     - 3
     - 117, 164
   * - Old nets that gained a spare input (write decode, two index decodes, access_data[2], STATUS.loss)
     - 5
     - 280, 378
   * - Revision bit, clock leaf, reset, shift enable and the chain link net
     - 5
     - 585, 500
   * - Tie nets of the islands whose spares left them
     - 9
     - 547, 464
   * - Neighbouring nets that the detailed router rerouted, with no pin changed
     - 6
     - 776, 778
   * - Total
     - 37
     - 2,397, 3,758 (+1,361)

The whole layout's routed wire grew from 3,162,805 to 3,164,166 um and its vias from 419,860 to 419,941.

Timing
------

.. list-table:: Worst slack by mode and corner (ns), sign-off runs record-1.3 and record-1.4
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
     - Release 1.4 path
   * - setup, func, slow
     - 0.392
     - 0.249
     - u_capture_framer.channel[7] to occupancy[6]
   * - setup, func, typical
     - 2.226
     - 2.225
     - cap_ready to cap_data[3]
   * - setup, func, fast
     - 2.745
     - 2.745
     - cap_ready to cap_data[20]
   * - setup, shift, slow, typical, fast
     - 8.552, 9.695, 10.296
     - 8.552, 9.695, 10.296
     - scan_in[8] to muted[7]
   * - hold, func, slow, typical, fast
     - 0.244, 0.188, 0.089
     - 0.244, 0.187, 0.089
     - unchanged paths (gctx1 data in, a mask register's scan input)
   * - hold, shift, slow, typical, fast
     - 0.315, 0.187, 0.081
     - 0.313, 0.187, 0.081
     - unchanged paths

The worst setup path at slow lost 0.143 ns, and it is a new path: lane 1's channel from its in_entry register through the mask multiplexer to the channel's enable (eco_mask_net_406), then the two spares of lane 1, spare_x13_y07_nand2_1 (0.086 ns) and spare_x13_y07_inv_0 (0.175 ns, with a 0.29 ns slew at its input), into the keep gate eco_mask_213 and on to the occupancy count. The same path had about 0.28 ns more slack in release 1.3 (0.352 against 0.074 ns, both read by the first version of the project's timing script below, with the kit's Liberty), so it became the worst. Its two gates are the cost of an AND of the enable with the stop, which the kit's spare kinds give only as a NAND2 and an inverter. No other worst slack moved by more than 2 ps.

.. list-table:: The new paths, worst through each new net (ns), ``make metal-paths`` on the sign-off command's extraction of release 1.4
   :header-rows: 1

   * - Net
     - Setup, slow, func
     - Hold, fast, func
   * - metal_lane1_disabled, metal_lane1_enabled
     - 0.248 (channel[7] to occupancy[6])
     - 0.700
   * - metal_lane0_enabled, metal_lane0_disabled
     - 0.430 (cfg_channel_mask[31] to occupancy[6])
     - 0.830
   * - metal_capture_stop_n, metal_stop_on_loss
     - 0.891 (the new flip-flop to occupancy[6])
     - 0.900; 0.153 for the chain link to cfg_channel_mask[20]/SCD, in both modes
   * - metal_read_data_2
     - 2.697
     - 0.296
   * - metal_not_control
     - 4.829
     - 0.420
   * - metal_stop_on_loss_next
     - 4.344
     - 0.327

The script (``make metal-paths``, eco/metal_paths.tcl) reads the sign-off command's own SPEF of each corner, one corner a session, and times both modes with the flow platform's Liberty files, as the sign-off command does. The table comes from the working tree at commit ffa7496: make built release 1.4's DEF again (sha256 8ce401d7..., as record-1.4), and ``signoff run signoff/gatehouse_crx_metal.toml --only parasitics -j 4 --out build/metal_parasitics`` extracted it; ``make metal-paths METAL_SIGNOFF_OUT=build/metal_parasitics`` then read 0.248 ns on the worst path, where record-1.4's sign-off read 0.249 ns. In shift the new flip-flop's only timed data path is its scan output, with 18.49 ns of setup slack.

The script's first version read the kit's Liberty files, as the layout flow does, and gave every slack about 2% of the path's delay lower (0.074 ns on the worst path). The kit's files give each input pin a capacitance range whose top the timer takes for late edges and whose bottom it takes for early edges, while the platform's copies give nominal values; their delay tables agree to the fifth digit. On release 1.1's worst func path at slow the two read 0.357 and 0.471 ns, the latter equal to the sign-off command's figure. A session that loads the design as the flow does (flow/corners.tcl and its read_modes, then the same SPEF) and reports the worst path of each scene, a scratch script not kept in the repository, found positive slack over the whole release 1.4 design with the kit's files: setup +0.074 ns (func) and +1.361 ns (shift) at slow, hold +0.068 ns (func) and +0.056 ns (shift) at fast.

Power, clocks and the project's checks
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Receive power at typical (goal <= 107.4 mW)
     - 105.75 mW
     - 105.76 mW
   * - Leakage
     - 0.124 mW
     - 0.124 mW
   * - Clock power (goal <= 16.8 mW)
     - 12.27 mW
     - 12.27 mW
   * - Clock latency at slow (goal <= 2.5 ns)
     - 1.933 ns
     - 1.934 ns
   * - Clock skew at slow, port register skew
     - 0.315 ns, 0.177 ns
     - 0.315 ns, 0.177 ns
   * - Static IR drop, receive (limit 1.6% at the workload's power)
     - 0.47%
     - 0.47%
   * - Least group edge at slow, typical, fast
     - 1.988, 2.156, 2.276 ns
     - 1.988, 2.155, 2.276 ns
   * - Hold buffers
     - 1.33%
     - 1.33%
   * - Utilization
     - 52.9%
     - 52.9%
   * - Scan flip-flops on chains
     - 9,661
     - 9,662

The project's checks passed on the release 1.4 design: chains, shift, BIST, reset, latency, context, group spacing, hold buffers, IR in shift, layout, views, the except list, spare reach, and the release's own mutants, which make runs as stop-mutants.

.. figure:: eco_metal.png

   Release 1.4's routed layout without decap and fill: islands of unused spares in blue, the four islands in use named in red with the number of their spares in use, the changed nets in cyan, and each macro by its instance name.

Not checked
-----------

The kit's extra DRC decks are left out of the sign-off run, as for every release, and were run on their own on this layout (runs, extra DRC decks: all clean). The bench does not try a START of the other lane in the cycle of a drop, nor pin the first cycle in which a START can be discarded after a drop (Verification, section Release 1.4).
