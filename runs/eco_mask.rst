ECO of revision 0x43525802 on release 1.1
=========================================

Revision 0x43525802 adds the capture mask (interface specification, section Capture mask) as an ECO on
release 1.1's routed and repaired database (plan, section ECO of revision 0x43525802). make rebuilds
release 1.1's database from the same commit, byte for byte as run release-1.1 (final DEF sha256
8c6ab38f...), applies the patches in eco/ to a copy of the sources, synthesizes the patched RTL with the
release's script, and runs the ECO's two stages on the release's database: eco/mask_place.tcl (new logic,
clock, chains, repair, global route) and eco/mask_route.tcl (detailed route and fill). This record gives
the trials that decided the method, the change itself, and the ECO design's figures beside release 1.1's.

Trials
------

Each trial ran the ECO stages on release 1.1's database at 8 threads; the last three were judged with
``signoff run --only`` on the ECO configuration.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
     - Cause and fix
   * - eco-1
     - Changed sinks: cones that differ in structure and hold logic of a patched unit (592 sinks, 2,859
       cells copied). New cells at the mean place of their connections, then legalized. No repair.
     - Legalization moved 352 new cells over 12 rows, up to 166 um. Global routing left an overflow of
       4,605 around the framer (x 1.67 to 1.72 mm, y 0.89 to 0.93 mm, "more nets than tracks"); detailed
       routing took 685 s and left 93 violations. Setup at global route -2.348 ns (unbuffered fanout of
       the new channel decode into the framer's 120 state bits).
     - The mean places piled the framer's new logic onto one spot. The new cells are now spread by the
       placer among the start cells, which are held locked, and timing is repaired before detailed route.
   * - eco-2
     - Changed sinks decided by values: cones that differ in structure inside a patched unit are
       simulated over random values and, where equal, proved by a solver (254 changed, 338 proved
       equal, 1,964 cells). Placer spread at density 0.6 with routability; repair on global routes with
       the start cells untouched.
     - Overflow 339 after the incremental route, 190 after repair; setup +0.484 ns and hold +0.095 ns at
       global route; detailed routing clean in 4 s. The repair's own legalization moved 112 start cells
       by a site.
     - The start cells are now locked during repair as well as untouched.
   * - eco-3
     - As eco-2, start cells locked during repair; sign-off's logic, timing, layout and deck checks.
     - equiv failed: "212 of 9661 registers' next states differ from the synthesised netlist:
       u_capture_framer.capture_loss, u_capture_framer.dropping[0] ...". clocks failed: "slew/func/
       typ_1p20V_25C: 175.77 ps (at most 150), u_register_ring.u_registers.cfg_channel_mask[15]/CLK;
       16 of 9661 pins over".
     - The copied cones reused 5 nets of the layout by their names in release 1.1's synthesized netlist,
       but the layout's timing repair had rebuilt those cones and kept the names for other functions
       (a solver showed the layout's and the synthesis's nets different). Reuse now reads the layout's
       own netlist. The mask registers' leaves spanned up to 236 um; groups are now formed by halving
       along the longer side, and a leaf over more than 80 um is a sg13g2_buf_4.
   * - eco-4
     - As eco-3 with both fixes; new flip-flops joined old leaves with room.
     - equiv, frozen, electrical, slack and clocks passed. 37 new pins on 27 old clock nets; skew at the
       port registers 0.177 ns against release 1.1's 0.086 ns.
     - The framer's new bits shared leaves with the stream's port registers. New flip-flops now take new
       leaves only, hung on branches with room: 9 new pins on 8 old clock nets, port skew 0.151 ns.

A check of the chain list after eco-4 failed on membership, links and shares: the stage read the chain
list as Tcl lists, which dropped the backslashes of the escaped names, so each new flip-flop was listed
at the head of its chain while the layout had it at its place. The list is now split by hand, and the
chain check passes.

Frozen check on a wrong layout
------------------------------

The ECO configuration's fault start_cell_moved moves one cell of release 1.1 (u_fft64._08766_) by one
site in a copy of the ECO's DEF. ``signoff run signoff/gatehouse_crx_mask.toml --only faults`` gave
"caught by frozen:placement: 1 changes: u_fft64._08766_ (was 1937.76 1254.96 R0, is 1938.24 1254.96 R0)".
The fault runs in every whole sign-off of the ECO, and was caught again in run record-1.2.

The change
----------

Figures are from run record-1.2 (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
a09b063), whose ECO DEF is the one that the development build gave (sha256 31d36651...). The patched
synthesis gave 39,864 cells against release 1.1's 39,194. The change list (build/gatehouse_crx_mask/
cones.txt) reads:

