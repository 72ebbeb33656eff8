ECO of release 1.3 on release 1.2
=================================

Release 1.3 adds spare cells, moves the ID register's revision value onto tie cells, and fills the free
sites with decoupling cells, as an ECO on release 1.2's routed database (plan, section ECO of release
1.3). make rebuilds releases 1.1 and 1.2 from the same commit, byte for byte as their release runs
(final DEFs sha256 8c6ab38f... and 31d36651...), applies release 1.2's patches and then
eco/spare_rtl.patch to a copy of the sources, synthesizes it with the release's script, and runs two
stages on release 1.2's database: eco/spare_place.tcl (fill removed, new cones, revision ties, spare
islands, repair of the new cones, decap and fill, global route) and eco/spare_route.tcl (detailed
route). This record gives the trials that decided the method, the change itself, and the design's
figures beside release 1.2's.

Trials
------

Each trial ran the ECO stages on release 1.2's database at 8 threads (4 for spare-2, in a scratch
folder) and was judged with ``signoff run`` on signoff/gatehouse_crx_spare.toml.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Result
     - Cause and fix
   * - spare-1
     - One island on each lattice square that holds cells (207 islands), six tie cells an island.
       Decap cells placed before the detailed route.
     - Router: 1,153 violations in its first pass, 0 after five passes. structure failed: "2
       [[allow]] names that match no finding: constant_output spare_x*, unread_input spare_x*".
       frozen failed: "clock_tree: 414 changes: spare_x00_y01_sdfrbpq_0 (added) ...". equiv and rtl
       failed: "64 of 9661 registers' next states differ from the synthesised netlist:
       u_register_ring.u_node.slot_data[0] ...", and gatesim failed in every run. DRC passed (0
       markers).
     - The structure check finds nothing on the spares, whose inputs come from tie cells and whose
       outputs have no net, and an entry that matches nothing fails, so no [[allow]] is listed. The
       frozen check counts every cell with a clock pin as a clock sink, so the spare flip-flops are
       listed as exceptions. The change list had read release 1.2's layout netlist from a views
       folder older than its routed database: net eco_mask_net_1732 was an inverter of in_write in
       that netlist and an inverter of a term of ack_refused in the DEF, so the new cone reused the
       wrong net. The change list now brings release 1.2's views up to date first; the cones of the
       final netlist then equal those of the synthesis at every slot_data sink (a simulation of 3
       rounds of 256 random words each). The island's tie cells were one too many (five hold its 36
       inputs).
   * - spare-2
     - As spare-1 with the fixes; reach measured by ``scripts/spare_reach.py`` at 150 um.
     - Reach failed for six kinds (review finding P1), up to 155.6 um for the flip-flops, from
       u_register_ring.eco_spare_216 in the ring node's area, where an island's flip-flops found room
       30 to 70 um from its centre.
     - The stage now measures each cell's reach as its distance to an island's centre plus that
       island's spread, and places a further island at the farthest cell until every cell lies within
       140 um: 10 more islands, 217 in all. Reach is then at most 129.0 um (o21ai).
   * - spare-3
     - As spare-2, from a clean checkout (build r13); ``make signoff-spare``.
     - The command passed every check but record, which needs the run with --record. The project's
       group edge check failed: "434 flip-flops on no single scan clock, such as
       spare_x00_y01_sdfrbpq_0". The others passed.
     - The group edge check now leaves out the spare flip-flops by name, as the chain, layout and
       shift IR checks do. It then passed, with 1.988 ns at slow.

Decoupling
----------

Release 1.1's route stage places plain fill only and says that the kit's decap cells break the Metal1
spacing rule M1.b. No run record showed it. Two runs decided the method, both judged with the sign-off
command's routing (the router's checker afresh, with the technology LEF's rules) and drc (the kit's
KLayout deck, 590 rules, extra rules off):