.. code-block:: text

   sinks of the patched netlist: 23479, with the same structure: 19434
   changed sinks on old cells: 254
   new registers and gates: 114
   new cone cells: 1970
   sinks whose cones synthesis restructured outside the patched units, kept as laid out: 3228
   sinks in patched units whose cones were restructured and proved equal, kept as laid out: 335

The frozen check counted the change against release 1.1's final DEF, and its goals held:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 2,364: 2,014 of the patch's logic, flip-flops and gates (the repair removed 70 of the copied
       buffers), 319 repair buffers (109 fanout, 86 rebuffer, 75 hold, 31 slew, 18 capacitance), 16
       clock buffers, 15 shift enable buffers
     - at most 2,515
   * - cells_removed
     - 1,292: 920 of the framer, 231 of the register ring, 141 buffers of the dead cones
     - listed in signoff/gatehouse_crx_mask.except.toml
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 4,855
     -

The ECO stage put 9 new pins on 8 old clock nets: the two new gates on clknet_leaf_7__1657_, which fed 6
pins before, and a new leaf buffer on each of 7 branches of the framer gate's tree. The 112 new
flip-flops went 7 to each chain, with 5,792 um of chain links added.

Figures beside release 1.1
--------------------------

.. list-table:: Worst slack by mode and corner (ns), sign-off with extracted parasitics and 5% OCV
   :header-rows: 1

   * - Mode, corner
     - Setup, record-1.1
     - Setup, ECO
     - Hold, record-1.1
     - Hold, ECO
   * - func, slow
     - +0.471
     - +0.399
     - +0.156
     - +0.244
   * - func, typical
     - +2.236
     - +2.231
     - +0.167
     - +0.188
   * - func, fast
     - +2.752
     - +2.747
     - +0.054
     - +0.089
   * - shift, slow
     - +1.461
     - +1.412
     - +0.336
     - +0.306
   * - shift, typical
     - +2.379
     - +2.345
     - +0.208
     - +0.170
   * - shift, fast
     - +2.896
     - +2.868
     - +0.101
     - +0.072

No slack fell by more than 2% of the period (0.143 ns). The largest loss, 0.072 ns of func setup at
slow, is on the same path as in release 1.1, from u_mbist.bist_pattern to u_cap1.nibble_fail[1],
whose cells the ECO did not change. Shift hold at fast fell by 0.029 ns, on a new chain link from
u_register_ring.u_registers.cfg_channel_mask[13] to u_register_ring.u_node.in_address_high[3].

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - record-1.1
     - ECO (record-1.2)
   * - Receive power at typical (goal at most 107.4 mW)
     - 105.54 mW
     - 105.61 mW
   * - Clock power (goal at most 16.8 mW)
     - 12.21 mW
     - 12.25 mW
   * - Clock latency at slow (goal at most 2.5 ns)
     - 1.90 ns
     - 1.93 ns (scan_clk1)
   * - Clock skew at slow
     - 0.298 ns
     - 0.278 ns
   * - Skew at port registers
     - 0.086 ns
     - 0.120 ns
   * - Least group edge at slow, typical, fast
     - 2.022, 2.177, 2.288 ns
     - 2.009, 2.169, 2.283 ns
   * - Chains
     - 16 of 595 to 598 flip-flops
     - 16 of 602 to 605, G3 175 to 176 on each
   * - Hold buffers
     - 1.36% of cell area
     - 1.41% (1,251 cells)
   * - IR drop, receive at its own power; shift at 1.25 times
     - 0.47%; 0.76% and 0.78%
     - 0.47%; 0.77% (VDD) and 0.79% (VSS)
   * - Placed cells, utilization
     - 51,139, 51.1%
     - 52,212, 51.5%
   * - Wire length
     - 2.970 m
     - 3.086 m
   * - Mutants, all modules and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The ECO design passed every project check on its own netlist, chains and patched RTL (12 of 12 in
run record-1.2): the chain shift simulation through all 16 chains with the new flip-flops, the three
netlist BIST runs (clean, octx2 faulty, every macro faulty), the reset check, the latency (92 slots
for BLE) and context checks on the patched RTL, the group edges at every corner, the hold buffers, the
shift IR drop, the layout check, the views read back (largest model difference 10.3 ps), and the
committed list of removed cells against the ECO's own.

The survivors of the patched RTL's mutants are 25 (proved equivalent by the project's own script in
release 1.1), 97 (as in release 1.1) and 101, which holds the O-QPSK lane's valid at one in the
framer's update of channel 32's discard state. The O-QPSK lane only carries channels 40 to 55, so
no input reaches that state; it is listed as a known survivor.

.. figure:: eco_mask.png

   The ECO design: new logic in red, new flip-flops and gates in yellow, clock and shift enable
   buffers in cyan, repair buffers in green (make mask-picture).