* decap after routing: release 1.2's routed database with its fill removed and
  ``filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}`` run on it
  (147,100 decap cells), written out and merged to GDS, with no further routing (configuration
  build/decap_trial/trial.toml, a copy of release 1.2's with these files).
* decap before the detailed route: the ECO's own method, in trial spare-1 and in every later run.

::

    decap after routing (build/decap_trial)
    PASS  drc          3 of 3 items passed, 483 s     deck: ran 590 KLayout rules
    PASS  routing      6 of 6 items passed, 1115 s    rules: 0 violations; opens 0 of 53085; shorts 0

    decap before the detailed route (spare-3)
    PASS  drc          3 of 3 items passed, 568 s
    PASS  routing      6 of 6 items passed, 1050 s

Neither run shows M1.b, so the comment in release 1.1's route stage is not borne out on this layout.
The ECO places the decap cells ahead of its detailed route all the same, because the router then sees
their Metal1 and clears its wires of it: its first pass found 1,153 violations against the new cells and
the decap cells, and the last none. Release 1.1's flow is not edited. The kit's extra rule decks were not
run on either layout.

The decap cells take every gap of four or more free sites, and plain fill the narrower gaps.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Capacitance each (fF, typical)
     - Capacitance (nF)
   * - sg13g2_decap_8
     - 133,687
     - 35.47
     - 4.742
   * - sg13g2_decap_4
     - 8,491
     - 17.92
     - 0.152
   * - sg13g2_fill_2, sg13g2_fill_1
     - 10,018 and 11,284
     -
     -
   * - Total
     -
     -
     - 4.894

The decap cells hold 969,773 of the 1,001,093 free sites, and 31,320 sites (3.1%) are left as plain
fill. The capacitance of each cell is from ``scripts/decap_capacitance.sh``, which simulates the kit's
cell netlist with its MOS models in ngspice (AC at 1 MHz, 1.20 V, 25 C): 17.07 and 33.77 fF at the slow
corner, 18.62 and 36.87 fF at the fast one. The same run gives the leakage of each cell within 1.7% of
the Liberty figure. The device capacitance is about 0.74 times a plain oxide estimate (24.0 and 48.0
fF, from the kit's oxide thickness), as inversion and poly depletion act in series with the oxide. The
cells' wiring and well capacitance are not counted.

The change
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells added
     - Basis
   * - Spare islands (217, 14 spares and 5 tie cells each)
     - 4,123
     - 434 sdfrbpq_1, 217 mux2_1, 434 nand2_1, 434 nor2_1, 434 inv_1, 217 each of a22oi_1, a21oi_1,
       o21ai_1, xnor2_1 and buf_2, 1,085 tielo
   * - Revision ties
     - 64
     - a sg13g2_tiehi and a sg13g2_tielo for each ID bit, side by side
   * - Logic of the changed cones
     - 352
     - the 64 slot data registers of the ring node, from the change list
   * - Repair buffers
     - 58
     - fanout of the new cones (in_slot and in_position drive 9 and 10 pins) and hold
   * - Total
     - 4,597
     - goal 4,646 (the plan's estimate)

The change removed 262 cells, the old cones of the slot data registers, and moved and resized none. It
rerouted 2,771 nets. The decap and fill cells are not counted, since the sign-off counts them with
fill.

Figures against release 1.2
---------------------------

Release 1.2's figures are from run release-1.2, and release 1.3's from run record-1.3 (runs/
signoff.rst). Trial spare-3 built the same final DEF, byte for byte, and its sign-off gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func, slow / typical / fast (ns)
     - +0.399 / +2.231 / +2.747
     - +0.392 / +2.226 / +2.745
   * - Setup, shift, slow / typical / fast (ns)
     - +1.412 / +2.345 / +2.868
     - +1.405 / +2.341 / +2.866
   * - Hold, func, slow / typical / fast (ns)
     - +0.244 / +0.188 / +0.089
     - +0.244 / +0.188 / +0.089
   * - Hold, shift, slow / typical / fast (ns)
     - +0.306 / +0.170 / +0.072
     - +0.315 / +0.187 / +0.081
   * - Receive power at typical (mW)
     - 105.61
     - 105.75
   * - of which leakage (mW)
     - 0.014
     - 0.124
   * - Clock power (mW)
     - 12.25
     - 12.27
   * - Clock latency at slow (ns)
     - 1.931
     - 1.933
   * - Clock skew (ns)
     - 0.278
     - 0.315
   * - Skew at port registers (ns)
     - 0.120
     - 0.177
   * - IR drop, receive (sign-off)
     - 0.470%
     - 0.467%
   * - IR drop, shift at 1.25 times, VDD / VSS
     - 0.77% / 0.79%
     - 0.770% / 0.788%
   * - Least group edge, slow / typical / fast (ns)
     - 2.009 / 2.169 / 2.283
     - 1.988 / 2.156 / 2.276
   * - Hold buffers
     - 1.41% (1,251 cells)
     - 1.33% (1,262 cells)
   * - Utilization (cells and macros over the core)
     - 51.5%
     - 52.9%
   * - Placed cells, fill and decap left out
     - 52,212
     - 56,547
   * - Signal wire and vias
     - 3,086,015 um, 400,491
     - 3,162,806 um, 419,860
   * - Chains
     - 16 of 602 to 605
     - the same; the 434 spare flip-flops on none

No slack fell by more than 0.009 ns. The leakage grew by 0.110 mW, nearly all of it the decap cells'
(Liberty 0.79 nW each for sg13g2_decap_8 at typical). The skew at the port registers rose by 0.057 ns,
at cfg_channel_mask[49], the head of chain 11 in group G3, whose clock arrives 63 ps later at slow in
shift (2.024 against 1.961 ns). Its clock wires are the same as in release 1.2, but the extraction gives
the mask gate's output, trunk and leaf 3, 6 and 7 fF more, from the decap cells' Metal1 under them,
and the slower edge adds delay at each stage. The same effect raises the clock skew by 0.037 ns. Both
stay far inside their limits (0.6 ns at the port registers in shift).

Spare reach
-----------

``scripts/spare_reach.py`` gives, for each kind of spare, the largest Manhattan distance from any
standard cell of the design to the nearest spare of that kind. It runs in ``make signoff`` at the plan's
150 um.

::

    kind       spares   max_um  worst cell
    sdfrbpq       434    124.6  u_synthesis_filter._05466_
    mux2          217    127.3  u_fft64.u_span16.delay_im\[41\]$_DFF_PN0_
    nand2         434    121.7  u_oqpsk_lane._4714_
    nor2          434    118.3  u_coef0.u_macro_15788
    inv           434    117.7  u_pfb_fir._07924_
    a22oi         217    125.5  u_gfsk_lane.entry\[54\]$_DFF_PN0_
    a21oi         217    126.0  u_pfb_fir._07927_
    o21ai         217    129.0  u_oqpsk_lane._6815_
    xnor2         217    127.3  rebuffer10864
    buf           217    127.9  u_oqpsk_lane._6815_
    tielo        1085    105.7  u_input_fifo.read_active$_DFF_PN0_

    PASS spare reach: 11 kinds within 150 um of 52415 design cells, farthest o21ai at 129.0 um

On a copy of the DEF with every island west of the die's middle removed (tests/faults/
remove_spare_island.py, 2,166 spares), the check fails for every kind:

::

    FAIL  spare reach sdfrbpq: 1383.5 um (limit 150), 206 spares, worst from input10
    ...
    FAIL spare reach: over 150 um: sdfrbpq 1383.5 um, mux2 1391.5 um, nand2 1387.0 um, ...

Picture
-------

.. image:: eco_spare.png

Release 1.3's routed layout (``make spare-picture``): spares red, revision ties yellow, the new cones and
their buffers cyan, decap cells magenta, each macro by its instance name.

Not run or not checked
----------------------

* The kit's extra DRC decks, on either decap layout.
* A metal change that takes a spare flip-flop; the metal-only trial (runs, metal-only trial on release
  1.3) flips a revision bit and inserts a spare buffer.
* The decap cells' effect on the supply's dynamic noise; the sign-off's IR drop is static, and the
  capacitance above is the cells' own.
